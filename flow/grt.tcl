# Global route of tufa_crt, with timing repair on the routed estimates

read_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}

set reports $::env(OUT_DIR)/grt
file mkdir $reports

# route
# Each layer keeps a share of its tracks back from the global route, for the detailed router's
# way into the pins along the macro walls.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)

# The payload bus takes nearly every M5 track over the two central macro columns, up to their
# pin walls, and each pin of a wall reaches M5 by a via at the edge. A strip of M5 along every
# pin wall is kept back from the global route, so that the pins' vias find tracks there.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [expr {([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / double($dbu)}]
    set_global_routing_region_adjustment \
        [list [expr {$edge - $::env(PIN_WALL_M5_STRIP)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {$edge + $::env(PIN_WALL_M5_STRIP)}] [expr {[$box yMax] / double($dbu)}]] \
        -layer M5 -adjustment $::env(PIN_WALL_M5_ADJUSTMENT)
}

# Two neighbouring pins that both climb to the M5 track right over the wall leave their via
# pads too close for its end-of-line rule, and the detailed router seldom undoes that choice.
# That track is blocked along every pin wall, so the pins leave on M4 and climb further out.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] - round(0.012 * $dbu) : [$box xMin] + round(0.012 * $dbu)}]
    odb::dbObstruction_create [ord::get_db_block] $m5 [expr {$pin_x - round(0.024 * $dbu)}] [$box yMin] \
        [expr {$pin_x + round(0.024 * $dbu)}] [$box yMax]
}
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/before_repair.txt
report_worst_slack -min -digits 3 >> $reports/before_repair.txt
report_tns -digits 3 >> $reports/before_repair.txt

# repair on the routed estimates
# Scan enable is left free for hold, as after the tree.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# antennas
check_antennas -report_file $reports/antenna.txt

# reports
read_sdc $::env(SDC_FUNC)
estimate_parasitics -global_routing
stage_reports $reports

write_guides $reports/route.guide
write_db $::env(OUT_DIR)/grt.odb
