# Routed ECO of tufa_crt: repairs what timing or the router's check left after detailed routing

read_db $::env(OUT_DIR)/drt.odb
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}

set reports $::env(OUT_DIR)/eco
file mkdir $reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The router's check writes its markers to a file, where they are counted.
proc router_violations {file} {
    file delete $file
    drt::check_drc -output_file $file
    if {![file exists $file]} { return 0 }
    set count 0
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $stream
    return $count
}

proc extract_for_timing {} {
    global rules reports
    extract_parasitics -ext_model_file $rules
    write_spef $reports/eco.spef
    read_spef $reports/eco.spef
}

# Nets named in a violation report, without the supplies
proc violation_nets {file} {
    set names {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
        foreach source [split $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend names $name
            }
        }
    }
    close $stream
    lsort -unique $names
}

# router violations
# Shorts that detailed routing left stop the extraction, so the router runs again first. Where it
# cannot close them in place, the nets in the violations lose their wires and are routed afresh
# from new guides, up to two times.
set violations_routed [router_violations $reports/violations_routed.rpt]
set violations $violations_routed
for {set round 0} {$violations > 0 && $round < 3} {incr round} {
    if {$round > 0} {
        global_route -start_incremental
        foreach name [violation_nets $reports/violations.rpt] {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    detailed_route -output_drc $reports/violations.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    set violations [router_violations $reports/violations.rpt]
    puts "eco: routing round [expr {$round + 1}], $violations router violations"
}

# clock tree evened out on the routed wires
# Routing leaves the tree's leaves further apart than its estimate, so the tree is evened out again
# on extracted wires. The setup uncertainty is lifted meanwhile, so that a round may trade a few ps
# of setup slack for skew. The timing rounds below win them back.
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_clock_uncertainty -setup 0 [get_clocks clk]
source $::env(ECO_CLOCK_SCRIPT)

# where the routed design stands
# Hold is judged with scan enable free, as in the repairs before, so that shift paths count.
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set setup_slack [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
set hold_slack [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d router violations after detailed routing" $setup_slack $hold_slack $violations_routed]
set report [open $reports/before.txt w]
puts $report [format "setup_ps %.3f\nhold_ps %.3f\nrouter_violations %d" $setup_slack $hold_slack $violations_routed]
close $report

# timing rounds
# The rounds on the routed database come from the tool's own hook: each repairs on extracted
# wires, routes the changed nets and extracts again. They run with scan enable held at 0 again,
# since with it free the shift paths read as setup misses of the functional clock that no repair
# can reach, and the rounds then stop before the real ones.
if {$setup_slack < $::env(ECO_SETUP_MARGIN) || $hold_slack < $::env(ECO_HOLD_MARGIN)} {
    read_sdc $::env(SDC_FUNC)
    source $::env(ECO_REPAIR_SCRIPT)
}
set violations [router_violations $reports/violations.rpt]
if {$violations > 0} {
    detailed_route -output_drc $reports/violations.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    set violations [router_violations $reports/violations.rpt]
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_antennas -report_file $reports/antenna.txt
write_db $::env(OUT_DIR)/eco.odb

# reports
extract_for_timing
read_sdc $::env(SDC_FUNC)
set setup_slack [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
set hold_slack [sta::worst_slack -min]
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d router violations" $setup_slack $hold_slack $violations]
set report [open $reports/after.txt w]
puts $report [format "setup_ps %.3f\nhold_ps %.3f\nrouter_violations %d" $setup_slack $hold_slack $violations]
close $report
read_sdc $::env(SDC_FUNC)
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 > $reports/hold_$corner.txt
}
report_design_area > $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
