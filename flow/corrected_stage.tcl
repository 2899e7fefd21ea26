# Worst setup path into the corrected stage of each bank and of the waiting table, at the slow corner
#
# The corrected stage takes each register file's read data through its scan bypass gate and the
# ECC decoder into the bank's edge-5 registers, or into the waiting table's walk flag. Run on any
# stage's database: make corrected-stage STAGE=grt (LEVEL=tufa_crt8).

read_db $::env(STAGE_DB)
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built [expr {$::env(STAGE) ni {place}}]
read_sdc $::env(SDC_FUNC)
source $::env(CHECK_DIR)/parasitics.tcl

set units {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(g_bank\[\d+\]\.u_bank)\.(entry5_q|corrected5_q|uncorrectable5_q)} $name -> unit]} {
        dict lappend units $unit $cell
    } elseif {[regexp {^u_waitq\.half_next_q} $name]} {
        dict lappend units u_waitq $cell
    }
}
if {![dict size $units]} { error "no corrected-stage registers found" }

set worst ""
foreach unit [lsort -dictionary [dict keys $units]] {
    set macros [get_cells "$unit.g_*\[*\].u_ram.u_macro"]
    set paths [find_timing_paths -from $macros -to [dict get $units $unit] -path_delay max -corner slow]
    if {![llength $paths]} { error "no path from the register files of $unit" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "%-20s %7.1f ps  %s" $unit $slack $endpoint]
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $unit $slack $path] }
}
puts [format "worst corrected stage: %s %.1f ps" [lindex $worst 0] [lindex $worst 1]]
report_checks -path_delay max -corner slow -from [get_cells "[lindex $worst 0].g_*\[*\].u_ram.u_macro"] \
    -to [dict get $units [lindex $worst 0]] -fields {fanout cap slew} -digits 1
