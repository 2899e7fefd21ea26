# Hand-off views of tufa_crt for one corner: Liberty, and in the slow session the LEF abstract

read_db $::env(OUT_DIR)/final.odb
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(NUM_CORES)
read_spef $::env(OUT_DIR)/final.spef

# The SDC here has no set_driving_cell, which would count the driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set views $::env(OUT_DIR)/views
write_timing_model -library_name tufa_crt_$::env(VIEW_CORNER) $views/tufa_crt_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tufa_crt.lef
}
