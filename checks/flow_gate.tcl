# CI gate on the last database of the flow, in one mode; exits 1 on a miss that signoff/pending does not list

set failures 0
set pending_hits 0
proc finish {} {
    global failures pending_hits
    puts "flow gate ($::env(GATE_MODE)): [expr {$failures ? "FAIL" : "PASS"}], $pending_hits pending"
    exit [expr {$failures ? 1 : 0}]
}

# Every item has a key of its own. A miss whose key stands in the pending list is reported and passes.
set pending {}
proc verdict {ok key text} {
    global failures pending pending_hits
    if {$ok} {
        puts "PASS $key: $text"
    } elseif {[dict exists $pending $key]} {
        incr pending_hits
        puts "PENDING $key: $text (listed: [dict get $pending $key])"
    } else {
        incr failures
        puts "FAIL $key: $text"
    }
}

# inputs
foreach name {GATE_DB GATE_SDC GATE_MODE GATE_PENDING FLOW_DIR PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict 0 flow_gate_inputs "$name is not set"
        finish
    }
}
foreach path [list $::env(GATE_DB) $::env(GATE_SDC)] {
    if {![file exists $path]} {
        verdict 0 flow_gate_inputs "$path does not exist"
        finish
    }
}
if {[file exists $::env(GATE_PENDING)]} {
    set file [open $::env(GATE_PENDING)]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [split $line] 0]
        # Rows with a colon belong to signoff's own checks.
        if {[string first : $key] < 0} {
            dict set pending $key [string trim [string range $line [string length $key] end]]
        }
    }
    close $file
} else {
    puts "note: $::env(GATE_PENDING) does not exist, so nothing is pending"
}

read_db $::env(GATE_DB)
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# Each object query written in the SDC itself is run again pattern by pattern while it is read.
# Queries inside procedures that the SDC sources are not counted, because an empty answer there
# can be intended.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
proc pattern_flags {command args} {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-of_objects -filter}} { return "" }
        if {$word in {-hierarchical -hier -nocase -regexp -quiet}} {
            lappend flags $word
        } elseif {[string index $word 0] eq "-"} {
            return ""
        } else {
            set patterns [concat $patterns $word]
        }
    }
    list $flags $patterns
}
foreach command $queries {
    rename $command gate_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list gate_COMMAND {*}$args]]
        if {[info level] == 1} {
            set split [pattern_flags COMMAND {*}$args]
            if {$split ne ""} {
                lassign $split flags patterns
                foreach pattern $patterns {
                    if {![llength [uplevel 1 [list gate_COMMAND {*}$flags -quiet $pattern]]]} {
                        lappend ::unmatched "COMMAND $pattern"
                    }
                }
            }
        }
        return $found
    }]
}
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
foreach command $queries {
    rename $command {}
    rename gate_$command $command
}
verdict [expr {![llength $unmatched]}] flow_unmatched_constraint \
    [expr {[llength $unmatched] ? "[llength $unmatched] queries match nothing: [lrange $unmatched 0 4]"
        : "every object query of $::env(GATE_SDC) matches"}]

# unconstrained endpoints
source [file join [file dirname [info script]] parasitics.tcl]
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set counting 0
foreach line [split $setup_text \n] {
    if {[regexp {unconstrained endpoints} $line]} {
        set counting 1
        continue
    }
    if {$counting && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend unconstrained $name
    } else {
        set counting 0
    }
}
# An input port that drives nothing is listed too; it ends no path, so it is only counted.
set unread [lmap name $unconstrained {
    set port [get_ports -quiet $name]
    expr {[llength $port] && [get_property $port direction] eq "input" ? $name : [continue]}
}]
set unconstrained [lmap name $unconstrained { expr {$name in $unread ? [continue] : $name} }]
if {[llength $unread]} {
    puts "note: [llength $unread] input ports drive nothing, such as [lrange $unread 0 4]"
}
verdict [expr {![llength $unconstrained]}] flow_unconstrained_endpoint \
    [expr {[llength $unconstrained] ? "[llength $unconstrained] endpoints, such as [lrange $unconstrained 0 4]"
        : "every endpoint is constrained"}]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} { set grid 1 }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} { lappend faults "$name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
with_output_to_variable placement_text {check_placement -verbose}
if {[regexp -line {^.*(DPL-\d+|[Vv]iolation|[Oo]verlap).*$} $placement_text line]} { lappend faults "check_placement: $line" }
verdict [expr {[llength $macros] && ![llength $faults]}] flow_macros \
    [expr {[llength $faults] ? "[llength $faults] faults: [lrange $faults 0 3]" : "[llength $macros] macros placed, legal and apart"}]

# supply pins
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $loose]}] flow_supply_pins \
    [expr {[llength $loose] ? "[llength $loose] supply pins unconnected, such as [lrange $loose 0 3]" : "every supply pin is on its net"}]

# routing
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict [expr {![llength $unrouted]}] flow_unrouted_nets \
    [expr {[llength $unrouted] ? "[llength $unrouted] nets without wires, such as [lrange $unrouted 0 3]" : "every signal net is routed"}]

set report [file join [file dirname $::env(GATE_DB)] gate_violations_$::env(GATE_MODE).rpt]
file delete $report
drt::check_drc -output_file $report
if {![file exists $report]} {
    verdict 0 flow_router_violations "the router's check wrote no report"
} else {
    set violations 0
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $stream
    verdict [expr {$violations == 0}] flow_router_violations "$violations router violations (report $report)"
}

# slack at both corners
foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    verdict [expr {$setup >= 0}] flow_setup_slack [format "%s mode, %s corner: worst setup slack %.1f ps" $::env(GATE_MODE) $corner $setup]
    verdict [expr {$hold >= 0}] flow_hold_slack [format "%s mode, %s corner: worst hold slack %.1f ps" $::env(GATE_MODE) $corner $hold]
}
finish
