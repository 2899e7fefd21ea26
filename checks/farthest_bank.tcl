# Timing of the farthest bank's paths, stage by stage, at the slow and fast corners

set check_name "farthest bank check"
source [file join [file dirname [info script]] verdict.tcl]
require_inputs {CHECK_DB CHECK_SDC CHECK_REPORT FLOW_DIR PLATFORM_DIR} {CHECK_DB CHECK_SDC}

# trees of the run record
proc uncommitted {tree excerpt} {
    set changes {}
    foreach line [split [exec git --no-optional-locks -C $tree status --porcelain] \n] {
        set changed [string range $line 3 end]
        if {$line ne "" && [file normalize $tree/$changed] ne $excerpt} { lappend changes $changed }
    }
    return $changes
}

# A file's name from the root of its tree, or "" outside the tree. The build folder may be a link
# out of the tree.
proc project_path {tree file} {
    set file [file normalize $file]
    set roots [list $tree {}]
    if {![catch {file readlink $tree/build} target]} {
        lappend roots [file normalize [file join $tree $target]] build/
    }
    foreach {root prefix} $roots {
        if {[string first $root/ $file] == 0} {
            return $prefix[string range $file [string length $root/] end]
        }
    }
    return ""
}

# The excerpt is refused before the timing is read. It needs the run's name, this tree clean but
# for the excerpt, and the layout in the build folder of a clean tree, whose commit built it.
set excerpt ""
if {[info exists ::env(FARTHEST_BANK_EXCERPT)] && $::env(FARTHEST_BANK_EXCERPT) ne ""} {
    set excerpt [file normalize $::env(FARTHEST_BANK_EXCERPT)]
    set run ""
    if {[info exists ::env(RUN)]} {
        set run $::env(RUN)
    }
    if {$run eq ""} {
        verdict 0 excerpt "not written, because RUN is not set; name the run, as in make runs/farthest_bank.rst RUN=012"
    }
    set check_tree [file normalize [exec git rev-parse --show-toplevel]]
    set layout_tree $check_tree
    if {[info exists ::env(LAYOUT_TREE)] && $::env(LAYOUT_TREE) ne ""} {
        if {[catch {exec git -C $::env(LAYOUT_TREE) rev-parse --show-toplevel} layout_tree]} {
            verdict 0 excerpt "not written, because the layout tree $::env(LAYOUT_TREE) is not a git tree"
            finish
        }
        set layout_tree [file normalize $layout_tree]
    }
    set trees [list "this tree" $check_tree]
    if {$layout_tree ne $check_tree} {
        lappend trees "the layout tree $layout_tree" $layout_tree
    }
    foreach {name tree} $trees {
        set changes [uncommitted $tree $excerpt]
        if {[llength $changes]} {
            verdict 0 excerpt "not written, because $name has uncommitted changes: [join $changes {, }]"
        }
    }
    set layout [project_path $layout_tree $::env(CHECK_DB)]
    if {$layout eq ""} {
        verdict 0 excerpt "not written, because the layout $::env(CHECK_DB) is not in the layout tree $layout_tree"
    }
    if {$failures} finish
    set check_commit [exec git -C $check_tree rev-parse --short HEAD]
    set layout_commit [exec git -C $layout_tree rev-parse --short HEAD]
}

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(NUM_CORES)
# A placed database has no clock tree yet: CHECK_IDEAL_CLOCKS=1 times it with ideal clocks.
set ::clock_tree_built [expr {!([info exists ::env(CHECK_IDEAL_CLOCKS)] && $::env(CHECK_IDEAL_CLOCKS) eq "1")}]
read_sdc $::env(CHECK_SDC)
source [file join [file dirname [info script]] parasitics.tcl]

# registers by unit
# The lanes are told apart by their registers in the crossbar and the merge, and a bank's input
# register (op2_q) takes either lane, and its read address register (op3_q) drives the macros.
set units {}
foreach cell [all_registers -cells] {
    if {![regexp {^(g_bank\[\d+\]\.u_bank|u_ingress|u_xbar|u_merge|u_sched|u_gnt_out|u_csr)\.(\w+)} \
            [get_full_name $cell] -> unit register]} continue
    dict lappend units $unit $cell
    if {$unit eq "u_xbar" && [regexp {^lane_(a|b)} $register -> lane]} {
        dict lappend units crossbar_$lane $cell
    }
    if {$unit eq "u_merge" && [regexp {^lane_(a|b)_q$} $register -> lane]} {
        dict lappend units merge_$lane $cell
    }
    if {$register eq "op2_q"} {
        dict lappend units $unit.input $cell
    }
    if {$register eq "op3_q"} {
        dict lappend units $unit.read_address $cell
    }
}
foreach unit {u_ingress u_xbar crossbar_a crossbar_b u_merge merge_a merge_b u_sched u_gnt_out u_csr} {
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
    if {![regexp {^g_bank\[\d+\]\.u_bank$} $unit]} continue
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
set macros [get_cells -quiet "$farthest.g_way\[*\].u_ram.u_macro"]
if {![llength $macros] || ![dict exists $units $farthest.input] || ![dict exists $units $farthest.read_address]} {
    verdict 0 banks "$farthest has no macros, no input register or no read address register"
    finish
}

# stages
set request_ports [get_ports {req_valid req_data[*]}]
set return_ports [get_ports {ret_valid ret_data[*]}]
set grant_ports [get_ports {gnt_valid gnt_data[*]}]
set bank [dict get $units $farthest]
set bank_input [dict get $units $farthest.input]
set stages [list \
    "request port to ingress" $request_ports [dict get $units u_ingress] \
    "ingress to crossbar, lane A" [dict get $units u_ingress] [dict get $units crossbar_a] \
    "crossbar to bank input, lane A" [dict get $units crossbar_a] $bank_input \
    "read address to macros" [dict get $units $farthest.read_address] $macros \
    "bank result to merge, lane A" $bank [dict get $units merge_a] \
    "merge to scheduler" [dict get $units u_merge] [dict get $units u_sched] \
    "merge to grant output" [dict get $units u_merge] [dict get $units u_gnt_out] \
    "grant output to port" [dict get $units u_gnt_out] $grant_ports \
    "return port to ingress" $return_ports [dict get $units u_ingress] \
    "ingress to crossbar, lane B" [dict get $units u_ingress] [dict get $units crossbar_b] \
    "crossbar to bank input, lane B" [dict get $units crossbar_b] $bank_input \
    "bank result to merge, lane B" $bank [dict get $units merge_b] \
    "VC limits and injection to bank" [dict get $units u_csr] $bank]

# Points of one path of a JSON report: pin, arrival in ps, and whether the pin drives a net. Only
# a driving pin has a load capacitance in the report.
proc json_points {text array} {
    if {![regexp "\"$array\": \\\[(.*?)\n  \\\]" $text -> body]} {
        return {}
    }
    set points {}
    foreach object [regexp -all -inline {\{[^{}]*\}} $body] {
        if {![regexp {"pin": "([^"]*)"} $object -> pin] || ![regexp {"arrival": ([-+0-9.eE]+)} $object -> arrival]} {
            error "a point without pin or arrival: $object"
        }
        lappend points [list $pin [expr {$arrival * 1e12}] [regexp {"capacitance":} $object]]
    }
    return $points
}

# The worst path of a stage: startpoint, endpoint, slack, and its delay from the launching clock
# pin (or the input port) split into net delays and arc delays, all in ps.
proc worst_path {from to delay corner} {
    with_output_to_variable text [list report_checks -from $from -to $to -path_delay $delay \
        -corner $corner -group_path_count 1 -format json]
    set worst {}
    foreach check [lrange [split [regsub -all {\n\{\n  "type": } $text \x01] \x01] 1 end] {
        if {![regexp {"startpoint": "([^"]*)"} $check -> start] || ![regexp {"endpoint": "([^"]*)"} $check -> end]
                || ![regexp {"slack": ([-+0-9.eE]+)} $check -> slack]} {
            error "unparsed path in the JSON report: [string range $check 0 200]"
        }
        set slack [expr {$slack * 1e12}]
        if {[llength $worst] && $slack >= [dict get $worst slack]} continue
        set points [json_points $check source_path]
        # A register's clock-to-output arc counts from the clock pin at the end of the launch path.
        if {[string first / $start] >= 0} {
            set points [linsert $points 0 [lindex [json_points $check source_clock_path] end]]
        }
        set wire 0.0
        set cell 0.0
        foreach point [lrange $points 0 end-1] next [lrange $points 1 end] {
            set step [expr {[lindex $next 1] - [lindex $point 1]}]
            if {[lindex $point 2]} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
            }
        }
        set worst [dict create start $start end $end slack $slack wire $wire cell $cell \
            delay [expr {$wire + $cell}]]
    }
    return $worst
}

# paths
set report [open $::env(CHECK_REPORT) w]
puts $report "Farthest bank from the crossbar: $farthest ([join $distances {, }])"
puts $report "Path delay counts from the launching clock pin or the input port; wire is the sum of net"
puts $report "delays and cell the sum of arc delays along it (ps).\n"
set figures {}
set details {}
foreach corner {slow fast} {
    foreach {side label} {max setup min hold} {
        foreach {stage from to} $stages {
            set item "$corner/$stage/$label"
            if {[catch {worst_path $from $to $side $corner} path]} {
                verdict 0 $item $path
                continue
            }
            if {![dict size $path]} {
                verdict 0 $item "no path found"
                continue
            }
            dict with path {
                verdict [expr {$slack >= 0}] $item [format "slack %.1f ps" $slack]
                set share [expr {$delay > 0 ? 100.0 * $wire / $delay : 0.0}]
                puts $report [format "%-6s %-5s %-31s slack %7.1f  delay %6.1f  wire %6.1f (%3.0f%%)  cell %6.1f  %s -> %s" \
                    $corner $label $stage $slack $delay $wire $share $cell $start $end]
            }
            dict set figures $corner $label $stage $path
            with_output_to_variable text [list report_checks -from $from -to $to -path_delay $side \
                -corner $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1]
            append details "\n== $stage, $label at the $corner corner\n$text"
        }
    }
}
puts $report $details
close $report
puts "report: $::env(CHECK_REPORT)"

# excerpt for the run records
if {$excerpt ne ""} {
    set complete [expr {[dict exists $figures slow setup] && [dict size [dict get $figures slow setup]] * 3 == [llength $stages]}]
    if {!$complete} {
        verdict 0 excerpt "not written, because a slow-corner setup path is missing"
        finish
    }
    set written [clock format [file mtime $::env(CHECK_DB)] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
    set report_name [project_path $check_tree $::env(CHECK_REPORT)]
    if {$report_name eq ""} {
        set report_name [file tail $::env(CHECK_REPORT)]
    }
    set out [open $excerpt w]
    puts $out ".. Written by the farthest-bank check (make runs/[file tail $::env(FARTHEST_BANK_EXCERPT)] RUN=$run). Do not edit."
    puts $out ""
    puts $out "Farthest-bank paths"
    puts $out "==================="
    puts $out ""
    puts $out "Run $run: the layout ``$layout`` (written $written) of commit ``$layout_commit``,"
    if {$layout_tree eq $check_tree} {
        puts $out "checked in the same tree, which had no uncommitted changes."
    } else {
        puts $out "checked at commit ``$check_commit`` in another tree; neither tree had uncommitted changes."
    }
    puts $out "Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of"
    puts $out "``[file tail $::env(CHECK_SDC)]``. The farthest bank from the crossbar is ``$farthest``,"
    puts $out "[format %.0f $farthest_distance] um away (between the centres of their registers)."
    puts $out ""
    puts $out "Worst setup path of each stage at the slow corner (ps). Wire is the sum of net delays and"
    puts $out "cell the sum of arc delays from the launching clock pin or input port."
    puts $out ""
    puts $out ".. list-table::"
    puts $out "   :header-rows: 1"
    puts $out ""
    puts $out "   * - Stage\n     - Slack\n     - Delay\n     - Wire\n     - Cell\n     - Startpoint\n     - Endpoint"
    dict for {stage path} [dict get $figures slow setup] {
        dict with path {
            set share [expr {$delay > 0 ? 100.0 * $wire / $delay : 0.0}]
            puts $out "   * - $stage"
            puts $out [format "     - %.1f\n     - %.1f\n     - %.1f (%.0f%%)\n     - %.1f (%.0f%%)" \
                $slack $delay $wire $share $cell [expr {100.0 - $share}]]
            puts $out "     - ``$start``\n     - ``$end``"
        }
    }
    puts $out ""
    foreach corner {slow fast} {
        set worst ""
        if {![dict exists $figures $corner hold]} continue
        dict for {stage path} [dict get $figures $corner hold] {
            if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
                set worst [dict merge $path [dict create stage $stage]]
            }
        }
        if {$worst ne ""} {
            puts $out [format "The least hold slack at the %s corner is %.1f ps (%s)." $corner \
                [dict get $worst slack] [dict get $worst stage]]
        }
    }
    puts $out ""
    puts $out "Check result: [expr {!$failures ? "PASS" : $failures == 1 ? "FAIL, one item failed" : "FAIL, $failures items failed"}]. The full report is"
    puts $out "``$report_name``."
    close $out
    puts "excerpt: $excerpt"
}
finish
