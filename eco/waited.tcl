# gnt_data[54] = waited, in spare cells: one more bit through the grant port's 14-entry FIFO, its
# next register and its output register, next to bit 53, whose select nets it shares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }
proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "waited: [llength $found] cells match $pattern" }
    return [lindex $found 0]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "waited: net [$net getName] has no driver"
}
proc input_nets {inst pins} {
    lmap pin $pins { [[$inst findITerm $pin] getNet] getName }
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# A signal seen through the buffers and inverters that repair put in front of it: the net that
# drives the chain, and whether the chain inverts
proc root {net} {
    set parity 0
    while 1 {
        set source [driver $net]
        set master [[$source getMaster] getName]
        if {[string match INV* $master]} {
            set parity [expr {1 - $parity}]
        } elseif {![string match BUF* $master]} {
            return [list [$net getName] $parity]
        }
        set net [[$source findITerm A] getNet]
    }
}
proc flop_value {flop} { list [[[$flop findITerm QN] getNet] getName] 1 }

# The two AND groups of an AO32, each as a list of its distinct input nets
proc and_groups {mux} {
    if {![string match AO32* [[$mux getMaster] getName]]} {
        error "waited: [$mux getName] is a [[$mux getMaster] getName], not an AO32"
    }
    set groups {}
    foreach pins {{A1 A2 A3} {B1 B2}} {
        lappend groups [lsort -unique [lmap pin $pins { [$mux findITerm $pin] getNet }]]
    }
    return $groups
}

# Roles in bit 53's hold-or-load mux of a register: the group with the register's own value
# holds, and its other net is the hold select; the load select of the other group is the
# signal that bit 52's mux uses too, and the rest is bit 53's data. Where repair rebuilt one
# of the two selects as a gate of its own, the data is known instead by its source, given as
# data_root, and the load select is the other net.
proc mux_roles {mux mux_52 own {data_root ""}} {
    set roots_52 [lmap net [concat {*}[and_groups $mux_52]] { root $net }]
    set roles {}
    foreach group [and_groups $mux] {
        if {[llength $group] != 2} { error "waited: [$mux getName] has a group of [llength $group] nets" }
        set roots [lmap net $group { root $net }]
        set at [lsearch -exact $roots $own]
        if {$at >= 0} {
            dict set roles hold [lindex $group [expr {1 - $at}]]
            continue
        }
        set shared [lmap net $group root $roots { expr {$root in $roots_52 ? $net : [continue]} }]
        if {[llength $shared] != 1 && $data_root ne ""} {
            set at [lsearch -exact $roots $data_root]
            if {$at >= 0} { set shared [list [lindex $group [expr {1 - $at}]]] }
        }
        if {[llength $shared] != 1} { error "waited: no single load select in [$mux getName]" }
        dict set roles load [lindex $shared 0]
        dict set roles data [lsearch -inline -not -exact $group [lindex $shared 0]]
    }
    if {[dict size $roles] != 3} { error "waited: [$mux getName] is not a hold-or-load mux" }
    return $roles
}
proc register_roles {register {bit 53} {other 52} {data_root ""}} {
    set flop [insts_matching "$register\\\[$bit\\\]*"]
    set flop_other [insts_matching "$register\\\[$other\\\]*"]
    set mux [driver [[$flop findITerm D] getNet]]
    set mux_other [driver [[$flop_other findITerm D] getNet]]
    set roles [mux_roles $mux $mux_other [flop_value $flop] $data_root]
    dict set roles flop $flop
    return $roles
}

# A net that carries a flop's value itself, behind its QN and any buffers and inverters
proc value_net {flop} {
    set queue [list [list [[$flop findITerm QN] getNet] 1]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match INV* $master]} {
                set next [output_net [$iterm getInst]]
                if {$inverted} { return $next }
                lappend queue [list $next 1]
            } elseif {[string match BUF* $master]} {
                lappend queue [list [output_net [$iterm getInst]] $inverted]
            }
        }
    }
    error "waited: no net carries the value of [$flop getName]"
}

# The cell behind a net and any buffers
proc logic_driver {net} {
    set source [driver $net]
    while {[string match BUF* [[$source getMaster] getName]]} {
        set source [driver [[$source findITerm A] getNet]]
    }
    return $source
}

# spares
# A spare is free while its first input is tied.
set taken {}
proc is_free {inst} {
    if {[$inst getName] in $::taken} { return 0 }
    set first [[lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" ? $iterm : [continue]}
    }] 0] getNet]
    expr {$first ne "NULL" && [string match spare_*_lo [$first getName]]}
}
proc take {inst anchor} {
    lappend ::taken [$inst getName]
    set distance [expr {abs([[$inst getBBox] xMin] - [[$anchor getBBox] xMin]) + \
        abs([[$inst getBBox] yMin] - [[$anchor getBBox] yMin])}]
    puts [format "waited: %-26s %6.1f um from %s" [$inst getName] \
        [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] [plain [$anchor getName]]]
    return [$inst getName]
}

# The nearest free spare of a kind to a cell
proc spare_near {kind anchor} {
    global block
    set x [[$anchor getBBox] xMin]
    set y [[$anchor getBBox] yMin]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![regexp "^spare_r\\d+_c\\d+_${kind}\\d*\$" [$inst getName]] || ![is_free $inst]} continue
        set distance [expr {abs([[$inst getBBox] xMin] - $x) + abs([[$inst getBBox] yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "waited: no free spare $kind" }
    return [take $best $anchor]
}

# The nearest group to a cell that still holds the given counts of free spares, as a dict of
# kind to the free spares' names
proc group_near {anchor needs {other ""}} {
    global block
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_r\d+_c\d+)_(.+?)_?\d+$} [$inst getName] -> group kind]} continue
        if {$group eq $other || ![is_free $inst]} continue
        dict lappend groups $group $kind $inst
    }
    set x [[$anchor getBBox] xMin]
    set y [[$anchor getBBox] yMin]
    set best ""
    set best_distance 0
    dict for {group members} $groups {
        set free {}
        foreach {kind inst} $members { dict lappend free $kind $inst }
        set enough 1
        dict for {kind count} $needs {
            if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} { set enough 0 }
        }
        if {!$enough} continue
        set tie [$block findInst ${group}_tielo]
        set distance [expr {abs([[$tie getBBox] xMin] - $x) + abs([[$tie getBBox] yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $group $free]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "waited: no group with $needs free" }
    return $best
}
proc spare_from {group kind anchor} {
    set free [lindex $group 1]
    foreach inst [dict get $free $kind] {
        if {[is_free $inst]} { return [take $inst $anchor] }
    }
    error "waited: [lindex $group 0] has no free $kind left"
}
proc net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "waited: no net $name" }
    return $net
}
proc output_of {spare} { output_net [find_inst $spare] }
proc flop_q {spare} { [[find_inst $spare] findITerm QN] getNet }
# Spare outputs drive nothing yet, so each gets a net of its own.
proc give_output {spare} {
    set master [[find_inst $spare] getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            wire_pin $spare [$mterm getName] [new_net waited_[$mterm getName]_$spare]
        }
    }
}

# A spare flop with its clock on the nearest ungated leaf
proc spare_flop {anchor} {
    set flop [spare_near dff $anchor]
    give_output $flop
    clock_pin $flop CLK clk
    return $flop
}

# waited, from the merge
# The bit is lane A's clear-busy flag, which every wake result sets and no request result does.
# Its flop gives the complement, which is what the inverting muxes below take.
set waited_flop [insts_matching "u_merge.lane_a_q\\\[42\\\]*"]
set not_waited [[$waited_flop findITerm QN] getNet]

# The flag's complement fans out to 17 spares over about 40 um, more than the lane's flop can
# drive within the slew limit, so a spare buffer near the FIFO's bit 53 carries it.
set flag_buffer [spare_near buf1 [insts_matching "u_gnt_out.storage_q\\\[7\\\]\\\[53\\\]*"]]
give_output $flag_buffer
wire_pin $flag_buffer A $not_waited
set not_waited [output_of $flag_buffer]

# read mux groups
# The read mux and the next register take two neighbouring groups, taken before the storage
# flops, so that the tree from the read selects to the next register crosses one gap only.
set next_anchor [insts_matching "u_gnt_out.next_data_q\\\[53\\\]*"]
set next_group [group_near $next_anchor {oai22 3 nor2 3 nand2 1 aoi22 1 dff 1}]
set next_tie [find_inst [lindex $next_group 0]_tielo]
set far_group [group_near $next_tie {oai22 4 nor2 3 nand2 1} [lindex $next_group 0]]
set read_gates {}
foreach {group count} [list $far_group 4 $next_group 3] {
    for {set gate 0} {$gate < $count} {incr gate} {
        lappend read_gates [spare_from $group oai22 $next_anchor]
    }
}
set far_nor [lmap gate {0 1 2} { spare_from $far_group nor2 $next_anchor }]
set far_nand [spare_from $far_group nand2 $next_anchor]
set next_nor [lmap gate {0 1 2} { spare_from $next_group nor2 $next_anchor }]
set next_nand [spare_from $next_group nand2 $next_anchor]
set next_mux [spare_from $next_group aoi22 $next_anchor]
set next_flop [spare_from $next_group dff $next_anchor]

# FIFO storage
# Entry i: D = AOI22(write, not waited, hold, QN), so the flop holds the bit itself.
set entry_q {}
set entry_select {}
set push_root ""
for {set entry 0} {$entry < 14} {incr entry} {
    set roles [register_roles "u_gnt_out.storage_q\\\[$entry\\\]" 53 52 $push_root]
    if {$push_root eq ""} { set push_root [root [dict get $roles data]] }
    if {[root [dict get $roles data]] ne $push_root} { error "waited: entry $entry takes its bit 53 from elsewhere" }
    set anchor [dict get $roles flop]
    set flop [spare_flop $anchor]
    set mux [spare_near aoi22_ [find_inst $flop]]
    give_output $mux
    wire_pin $mux A1 [dict get $roles load]
    wire_pin $mux A2 $not_waited
    wire_pin $mux B1 [dict get $roles hold]
    wire_pin $mux B2 [flop_q $flop]
    wire_pin $flop D [output_of $mux]
    lappend entry_q [flop_q $flop]

    # The read select of the entry pairs with its bit-53 QN in an OA332 of the read mux.
    set select ""
    foreach iterm [[[$anchor findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match OA332* [[$inst getMaster] getName]]} continue
        set pin [[$iterm getMTerm] getName]
        set group [string index $pin 0]
        foreach other {1 2 3} {
            set partner [$inst findITerm $group$other]
            if {$partner eq "NULL" || [$partner getNet] eq [$iterm getNet]} continue
            set select [$partner getNet]
        }
    }
    if {$select eq ""} { error "waited: no read select for entry $entry" }
    lappend entry_select $select
}

# read mux
# new = stored ? entry at the read pointer : pushed bit, as the complement of an AND of
# (not selected or not set) over the entries, with (no push or stored) for the pushed bit.
# Entries 0 to 7 meet in the far group, the rest and the pushed bit in the next register's.
set stored [value_net [insts_matching "u_gnt_out.stored_q*"]]
proc gate {spare inputs} {
    give_output $spare
    foreach {pin net} $inputs { wire_pin $spare $pin $net }
    output_of $spare
}
set terms {}
for {set pair 0} {$pair < 7} {incr pair} {
    lappend terms [gate [lindex $read_gates $pair] [list \
        A1 [lindex $entry_select [expr {2 * $pair}]] A2 [lindex $entry_q [expr {2 * $pair}]] \
        B1 [lindex $entry_select [expr {2 * $pair + 1}]] B2 [lindex $entry_q [expr {2 * $pair + 1}]]]]
}
set pushed [gate [lindex $far_nor 2] [list A $not_waited B $stored]]
set low_half [gate $far_nand [list \
    A [gate [lindex $far_nor 0] [list A [lindex $terms 0] B [lindex $terms 1]]] \
    B [gate [lindex $far_nor 1] [list A [lindex $terms 2] B [lindex $terms 3]]]]]
set high_half [gate $next_nand [list \
    A [gate [lindex $next_nor 0] [list A [lindex $terms 4] B [lindex $terms 5]]] \
    B [gate [lindex $next_nor 1] [list A [lindex $terms 6] B $pushed]]]]
set new_inverted [gate [lindex $next_nor 2] [list A $low_half B $high_half]]

# next register
set next_roles [register_roles "u_gnt_out.next_data_q"]
give_output $next_flop
clock_pin $next_flop CLK clk
give_output $next_mux
wire_pin $next_mux A1 [dict get $next_roles hold]
wire_pin $next_mux A2 [flop_q $next_flop]
wire_pin $next_mux B1 [dict get $next_roles load]
wire_pin $next_mux B2 $new_inverted
wire_pin $next_flop D [output_of $next_mux]

# output register and port
# The output register loads the next register's bit, or the pushed one when the next register
# is empty, through the selects of bit 53's source mux.
set out_roles [register_roles "u_gnt_out.out_data_q"]
set out_anchor [dict get $out_roles flop]
set out_roles_52 [register_roles "u_gnt_out.out_data_q" 52 53]
set source_roles [mux_roles [logic_driver [dict get $out_roles data]] \
    [logic_driver [dict get $out_roles_52 data]] [flop_value [dict get $next_roles flop]]]

set select_gate [spare_near aoi22_ $out_anchor]
give_output $select_gate
wire_pin $select_gate A1 [dict get $source_roles hold]
wire_pin $select_gate A2 [flop_q $next_flop]
wire_pin $select_gate B1 [dict get $source_roles load]
wire_pin $select_gate B2 $not_waited

set out_flop [spare_flop $out_anchor]
set out_inverter [spare_near inv $out_anchor]
give_output $out_inverter
wire_pin $out_inverter A [flop_q $out_flop]
set out_mux [spare_near ao22_ $out_anchor]
give_output $out_mux
wire_pin $out_mux A1 [dict get $out_roles load]
wire_pin $out_mux A2 [output_of $select_gate]
wire_pin $out_mux B1 [dict get $out_roles hold]
wire_pin $out_mux B2 [output_of $out_inverter]
wire_pin $out_flop D [output_of $out_mux]

# The port's buffer held the reserved bit low from a tie; it now takes the output register.
set port_net [[$block findBTerm {gnt_data[54]}] getNet]
set port_buffer [driver $port_net]
wire_pin [$port_buffer getName] A [output_of $out_inverter]
