# Clock trees of tufa_crt, with setup and hold repair behind them

read_db $::env(OUT_DIR)/place.odb
source $::env(FLOW_DIR)/corners.tcl
read_sdc $::env(SDC_FUNC)
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}

# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5 at 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc plain_name {object} { string map {\\ {}} [$object getName] }

# register-file clocks off the tree
# The tree builder would put the macros on a tree of their own, clocked well ahead of their
# neighbour flops, which costs hold buffers at every macro input. They are taken off here and
# hung on the nearest register leaf after the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "clock tree: [llength $macro_pins] register-file clock pins taken off clk"

# clock gates
# The RTL's ICGx1 takes some 60 ps with an 85 ps edge at the slow corner, which left the gated
# bank pipelines up to 75 ps behind the free registers. The strongest gate evens the tree out.
set clock_gate [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $clock_gate
    }
}
detailed_placement

# trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -useful_skew 0

# register-file clocks back on the register tree
# A leaf qualifies when buffers alone lie between it and the clk port, so no clock gate
# stands in front of a macro.
proc ungated_leaf {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver eq "" || !$flops || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {![ungated_leaf $net clk]} continue
    lappend leaves [list $net $driver]
}
if {![llength $leaves]} {
    error "clock tree: no ungated register leaf of clk to hang the register files on"
}
# Each macro gets a strong buffer of its own beside its clock pins (the two pins load 50 fF). Its
# input goes on a nearby net of the free tree that is reached about one level ahead of the leaf
# inputs, because the macro buffer and its load take about one level more than a leaf does.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} { return "" }
    return $late
}
set leaf_inputs {}
foreach leaf $leaves {
    lassign $leaf net driver
    set arrival [late_arrival [get_pins [$driver getName]/A]]
    if {$arrival ne ""} { lappend leaf_inputs $arrival }
}
set leaf_inputs [lsort -real $leaf_inputs]
set target [expr {[lindex $leaf_inputs [expr {[llength $leaf_inputs] / 2}]] - $::env(CTS_MACRO_LEAD)}]
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated_leaf $net clk]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set arrival [late_arrival [get_pins [$driver getName]/Y]]
        if {$arrival ne ""} { lappend taps [list $driver $arrival] }
    }
}
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macro_clocks {}
foreach iterm $macro_pins {
    dict lappend macro_clocks [$iterm getInst] $iterm
}
dict for {inst iterms} $macro_clocks {
    set box [$inst getBBox]
    set pin_box [[lindex $iterms 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach tap $taps {
        lassign $tap driver arrival
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        # A micron of wire weighs as much as a picosecond off the target.
        set cost [expr {$distance / double($dbu) + abs($arrival - $target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $driver
            set best_cost $cost
            set best_distance $distance
        }
    }
    set parent [[$best findITerm Y] getNet]
    set name [string map {. _ [ _ ] _} [plain_name $inst]]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    set side [expr {[$inst getOrient] eq "MY" ? [$box xMax] + 2 * $dbu : [$box xMin] - 2 * $dbu - [$macro_buffer getWidth]}]
    $buffer setLocation $side [expr {$y - $y % round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on %s, whose driver stands %.1f um away" [plain_name $inst] \
        [plain_name $parent] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

set reports $::env(OUT_DIR)/cts
file mkdir $reports
report_clock_skew -digits 1 > $reports/skew_before_repair.txt
report_worst_slack -max -digits 3 > $reports/before_repair.txt
report_worst_slack -min -digits 3 >> $reports/before_repair.txt
report_tns -digits 3 >> $reports/before_repair.txt

# setup at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement

# hold at the fast corner
# Scan enable is left free here, so that the shift paths from each QN to the next SI get hold
# repair too. Signoff holds it at 0 and 1 in its two modes.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# reports
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.txt
report_clock_skew -hold -digits 1 >> $reports/skew.txt
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 > $reports/hold_$corner.txt
}
report_worst_slack -max -digits 3 > $reports/summary.txt
report_worst_slack -min -digits 3 >> $reports/summary.txt
report_tns -digits 3 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# supplies of the new cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUT_DIR)/cts.odb
