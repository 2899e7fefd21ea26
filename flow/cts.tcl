# Clock trees of tufa_crt, with setup and hold repair behind them

read_db $::env(OUT_DIR)/place.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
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

# register-file clock gates off the tree
# Each register-file port has a clock gate of its own. The tree builder would put the gates on a
# tree of their own, and with the gate's delay the macros would be clocked well away from their
# neighbour flops, which costs hold buffers at every macro input. The gates are taken off here
# and hung on the register tree once it is built, one buffer for the two gates of a macro.
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set gate ""
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            error "clock tree: no clock gate drives $pin of [plain_name $inst]"
        }
        dict lappend macro_gates $inst [$gate findITerm CLK]
    }
}
set gate_count 0
dict for {inst gate_pins} $macro_gates {
    foreach iterm $gate_pins {
        if {[$iterm getNet] ne $clock_net} {
            error "clock tree: the clock gate of [plain_name $inst] is not on clk"
        }
        $iterm disconnect
        incr gate_count
    }
}
puts "clock tree: $gate_count register-file clock gates taken off clk"

# clock gates
# The RTL's ICGx1 takes some 60 ps with an 85 ps edge at the slow corner, which left the gated
# bank pipelines up to 75 ps behind the free registers. The strongest gate evens the tree out.
set clock_gate [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $clock_gate
    }
}

# clock gates copied by place
# A gate whose registers lie far apart, as the scheduler's groups do across the die's north half
# at 8 banks, needs tree levels of its own behind it, and its registers came out the latest of the
# tree. Such a gate is copied, one copy for each patch of its registers, so that the tree reaches
# each copy as it reaches a register and only the last level runs behind the gate. The copies take
# the gate's inputs, so they pass the same clock. The patches are halved along their longer side
# until no side is longer than CTS_GATE_SPAN microns; 0 copies nothing.
proc sink_patches {sinks span} {
    set xs [lmap item $sinks { lindex $item 1 }]
    set ys [lmap item $sinks { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span || [llength $sinks] < 2 * $::env(CTS_GATE_MIN_SINKS)} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index [lsort -index 0 $sinks]]
    set half [expr {[llength $sinks] / 2}]
    concat [sink_patches [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [sink_patches [lrange $sorted $half end] $span]
}
set copies 0
if {$::env(CTS_GATE_SPAN) > 0} {
    set span [expr {round($::env(CTS_GATE_SPAN) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock_iterm [$inst findITerm CLK]
        if {[$clock_iterm getNet] ne $clock_net} continue
        set gated [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y $iterm]
        }
        if {![llength $sinks]} continue
        set patches [sink_patches $sinks $span]
        set number 0
        foreach patch $patches {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $patch { lindex $item 1 }]] / double([llength $patch]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $patch { lindex $item 2 }]] / double([llength $patch]))}]
            if {$number == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$number"]
                foreach pin {CLK ENA SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$gated getName]_copy$number"]
                $net setSigType [$gated getSigType]
                [$gate findITerm GCLK] connect $net
                foreach item $patch {
                    set iterm [lindex $item 3]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $gate setLocation $x [expr {$y - $y % round(0.27 * $dbu)}]
            $gate setPlacementStatus PLACED
            incr number
        }
    }
}
puts "clock tree: $copies clock gate copies by place"
detailed_placement

# regions opened
# The units' fences close their rows to cells outside their groups, which left the tree's buffers on
# the fence edges, up to 50 um from the registers that they drive. The cells stand in their
# regions by now, so the fences are taken off before the tree is built.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW)

# register-file clock gates back on the register tree
source $::env(FLOW_DIR)/clock_leaf.tcl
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

# Each macro gets a buffer of its own beside its clock gates, on a nearby net of the free tree.
# Of the nearest few nets and four buffer sizes, the pair whose macro clock lands closest to the
# centre of the flop latencies is kept, since the tree's depth varies. The weak sizes add delay
# where the nearest nets come early.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_latencies {}
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[incr count] % 16} continue
    set arrival [latency $pin]
    if {$arrival ne ""} { lappend flop_latencies $arrival }
}
set target [expr {([tcl::mathfunc::min {*}$flop_latencies] + [tcl::mathfunc::max {*}$flop_latencies]) / 2}]
puts [format "clock tree: flop latencies centre on %.1f ps" $target]

# The repair on the routed tree delays the early registers and so moves their centre later. The
# macros aim CTS_MACRO_LATE past the centre, which put them mid-window after routing in our runs.
set target [expr {$target + $::env(CTS_MACRO_LATE)}]

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated_leaf $net clk]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend taps [$iterm getInst] }
    }
}
set tap_latency {}
foreach tap $taps {
    dict set tap_latency $tap [latency [get_pins [$tap getName]/Y]]
}
set macro_buffers [lmap name $::env(CTS_MACRO_BUFFERS) { [ord::get_db] findMaster $name }]
set macro_buffer [lindex $macro_buffers 0]
dict for {inst gate_pins} $macro_gates {
    set box [$inst getBBox]
    set clock_pin [$inst findITerm rclk]
    set pin_box [$clock_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set name [string map {. _ [ _ ] _} [plain_name $inst]]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $gate_pins {
        $iterm connect $net
    }
    set side [expr {[$inst getOrient] eq "MY" ? [$box xMax] + 2 * $dbu : [$box xMin] - 2 * $dbu - [$macro_buffer getWidth]}]
    set row_y [expr {$y - $y % round(0.27 * $dbu)}]
    $buffer setLocation $side $row_y
    $buffer setPlacementStatus PLACED

    # The two gates stand beside the buffer, a row above and below it, so that the gated clocks
    # reach the macro over a few microns and both pins come out alike.
    set offset 1
    foreach iterm $gate_pins {
        set gate [$iterm getInst]
        $gate setLocation $side [expr {$row_y + $offset * round(0.27 * $dbu)}]
        $gate setPlacementStatus PLACED
        set offset [expr {-$offset}]
    }

    set nearest [lsort -integer -index 0 [lmap tap $taps {
        lassign [$tap getLocation] tap_x tap_y
        list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap
    }]]
    set best ""
    set pins [list [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]]

    # The buffer and gate add about the same delay on any tap, so the nets tried are the nearest
    # of those whose own latency leaves the macro near the centre.
    set tap [lindex $nearest 0 1]
    [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
    estimate_parasitics -placement
    set added [expr {[latency [lindex $pins 0]] - [dict get $tap_latency $tap]}]
    set fitting [lmap item $nearest {
        set tap_arrival [dict get $tap_latency [lindex $item 1]]
        expr {$tap_arrival ne "" && abs($tap_arrival + $added - $target) < 15 ? $item : [continue]}
    }]
    if {[llength $fitting]} {
        set nearest $fitting
    }
    foreach item [lrange $nearest 0 [expr {$::env(CTS_MACRO_TAPS) - 1}]] {
        lassign $item distance tap
        [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
        foreach master $macro_buffers {
            $buffer swapMaster $master
            estimate_parasitics -placement
            set miss [tcl::mathfunc::max {*}[lmap pin $pins { expr {abs([latency $pin] - $target)} }]]
            if {$best eq "" || $miss < $best_miss} {
                set best $tap
                set best_master $master
                set best_miss $miss
            }
        }
        if {$best_miss < 2.0} break
    }
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    $buffer swapMaster $best_master
    puts [format "clock tree: %s on %s, %.1f ps off the centre" [plain_name $inst] \
        [plain_name [[$best findITerm Y] getNet]] $best_miss]
}
detailed_placement

# leaves evened out before routing
source $::env(CTS_REPAIR_SCRIPT)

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
repair_design
detailed_placement
check_placement -verbose

# reports
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.txt
report_clock_skew -hold -digits 1 >> $reports/skew.txt
stage_reports $reports

# supplies of the new cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUT_DIR)/cts.odb
