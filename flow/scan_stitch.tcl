# Scan stitching by location, after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} { string map {\\ {}} [$object getName] }

# The port whose clock reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set next [$driver findITerm $input]
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the west half in rows of bands, down the east half: a chain that starts and ends in the south.
proc climb_order {flops band} {
    if {[llength $flops] < 2} { return $flops }
    set xs [lsort -integer [lmap inst $flops { lindex [centre $inst] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend up [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        } else {
            lappend down [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
        }
    }
    set order {}
    foreach half [list $up $down] {
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# synchronizer first stages
set first_stages {}
set listing [open $::env(SYNCHRONIZERS)]
set synchronizers [lsearch -all -inline -not [split [read $listing] \n] {}]
close $listing
# The first stage is meta_q where the synchronizer has one, else bit 0 of sync_q.
foreach path $synchronizers {
    set meta {}
    set sync {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[string first "$path.meta_q" $name] == 0} { lappend meta $name }
        if {[string first "$path.sync_q\[0\]" $name] == 0} { lappend sync $name }
    }
    foreach name [expr {[llength $meta] ? $meta : $sync}] {
        dict set first_stages $name $path
    }
}
set covered [llength [lsort -unique [dict values $first_stages]]]
if {$covered < [llength $synchronizers]} {
    error "scan stitch: found first stages in $covered of [llength $synchronizers] synchronizers"
}

# flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk hclk}} {
        error "scan stitch: [plain_name $inst] is clocked from '$clock', not clk or hclk"
    }
    dict lappend domains $clock $inst
}

# chains
# Chains 0 to 14 take the clk flops in vertical slices of equal length, chain 15 the hclk flops.
# Each ends on the flop nearest its scan_out pin that is no synchronizer's first stage.
set plan [list [list clk 0 [expr {$::env(SCAN_CHAINS_CLK) - 1}]] \
    [list hclk $::env(SCAN_CHAINS_CLK) [expr {$::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_HCLK) - 1}]]]
set band [expr {round(2.16 * $dbu)}]
set chains {}
foreach entry $plan {
    lassign $entry clock first last
    set flops [dict get $domains $clock]

    # tails next to the scan outputs
    set tails {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lassign [pin_centre [$block findBTerm "scan_out\[$chain\]"]] pin_x pin_y
        set best ""
        foreach inst $flops {
            if {[dict exists $first_stages [plain_name $inst]]} continue
            lassign [centre $inst] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        dict set tails $chain $best
        set flops [lsearch -all -inline -not -exact $flops $best]
    }

    # slices of equal length, west to east
    set flops [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]] {
        lindex $item 1
    }]
    set count [expr {$last - $first + 1}]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set slice [lrange $flops [expr {($chain - $first) * $size}] [expr {($chain - $first + 1) * $size - 1}]]
        dict set chains $chain [concat [climb_order $slice $band] [list [dict get $tails $chain]]]
        dict set chain_clocks $chain $clock
    }
}

# wiring
# Each scan input takes the QN of the flop before it, so every chain inverts.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[plain_name $inst]_scan"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(OUT_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # The RTL ties each scan output low; the tie cell goes once the port is driven by the chain.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    $bterm connect $previous

    # A tail that is still far from its pin, as on the hclk chain, is moved next to it.
    set tail [lindex $flops end]
    lassign [pin_centre $bterm] pin_x pin_y
    lassign [centre $tail] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $::env(SCAN_TAIL_REACH) * $dbu} {
        set box [$tail getBBox]
        set y_inside [expr {$pin_y < $y ? $pin_y + $dbu : $pin_y - $dbu - [$box getDY]}]
        $tail setLocation $pin_x $y_inside
    }

    # record, scan input first
    lassign [centre $tail] x y
    puts $report [format "chain %d clock %s length %d tail %s at %.2f %.2f" $chain [dict get $chain_clocks $chain] \
        [llength $flops] [plain_name $tail] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set position 0
    foreach inst $flops {
        puts $report "chain $chain flop [incr position] inverted 1 [plain_name $inst]"
    }
}
close $report
