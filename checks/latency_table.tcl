#!/usr/bin/env tclsh
# Request-to-grant latency of every bank, from the table of the bench's latency run

set check_name "latency table check"
source [file join [file dirname [info script]] verdict.tcl]

# inputs
proc setting {name fallback} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $fallback}
}
set banks [setting NUM_BANKS 4]
set limit [setting LATENCY_LIMIT_CYCLES ""]
set path [setting LATENCY_LOG ""]
foreach {name value} [list NUM_BANKS $banks LATENCY_LIMIT_CYCLES $limit] {
    if {![string is integer -strict $value] || $value < 1} {
        verdict 0 inputs "$name is '$value', not a positive whole number"
        finish
    }
}
if {![file isfile $path]} {
    verdict 0 inputs "the latency log '$path' does not exist"
    finish
}
set log [open $path]
set lines [split [read $log] \n]
close $log

# table
# Rows run from the column heading to the FIGURE line, and every line between them must be a row.
set title [lsearch -all -exact $lines "request-to-grant latency in clk cycles, gnt_ready high"]
if {[llength $title] != 1} {
    verdict 0 table "the table title appears [llength $title] times in $path, once expected"
    finish
}
set index [expr {[lindex $title 0] + 1}]
if {![regexp {^bank\s+key\s+new context\s+live context$} [string trim [lindex $lines $index]]]} {
    verdict 0 table "no column heading under the title: '[lindex $lines $index]'"
    finish
}
set rows {}
set figure ""
for {incr index} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {[regexp {^FIGURE latency_max_cycles (\S+)$} $line -> figure]} break
    if {![regexp {^(\d+)\s+([0-9a-fA-F]+)\s+(-?\d+)\s+(-?\d+)$} $line -> bank key new live]} {
        verdict 0 table "unparsed line [expr {$index + 1}]: '$line'"
        continue
    }
    lassign [lmap number [list $bank $new $live] { scan $number %d }] bank new live
    if {[dict exists $rows $bank]} {
        verdict 0 "bank $bank" "listed twice"
        continue
    }
    dict set rows $bank [list $key $new $live]
}
if {$figure eq ""} {
    verdict 0 table "no FIGURE latency_max_cycles line closes the table"
}
verdict [expr {[dict size $rows] == $banks}] table "[dict size $rows] rows, $banks banks expected"

# latencies
# A latency under one cycle means that no grant was measured for that request.
set worst 0
for {set bank 0} {$bank < $banks} {incr bank} {
    if {![dict exists $rows $bank]} {
        verdict 0 "bank $bank" "no row"
        continue
    }
    lassign [dict get $rows $bank] key new live
    set ok [expr {$new >= 1 && $live >= 1 && $new <= $limit && $live <= $limit}]
    verdict $ok "bank $bank" "key $key, new context $new, live context $live cycles (limit $limit)"
    set worst [expr {max($worst, $new, $live)}]
}
foreach bank [dict keys $rows] {
    if {$bank >= $banks} { verdict 0 "bank $bank" "beyond the $banks banks" }
}
if {$figure ne ""} {
    verdict [expr {$figure eq $worst}] figure "latency_max_cycles $figure, worst row $worst"
}

# table for the run records
# It is written from a whole table only, with the run's name and from a clean tree but for the
# table itself. The log must lie in that tree or its build folder, or the commit named would not be
# the one that ran the bench.
set table [setting LATENCY_TABLE ""]
if {$table eq ""} finish
if {[dict size $rows] != $banks || $figure eq ""} {
    verdict 0 "table file" "not written, because the table in $path is not whole"
    finish
}
set checked $failures
# The run is read as it stands, not through setting, whose expr would turn 012 into 10.
set run ""
if {[info exists ::env(RUN)]} {
    set run $::env(RUN)
}
if {$run eq ""} {
    verdict 0 "table file" "not written, because RUN is not set; name the run, as in make runs/latency_table.rst RUN=012"
}
set table [file normalize $table]
set tree [file normalize [exec git rev-parse --show-toplevel]]
set changes {}
foreach line [split [exec git --no-optional-locks status --porcelain] \n] {
    set changed [string range $line 3 end]
    if {$line ne "" && [file normalize $tree/$changed] ne $table} { lappend changes $changed }
}
if {[llength $changes]} {
    verdict 0 "table file" "not written, because the tree has uncommitted changes: [join $changes {, }]"
}
set log_name ""
set roots [list $tree {}]
if {![catch {file readlink $tree/build} target]} {
    lappend roots [file normalize [file join $tree $target]] build/
}
foreach {root prefix} $roots {
    if {[string first $root/ [file normalize $path]] == 0} {
        set log_name $prefix[string range [file normalize $path] [string length $root/] end]
        break
    }
}
if {$log_name eq ""} {
    verdict 0 "table file" "not written, because the log $path is neither in the tree nor in its build folder"
}
if {$failures > $checked} finish
set commit [exec git rev-parse --short HEAD]
set test [string trim [lindex $lines 0]]
set written [clock format [file mtime $path] -format "%Y-%m-%d %H:%M UTC" -gmt 1]

set out [open $table w]
puts $out ".. Written by the latency table check (make runs/[file tail $table] RUN=$run). Do not edit."
puts $out ""
puts $out "Request-to-grant latency"
puts $out "========================"
puts $out ""
puts $out "Run $run, commit ``$commit``, written from a tree with no uncommitted changes. The table comes"
puts $out "from the bench's latency test (``$test``), whose log"
puts $out "``$log_name`` was written $written."
puts $out "Each bank gets one request with ``gnt_ready`` held high, first to a new context and then to the"
puts $out "same context once it is live. The latency counts clk cycles from the request transfer to the"
puts $out "grant transfer, against a limit of $limit."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Bank\n     - Key\n     - New context\n     - Live context\n     - Limit"
dict for {bank row} [lsort -integer -stride 2 $rows] {
    lassign $row key new live
    puts $out "   * - $bank\n     - ``$key``\n     - $new\n     - $live\n     - $limit"
}
puts $out ""
puts $out "Check result: [expr {!$failures ? "PASS" : $failures == 1 ? "FAIL, one item failed" : "FAIL, $failures items failed"}]."
close $out
puts "table: $table"
finish
