# Timing report of the farthest bank: crossbar register to its input register, its result to the
# merge, and the merge to the grant output register, at the slow and fast corners

set check_name "farthest bank check"
source [file join [file dirname [info script]] verdict.tcl]
require_inputs {CHECK_DB CHECK_SDC CHECK_REPORT FLOW_DIR PLATFORM_DIR} {CHECK_DB CHECK_SDC}

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source [file join [file dirname [info script]] parasitics.tcl]

# registers by unit
set units {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(g_bank\[\d+\]\.u_bank|u_xbar|u_merge|u_gnt_out)\.} $name -> unit]} {
        dict lappend units $unit $cell
    }
}
foreach unit {u_xbar u_merge u_gnt_out} {
    if {![dict exists $units $unit]} {
        verdict 0 registers "no registers found in $unit"
        finish
    }
}

# the farthest bank from the crossbar, by the centres of their registers
set db_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set db_insts [string map {\\ {}} [$inst getName]] $inst
}
proc centre {cells} {
    global db_insts
    set x 0.0
    set y 0.0
    foreach cell $cells {
        set box [[dict get $db_insts [get_full_name $cell]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [centre [dict get $units u_xbar]] xbar_x xbar_y
set farthest ""
set distances {}
foreach unit [lsort [dict keys $units]] {
    if {![string match g_bank* $unit]} continue
    lassign [centre [dict get $units $unit]] x y
    set distance [expr {(abs($x - $xbar_x) + abs($y - $xbar_y)) / $dbu}]
    lappend distances [format "%s %.0f um" $unit $distance]
    if {$farthest eq "" || $distance > $farthest_distance} {
        set farthest $unit
        set farthest_distance $distance
    }
}
if {$farthest eq ""} {
    verdict 0 banks "no bank registers found"
    finish
}

# paths
set report [open $::env(CHECK_REPORT) w]
puts $report "Farthest bank from the crossbar: $farthest ([join $distances {, }])"
set hops [list \
    "crossbar to bank input" [dict get $units u_xbar] [dict get $units $farthest] \
    "bank result to merge" [dict get $units $farthest] [dict get $units u_merge] \
    "merge to grant output" [dict get $units u_merge] [dict get $units u_gnt_out]]
foreach corner {slow fast} {
    foreach {hop from to} $hops {
        foreach {delay label} {max setup min hold} {
            set ends [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $ends]} {
                verdict 0 "$corner/$hop/$label" "no path found"
                continue
            }
            set slack [get_property [lindex $ends 0] slack]
            verdict [expr {$slack >= 0}] "$corner/$hop/$label" [format "slack %.1f ps" $slack]
            puts $report "\n== $hop, $label at the $corner corner: slack [format %.1f $slack] ps"
            with_output_to_variable text [list report_checks -from $from -to $to -path_delay $delay \
                -corner $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1]
            puts $report $text
        }
    }
}
close $report
puts "report: $::env(CHECK_REPORT)"
finish
