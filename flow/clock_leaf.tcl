# Leaf nets of the ungated clk tree, and clock latencies

# A leaf qualifies when buffers alone lie between it and the clock port, so no clock gate stands
# in front of what it drives.
proc ungated_leaf {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Mean of the early and late rising clk arrival at a pin, at the slow corner
proc latency {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2}]
}
