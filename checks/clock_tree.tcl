# Skew and insertion delay of the clk tree at the slow corner, over every register and macro clock pin

set check_name "clock tree check"
source [file join [file dirname [info script]] verdict.tcl]
require_inputs {CHECK_DB CHECK_SDC FLOW_DIR PLATFORM_DIR CHECK_REPORT SKEW_LIMIT_PS INSERTION_LIMIT_PS} {CHECK_DB CHECK_SDC}

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source [file join [file dirname [info script]] parasitics.tcl]

# arrivals
# Each sink's latency is the midpoint of its early and late arrival of the rising edge. Clock
# gates pass the clock on and are no sinks.
set clock [get_clocks clk]
set rise [lindex [$clock waveform] 0]
set head "(clk ^) r "
set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
# A macro's second clock pin is not listed among the register pins.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk CLK}} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} { dict set sinks [get_full_name $pin] $pin }
    }
}
set latencies {}
set unparsed {}
foreach pin [dict values $sinks] {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        lappend unparsed [get_full_name $pin]
        continue
    }
    dict set latencies [get_full_name $pin] [list [expr {($early + $late) / 2 - $rise}] [expr {$late - $rise}]]
}
verdict [expr {![llength $unparsed]}] arrivals \
    "[dict size $latencies] clock pins timed, [llength $unparsed] without an arrival [lrange $unparsed 0 2]"
set macro_pins [llength [lsearch -all [dict keys $latencies] */?clk]]
verdict [expr {$macro_pins > 0 && [dict size $latencies] > 1000}] sinks \
    "[dict size $latencies] register and macro clock pins, $macro_pins of them on macros"
if {[dict size $latencies] < 2} finish

# A sink that the clk port drives directly has no tree in front of it, and its latency proves nothing.
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
set direct 0
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { incr direct }
}
verdict [expr {$direct <= 1}] tree "the clk port drives $direct cell inputs directly (one root buffer expected)"

# skew and insertion
set ranked [lsort -real -index 1 [lmap {pin value} $latencies { list $pin [lindex $value 0] [lindex $value 1] }]]
lassign [lindex $ranked 0] early_pin early_latency
lassign [lindex $ranked end] late_pin late_latency
set skew [expr {$late_latency - $early_latency}]
set insertion [tcl::mathfunc::max {*}[lmap item $ranked { lindex $item 2 }]]
set report [open $::env(CHECK_REPORT) w]
puts $report [format "skew_ps %.1f" $skew]
puts $report [format "insertion_ps %.1f" $insertion]
puts $report "earliest $early_pin [format %.1f $early_latency]"
puts $report "latest $late_pin [format %.1f $late_latency]"
puts $report "sinks [dict size $latencies]"
foreach item $ranked {
    puts $report [format "sink %s %.1f %.1f" {*}$item]
}
close $report
verdict [expr {$skew <= $::env(SKEW_LIMIT_PS)}] skew [format "%.1f ps (limit %s), %s at %.1f to %s at %.1f" \
    $skew $::env(SKEW_LIMIT_PS) $early_pin $early_latency $late_pin $late_latency]
verdict [expr {$insertion <= $::env(INSERTION_LIMIT_PS)}] insertion \
    [format "%.1f ps late arrival at most (limit %s)" $insertion $::env(INSERTION_LIMIT_PS)]
finish
