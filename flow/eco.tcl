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

# macro clocks on the routed tree
# The macros were hung on the tree by estimate, and the repair above delays the early flops, so
# the flops' window moves later than the macros. Each macro more than ECO_MACRO_CLOCK_TOLERANCE
# off the window's centre is brought in, first by threshold flavours and then by moving its buffer.
source $::env(FLOW_DIR)/clock_leaf.tcl
proc macro_arrival {buffer} {
    set arrivals {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach sink [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend arrivals [latency [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]]
            }
        }
    }
    expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}
proc move_buffer {buffer net} {
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    return [list $old $net]
}
proc route_nets {nets file} {
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $file -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    extract_for_timing
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
}
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set flop_latencies {}
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[incr count] % 4} continue
    set arrival [latency $pin]
    if {$arrival ne ""} { lappend flop_latencies $arrival }
}
set centre [expr {([tcl::mathfunc::min {*}$flop_latencies] + [tcl::mathfunc::max {*}$flop_latencies]) / 2}]
puts [format "eco: flop latencies from %.1f to %.1f ps" [tcl::mathfunc::min {*}$flop_latencies] \
    [tcl::mathfunc::max {*}$flop_latencies]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated_leaf $net clk]} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && ![string match clkbuf_macro_* [$driver getName]]} {
            dict set taps $driver [latency [get_pins [$driver getName]/Y]]
        }
    }
}
# First the buffer and two gates of a macro take slower threshold flavours where that brings the
# macro in. That keeps their footprint, pins and wires, so the effect is measured as it is.
proc flavour {inst vt} {
    set name [regsub {_75t_[A-Z]+$} [[$inst getMaster] getName] "_75t_$vt"]
    $inst swapMaster [[ord::get_db] findMaster $name]
}
foreach buffer [$block getInsts] {
    if {![string match clkbuf_macro_* [$buffer getName]]} continue
    set now [macro_arrival $buffer]
    if {abs($now - $centre) <= $::env(ECO_MACRO_CLOCK_TOLERANCE)} continue
    set gates [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    set best {SL SL}
    set best_miss [expr {abs($now - $centre)}]
    foreach buffer_vt {SL R L} {
        foreach gate_vt {SL R L} {
            flavour $buffer $buffer_vt
            foreach gate $gates { flavour $gate $gate_vt }
            set miss [expr {abs([macro_arrival $buffer] - $centre)}]
            if {$miss < $best_miss} {
                set best [list $buffer_vt $gate_vt]
                set best_miss $miss
            }
        }
    }
    flavour $buffer [lindex $best 0]
    foreach gate $gates { flavour $gate [lindex $best 1] }
    puts [format "eco: %s and its gates in %s and %s, %.1f ps off the centre, %.1f before" [$buffer getName] \
        {*}$best $best_miss [expr {abs($now - $centre)}]]
}

set moved {}
set moved_nets {}
# A macro still off then moves its buffer to a net of the ungated tree within ECO_MACRO_TAP_REACH
# whose routed latency should bring it at least ECO_MACRO_CLOCK_GAIN closer, the buffer and gates
# taken to add the same delay on any net. The moved nets are routed and extracted again, and a
# macro that came out further off than before goes back to its old net.
foreach buffer [$block getInsts] {
    if {![string match clkbuf_macro_* [$buffer getName]]} continue
    set now [macro_arrival $buffer]
    if {abs($now - $centre) <= $::env(ECO_MACRO_CLOCK_TOLERANCE)} continue
    set old_net [[$buffer findITerm A] getNet]
    set old_tap ""
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} { set old_tap [$iterm getInst] }
    }
    if {![dict exists $taps $old_tap]} continue
    set added [expr {$now - [dict get $taps $old_tap]}]
    lassign [$buffer getLocation] x y
    set best ""
    set best_miss [expr {abs($now - $centre) - $::env(ECO_MACRO_CLOCK_GAIN)}]
    dict for {tap tap_latency} $taps {
        lassign [$tap getLocation] tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) > $::env(ECO_MACRO_TAP_REACH) * $dbu} continue
        set miss [expr {abs($tap_latency + $added - $centre)}]
        if {$miss < $best_miss} {
            set best $tap
            set best_miss $miss
        }
    }
    if {$best eq ""} continue
    lappend moved_nets {*}[move_buffer $buffer [[$best findITerm Y] getNet]]
    lappend moved [list $buffer $old_net $now]
    puts [format "eco: %s from %s to %s, %.1f ps off the centre of %.1f ps, expected %.1f" [$buffer getName] \
        [$old_net getName] [[[$best findITerm Y] getNet] getName] [expr {$now - $centre}] $centre $best_miss]
}
if {[llength $moved]} {
    route_nets $moved_nets $reports/violations_macro_clocks.rpt
    set moved_nets {}
    foreach item $moved {
        lassign $item buffer old_net before
        set after [macro_arrival $buffer]
        puts [format "eco: %s now %.1f ps off the centre, %.1f before" [$buffer getName] \
            [expr {$after - $centre}] [expr {$before - $centre}]]
        if {abs($after - $centre) > abs($before - $centre)} {
            lappend moved_nets {*}[move_buffer $buffer $old_net]
            puts "eco: [$buffer getName] back on [$old_net getName]"
        }
    }
    if {[llength $moved_nets]} {
        route_nets $moved_nets $reports/violations_macro_clocks.rpt
    }
}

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
