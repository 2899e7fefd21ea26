# Stuck-at fault site inside the ECC decoder behind one register file, for the scan check
#
# The decoder's nets are those fed by the register file's read data that reach the flag register
# SCAN_FAULT_FLAG and no register of SCAN_FAULT_EXCLUDE (the raw data registers), not counting
# the scan bypass gate. The site is the first such net by name one gate behind the decoder's
# first gates, so the same rule finds the same point in netlists with and without the bypass.

read_db $::env(SCAN_SOURCE_DB)
set block [ord::get_db_block]

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master getType] ne "CORE"}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Names are compared without the escapes that the database keeps before brackets.
proc plain {name} { string map {\\ {}} $name }

proc find_inst {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [plain [$inst getName]]] == 0} { lappend found $inst }
    }
    return $found
}

# register file and flag register
set macro [lsearch -inline -all -exact -index 0 [lmap inst [find_inst $::env(SCAN_FAULT_MACRO)] {
    list [plain [$inst getName]] $inst
}] $::env(SCAN_FAULT_MACRO)]
if {[llength $macro] != 1} { error "no register file $::env(SCAN_FAULT_MACRO)" }
set macro [lindex $macro 0 1]
set flags [find_inst $::env(SCAN_FAULT_FLAG)]
if {[llength $flags] != 1} { error "[llength $flags] flops match $::env(SCAN_FAULT_FLAG)" }

# test mode tree, whose gates are the bypass and not the decoder
set bypass_nets {}
set port [$block findBTerm test_mode]
if {$port ne "NULL"} {
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $bypass_nets [$net getName]]} continue
        dict set bypass_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
}
proc bypass_gate {inst} {
    global bypass_nets
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $bypass_nets [[$iterm getNet] getName]]} {
            return 1
        }
    }
    return 0
}

# forward from the read data, with each net's depth in decoder gates
set depth {}
set queue {}
foreach iterm [$macro getITerms] {
    if {[string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] 0]
    }
}
while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $depth $name] && [dict get $depth $name] <= $level} continue
    dict set depth $name $level
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [sequential $inst]} continue
        set next [expr {[bypass_gate $inst] ? $level : $level + 1}]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $next] }
        }
    }
}

# backward from a register's data input through logic
proc cone {insts} {
    set nets {}
    set queue {}
    foreach inst $insts {
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} { lappend queue [$data getNet] }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "" || [sequential $driver]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    return $nets
}
set flag_cone [cone $flags]
set excluded {}
if {$::env(SCAN_FAULT_EXCLUDE) ne ""} {
    set excluded [cone [find_inst $::env(SCAN_FAULT_EXCLUDE)]]
}

# decoder nets, and the site one gate behind the first
set decoder {}
dict for {name level} $depth {
    if {$level == 0 || ![dict exists $flag_cone $name] || [dict exists $excluded $name]} continue
    dict set decoder $name $level
}
if {![dict size $decoder]} { error "no decoder net between $::env(SCAN_FAULT_MACRO) and $::env(SCAN_FAULT_FLAG)" }
set first [tcl::mathfunc::min {*}[dict values $decoder]]
set sites [lsort [dict keys [dict filter $decoder value [expr {$first + 1}]]]]
if {![llength $sites]} { error "the decoder has no gate behind its first" }
set site [lindex $sites 0]
set driver [driver_of [$block findNet $site]]
set site [plain $site]
puts [format "decoder of %s: %d nets, depth %d to %d; fault on %s (driven by %s %s) stuck at %s" \
    $::env(SCAN_FAULT_MACRO) [dict size $decoder] $first [tcl::mathfunc::max {*}[dict values $decoder]] $site \
    [[$driver getMaster] getName] [plain [$driver getName]] $::env(SCAN_FAULT_VALUE)]

set file [open $::env(SCAN_FAULT_FILE) w]
puts $file "$site $::env(SCAN_FAULT_VALUE)"
close $file
