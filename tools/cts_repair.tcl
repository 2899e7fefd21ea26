# Tree repair of the clock tree stage in laypnr, sourced by flow/cts.tcl; CTS_REPAIR_SKEW 0 leaves it out

if {$::env(CTS_REPAIR_SKEW) > 0} {
    repair_clock_tree -max_skew $::env(CTS_REPAIR_SKEW) -rounds 4 -more_rounds
}
