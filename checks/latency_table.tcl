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
finish
