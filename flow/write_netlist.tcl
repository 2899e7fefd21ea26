# Netlist of a saved stage, without taps and fillers, for the equivalence check

read_db $::env(OUT_DIR)/$::env(NETLIST_STAGE).odb
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT_DIR)/$::env(NETLIST_STAGE).v
