# Scan chains of a layout traced from each scan output back to its scan input

set check_name "scan chain trace"
source [file join [file dirname [info script]] verdict.tcl]
require_inputs {SCAN_DB SCAN_CHAIN_FILE SCAN_EXPECT SCAN_CHAINS_CLK SCAN_CHAINS_HCLK} {SCAN_DB SCAN_CHAIN_FILE}
set chain_count [expr {$::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_HCLK)}]

# chain file of the stitching
set recorded {}
set listing [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [read $listing] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^chain (\d+) length (\d+) tail (\S+) at \S+ \S+$} $line -> chain length tail]} {
        verdict 0 "chain file" "unparsed line '$line'"
        continue
    }
    if {[dict exists $recorded $chain]} {
        verdict 0 "chain file" "chain $chain is listed twice"
    }
    dict set recorded $chain [list $length $tail]
}
close $listing
if {[dict size $recorded] != $chain_count} {
    verdict 0 "chain file" "[dict size $recorded] chains listed, $chain_count expected"
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc plain_name {object} { string map {\\ {}} [$object getName] }

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    return $drivers
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# The port whose clock reaches a net, through buffers, inverters and clock gates. Nets already
# traced are kept, because the flops of a chain share few clock nets.
set clock_of_net {}
proc clock_port {net} {
    global clock_of_net
    set start $net
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[dict exists $clock_of_net $net]} {
            set port [dict get $clock_of_net $net]
            break
        }
        set port [input_port $net]
        if {$port ne ""} break
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} break
        set driver [[lindex $drivers 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set next [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set next [$driver findITerm A]
        } else {
            break
        }
        set net [$next getNet]
    }
    dict set clock_of_net $start $port
    return $port
}

# trace
# A buffer keeps the value, an inverter and the QN of every scan flop invert it.
set on_chain {}
set expect [open $::env(SCAN_EXPECT) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < $::env(SCAN_CHAINS_CLK) ? "clk" : "hclk"}]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        verdict 0 "trace of chain $chain" "scan_out\[$chain\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set inversions 0
    set tail ""
    set broken ""
    while {1} {
        set port [input_port $net]
        if {$port ne ""} {
            if {$port ne "scan_in\[$chain\]"} { set broken "it reaches the port $port" }
            break
        }
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} {
            set broken "net [plain_name $net] has [llength $drivers] drivers"
            break
        }
        set iterm [lindex $drivers 0]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            set name [plain_name $inst]
            if {[dict exists $on_chain $name]} {
                set broken "$name is reached twice, on chains [dict get $on_chain $name] and $chain"
                break
            }
            dict set on_chain $name $chain
            if {$tail eq ""} { set tail $name }
            set flop_clock [clock_port [[$inst findITerm CLK] getNet]]
            if {$flop_clock ne $clock} {
                set broken "$name is clocked from '$flop_clock', not $clock"
                break
            }
            incr flops
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            set broken "it passes through [plain_name $inst] ($master, pin $pin)"
            break
        }
        if {$net eq "NULL"} {
            set broken "the input of [plain_name $inst] is unconnected"
            break
        }
    }
    if {$broken ne ""} {
        verdict 0 "trace of chain $chain" "broken after $flops flops: $broken"
        continue
    }

    # against the chain file
    if {![dict exists $recorded $chain]} {
        verdict 0 "trace of chain $chain" "$flops flops, not in the chain file"
        continue
    }
    lassign [dict get $recorded $chain] length recorded_tail
    set ok [expr {$flops == $length && $tail eq $recorded_tail}]
    verdict $ok "trace of chain $chain" "$flops flops on $clock, $inversions inversions, tail $tail\
        (chain file: $length flops, tail $recorded_tail)"
    puts $expect "chain $chain clock $clock length $flops inverted [expr {$inversions % 2}]"
}
close $expect

# Every scan flop must sit on a chain, or it can be neither loaded nor observed.
set loose {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [plain_name $inst]]} {
        lappend loose [plain_name $inst]
    }
}
verdict [expr {[llength $loose] == 0}] coverage "[dict size $on_chain] scan flops on chains,\
    [llength $loose] on none[expr {[llength $loose] ? ", such as [lindex $loose 0]" : ""}]"
finish
