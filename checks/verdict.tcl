# Verdicts of our own checks: each item prints PASS or FAIL, and the last line gives the check's

set failures 0

proc verdict {ok item text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures check_name
    puts "$check_name: [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

# A missing setting or input file ends the check as a failure.
proc require_inputs {names {paths {}}} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            verdict 0 inputs "$name is not set"
            finish
        }
    }
    foreach name $paths {
        if {![file exists $::env($name)]} {
            verdict 0 inputs "$::env($name) does not exist"
            finish
        }
    }
}
