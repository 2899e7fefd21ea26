# Hand-off views of a level: one corner's parasitics and Liberty, or one mode's constraints

read_db $::env(OUT_DIR)/final.odb
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(NUM_CORES)
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set ::clock_tree_built 1

# constraints of one mode
# Both corners are loaded here, so that the port delays count from the register nearest the mean
# clock arrival at either corner, which is the reference that the constraints pick.
if {[info exists ::env(VIEW_MODE)]} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $views/${top}_$corner.spef
    }
    read_sdc $::env(VIEW_SDC)
    write_sdc -map_hpins $views/${top}_$::env(VIEW_MODE).sdc
    exit
}

# abstract
# The abstract is written before the extraction, which drops the router's patches.
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# parasitics
# ASAP7 has one set of extraction rules, so the two corners' files hold the same values.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# timing model
# The SDC here has no set_driving_cell, which would count the driver into every arc of the model.
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
