# Metal-only change of a finished layout: spare cells are wired in, and the nets that change are
# routed again

read_db $::env(METAL_BASE)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set reports $::env(OUT_DIR)/metal
file mkdir $reports

# Every cell with its master, place and orientation, to show afterwards that none changed
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set cells_before [cell_places]

# edits
# The change file works through these procedures only, so every net it touches is recorded.
set touched_nets {}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal change: no cell $name" }
    return $inst
}
proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal change: $inst_name/$pin is not connected" }
    return $net
}
# Spare gates are kept from repair by dont_touch, which also bars new connections, so it is
# lifted while a pin is wired and set again after.
proc wire_pin {inst_name pin net} {
    global touched_nets
    set inst [find_inst $inst_name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched_nets [$net getName]
    $inst setDoNotTouch $kept
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "metal change: net $name exists" }
    return $net
}
# The spare flops' clocks are tied low, so a flop that is put to use joins the nearest leaf net
# of the ungated tree of the clock: a net that drives flops, not clock gates.
source $::env(FLOW_DIR)/clock_leaf.tcl
proc clock_leaf_near {inst_name port} {
    set inst [find_inst $inst_name]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set best ""
    set best_distance 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks 0
        set distance ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
            incr sinks
            set box [[$iterm getInst] getBBox]
            set reach [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$distance eq "" || $reach < $distance} { set distance $reach }
        }
        if {$sinks == 0 || ($best ne "" && $distance >= $best_distance)} continue
        if {![ungated_leaf $net $port]} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} { error "metal change: no ungated leaf of $port near $inst_name" }
    return $best
}
proc clock_pin {inst_name pin port} {
    wire_pin $inst_name $pin [clock_leaf_near $inst_name $port]
}

source $::env(METAL_EDITS)

set changed {}
dict for {name place} [cell_places] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} { lappend changed $name }
}
if {[llength $changed] || [dict size $cells_before] != [dict size [cell_places]]} {
    error "metal change: cells added, moved or resized, such as [lindex $changed 0]"
}

# routing
# Only the touched nets lose their wires. The router may still move a neighbour's wire to make
# room, which the frozen check counts as a rerouted net.
set touched_nets [lsort -unique $touched_nets]
global_route -start_incremental
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/violations.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# spares used and left, by area
# A spare is in use once its first input has left the tie net. The areas are the halves of the
# middle band and of the bank rows north and south of it, from the base's floorplan record.
set record [open [file dirname $::env(METAL_BASE)]/floorplan.txt]
regexp -line {^middle_band_um (\S+) (\S+)} [read $record] -> band_low band_high
close $record
set dbu [$block getDbUnitsPerMicron]
set half [expr {[[$block getDieArea] xMax] / 2}]
set regions {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_r\d+_c\d+)_(.+?)_?\d+$} [$inst getName] -> group kind]} continue
    set first [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" ? $iterm : [continue]}
    }] 0]
    set used [expr {![string match spare_*_lo [[$first getNet] getName]]}]
    set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set row [expr {$y < $band_low ? "south" : ($y < $band_high ? "middle" : "north")}]
    set side [expr {[[$inst getBBox] xMin] < $half ? "west" : "east"}]
    dict incr regions "${row}_$side $kind [expr {$used ? "used" : "free"}]"
}
set stream [open $reports/spares.txt w]
puts $stream [format "%-12s %-6s %5s %5s" area kind used free]
foreach key [lsort -unique [lmap {key count} $regions { lrange $key 0 1 }]] {
    lassign $key region kind
    set used [expr {[dict exists $regions "$key used"] ? [dict get $regions "$key used"] : 0}]
    set free [expr {[dict exists $regions "$key free"] ? [dict get $regions "$key free"] : 0}]
    puts $stream [format "%-12s %-6s %5d %5d" $region $kind $used $free]
}
close $stream

set stream [open $reports/touched_nets.txt w]
puts $stream [join $touched_nets \n]
close $stream
puts "metal change: [llength $touched_nets] nets routed again"

source $::env(FLOW_DIR)/outputs.tcl
