# Layout copy in which the XOR2 before one ungated flop's D input becomes an XNOR2

read_db $::env(SCAN_SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A clock net reached from the port through buffers and inverters alone
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# The first such flop by name, so that every run changes the same gate
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list [$inst getName] $inst] }
}
set changed ""
foreach entry [lsort -index 0 $flops] {
    set flop [lindex $entry 1]
    set data [[$flop findITerm D] getNet]
    set gate [driver_of $data]
    if {$gate eq "" || ![regexp {^XOR2x2_ASAP7_75t_(S?L|R)$} [[$gate getMaster] getName] -> vt]} continue
    if {![ungated [[$flop findITerm CLK] getNet]]} continue

    # off the chains, so that trace and shift stay as they were
    if {[llength [$data getBTerms]] != 0} continue
    if {[lsearch -exact [lmap iterm [$data getITerms] { [$iterm getMTerm] getName }] SI] >= 0} continue
    $gate swapMaster [$db findMaster XNOR2x2_ASAP7_75t_$vt]
    set changed "[$gate getName] before [$flop getName]"
    break
}
if {$changed eq ""} {
    error "no XOR2x2 drives the D input of an ungated flop"
}
puts "changed to XNOR2x2: $changed"

write_db $::env(SCAN_CHANGED_DB)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(SCAN_CHANGED_NETLIST)
