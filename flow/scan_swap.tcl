# Scan swap: every flop becomes its scan twin, with its scan enable on scan_en

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/pdn.odb
set_thread_count $::env(NUM_CORES)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: the port scan_en drives no net"
}

# swap
# The twin has two more pins, so each flop is made again under its own name and keeps its
# nets and its placement group.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops $inst SDFHx${drive}_ASAP7_75t_$vt
    }
}
foreach {inst twin} $flops {
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
}
global_connect

# every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] \
            && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "scan swap: [llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}
puts "scan swap: [expr {[llength $flops] / 2}] flops swapped"

write_db $::env(OUT_DIR)/scan.odb
