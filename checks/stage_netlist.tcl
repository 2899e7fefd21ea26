# Netlist of a saved stage, without taps and fillers, into a folder of the checks

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_OUT)
