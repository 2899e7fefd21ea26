# Netlist of a stage in which the tail flop of chain 3 takes the scan input of the flop before it

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc flop_behind {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "net [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    error "the trace from the scan output ends on an open input"
}

set tail [flop_behind [[$block findBTerm "scan_out\[3\]"] getNet]]
set before [flop_behind [[$tail findITerm SI] getNet]]
set scan_input [$tail findITerm SI]
$scan_input disconnect
$scan_input connect [[$before findITerm SI] getNet]
puts "[$tail getName] now bypasses [$before getName]"

write_verilog -remove_cells {TAPCELL* FILLER*} $::env(SCAN_SHORT_NETLIST)
