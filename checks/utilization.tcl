# Starting utilization and outline of the die, and the utilization of the finished layout

set check_name "utilization check"
source [file join [file dirname [info script]] verdict.tcl]
require_inputs {CHECK_DB CHECK_RECORD UTILIZATION_TARGET_PCT UTILIZATION_MAX_PCT} {CHECK_DB CHECK_RECORD}

# floorplan record
set record {}
set file [open $::env(CHECK_RECORD)]
foreach line [split [read $file] \n] {
    if {[llength $line] >= 2} { dict set record [lindex $line 0] [lrange $line 1 end] }
}
close $file
foreach key {utilization_pct die_um cell_area_um2 macro_area_um2} {
    if {![dict exists $record $key]} {
        verdict 0 record "no $key in $::env(CHECK_RECORD)"
        finish
    }
}

# layout
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match FILLER* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was fixed at RTL freeze, where the netlist filled the target share of it. Later RTL
# changes may fill up to 3 points more, which still leaves the regions their 65% budget.
set target $::env(UTILIZATION_TARGET_PCT)
set sized [lindex [dict get $record utilization_pct] 0]
verdict [expr {$sized <= $target + 3}] starting_utilization \
    "the synthesized cells and macros fill $sized% of the outline fixed at $target% (at most [expr {$target + 3}]%)"
lassign [dict get $record die_um] record_width record_height
verdict [expr {abs($width - $record_width) < 0.01 && abs($height - $record_height) < 0.01}] outline \
    [format "die %.3f x %.3f um, %.0f um2, as the floorplan sized it (%.3f x %.3f)" $width $height \
        [expr {$width * $height}] $record_width $record_height]
verdict [expr {abs($height / $width - 1.5) <= 0.02}] aspect [format "height over width %.3f (3:2)" [expr {$height / $width}]]
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$placed <= $::env(UTILIZATION_MAX_PCT)}] placed_utilization \
    [format "%.1f%% of the core in cells, taps and macros after layout (%.0f um2 of cells, %.0f of macros; limit %s%%)" \
        $placed $cell_area $macro_area $::env(UTILIZATION_MAX_PCT)]
finish
