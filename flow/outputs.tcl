# Final database, DEF, netlist, parasitics and constraints of a finished layout

# The extraction for the views drops the router's patches, so the layout is written first.
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT_DIR)/final.v

# parasitics and timing
set reports $::env(OUT_DIR)/final
file mkdir $reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef
read_spef $::env(OUT_DIR)/final.spef

# The port budgets count from the mean clock arrival, so the SDC is read once the wires are known.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
stage_reports $reports
write_sdc -map_hpins $::env(OUT_DIR)/final.sdc
