# Detailed route of tufa_crt

read_db $::env(OUT_DIR)/grt.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(OUT_DIR)/drt
file mkdir $reports

# route
detailed_route -output_drc $reports/violations.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# checks
check_antennas -report_file $reports/antenna.txt

# The extraction below drops the router's patches, so the database is written first.
write_db $::env(OUT_DIR)/drt.odb

# reports
# Shorts that the router left stop the extraction; the ECO stage routes them again, so the
# reports are then left out with a note.
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    set report [open $reports/summary.txt w]
    puts $report "no timing: the extraction stopped ($message)"
    close $report
} else {
    write_spef $reports/drt.spef
    read_spef $reports/drt.spef
    stage_reports $reports
}
