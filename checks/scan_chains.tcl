# Scan chains of a layout traced and held to the chains that the stitching recorded

set check_name "scan chain trace"
source [file join [file dirname [info script]] verdict.tcl]
require_inputs {SCAN_DB SCAN_CHAIN_FILE SCAN_EXPECT SCAN_CHAINS_CLK SCAN_CHAINS_HCLK} {SCAN_DB SCAN_CHAIN_FILE}
set chain_count [expr {$::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_HCLK)}]

# stitching record
# Each chain has a header line and then its flops from scan_in to scan_out, each with the
# inversion from its scan input to the next one.
set recorded {}
set recorded_flops {}
set disordered {}
set unparsed 0
set listing [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [read $listing] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^chain (\d+) clock (clk|hclk) length (\d+) tail (\S+) at \S+ \S+$} $line -> chain clock length tail]} {
        if {$chain >= $chain_count} {
            verdict 0 "chain file" "chain $chain is beyond the $chain_count chains of the settings"
        }
        if {[dict exists $recorded $chain]} {
            verdict 0 "chain file" "chain $chain is listed twice"
        }
        dict set recorded $chain [list $clock $length $tail]
        dict set recorded_flops $chain {}
    } elseif {[regexp {^chain (\d+) flop (\d+) inverted ([01]) (\S+)$} $line -> chain position inverted name]} {
        if {![dict exists $recorded $chain]} {
            if {$chain ni $disordered} {
                verdict 0 "chain file" "flop $position of chain $chain comes before the chain's first line"
                lappend disordered $chain
            }
            continue
        }
        if {$position != [llength [dict get $recorded_flops $chain]] + 1 && $chain ni $disordered} {
            verdict 0 "chain file" "flop $position of chain $chain is out of order"
            lappend disordered $chain
        }
        dict lappend recorded_flops $chain [list $name $inverted]
    } elseif {[incr unparsed] <= 5} {
        verdict 0 "chain file" "unparsed line '$line'"
    }
}
close $listing
if {$unparsed > 5} {
    verdict 0 "chain file" "$unparsed unparsed lines in all"
}

if {[dict size $recorded] != $chain_count} {
    verdict 0 "chain file" "[dict size $recorded] chains listed, $chain_count expected"
}
dict for {chain entry} $recorded {
    lassign $entry clock length tail
    set flops [dict get $recorded_flops $chain]
    if {[llength $flops] != $length || [lindex $flops end 0] ne $tail} {
        verdict 0 "chain file" "chain $chain lists [llength $flops] flops ending on '[lindex $flops end 0]',\
            its first line $length ending on $tail"
    }
}
if {$failures} finish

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
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set next [$driver findITerm A]
        } else {
            break
        }
        set net [$next getNet]
    }
    dict set clock_of_net $start $port
    return $port
}

proc describe {flop} {
    if {$flop eq ""} { return "nothing" }
    lassign $flop name inverted
    return "$name ([expr {$inverted ? "inverting" : "not inverting"}])"
}

# trace
# A buffer keeps the value, an inverter and the QN of every scan flop invert it. The chain is
# walked from scan_out back to scan_in, and the inverters met behind a flop's QN count towards
# that flop.
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $recorded $chain]} continue
    lassign [dict get $recorded $chain] clock length
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        verdict 0 "trace of chain $chain" "scan_out\[$chain\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set traced {}
    set inversions 0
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
            set flop_clock [clock_port [[$inst findITerm CLK] getNet]]
            if {$flop_clock ne $clock} {
                set broken "$name is clocked from '$flop_clock', not $clock"
                break
            }
            lappend traced [list $name [expr {($inversions + 1) % 2}]]
            set inversions 0
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(CK)?INV} $master]} {
            # Repair may put a clock inverter (CKINVDC) on a chain; it inverts as INV does.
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
        verdict 0 "trace of chain $chain" "broken after [llength $traced] flops: $broken"
        continue
    }
    if {$inversions % 2} {
        verdict 0 "trace of chain $chain" "the path from scan_in\[$chain\] to the first flop inverts"
        continue
    }

    # against the record, flop by flop
    set traced [lreverse $traced]
    set expected [dict get $recorded_flops $chain]
    set differences 0
    set first ""
    set positions [expr {max([llength $traced], [llength $expected])}]
    for {set index 0} {$index < $positions} {incr index} {
        if {[lindex $traced $index] eq [lindex $expected $index]} continue
        if {$first eq ""} {
            set first "flop [expr {$index + 1}]: traced [describe [lindex $traced $index]],\
                recorded [describe [lindex $expected $index]]"
        }
        incr differences
    }
    if {$differences} {
        verdict 0 "trace of chain $chain" "[llength $traced] flops traced, $length recorded, differs at\
            $differences of $positions positions, first at $first"
    } else {
        verdict 1 "trace of chain $chain" "$length flops on $clock as recorded, tail [lindex $traced end 0]"
    }
}

# Every scan flop must sit on a chain, or it can be neither loaded nor observed.
set loose {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [plain_name $inst]]} {
        lappend loose [plain_name $inst]
    }
}
verdict [expr {[llength $loose] == 0}] coverage "[dict size $on_chain] scan flops on chains,\
    [llength $loose] on none[expr {[llength $loose] ? ", such as [lindex $loose 0]" : ""}]"

# The shift expects the lengths and inversions of the record, not of the trace.
if {$failures == 0} {
    set expect [open $::env(SCAN_EXPECT) w]
    foreach chain [lsort -integer [dict keys $recorded]] {
        lassign [dict get $recorded $chain] clock length
        set inverted 0
        foreach flop [dict get $recorded_flops $chain] {
            set inverted [expr {$inverted ^ [lindex $flop 1]}]
        }
        puts $expect "chain $chain clock $clock length $length inverted $inverted"
    }
    close $expect
}
finish
