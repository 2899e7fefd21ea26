# Synthesis of a level (TOP, with RTL_DEFINES) for gatesyn; run from the repository root by tools/tools.mk.

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries, slow corner
# The first file sets the units (ps, fF), so the register file's view, in ns and pF, comes last.
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# cells
# Flops must have a scan twin, so the low-phase, reset and four-drive flops are barred, as are
# scan flops, which come in by swap after the floorplan. The smallest gates are barred for pin
# access, as in the platform. Clock gates come only from the RTL.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*
}

# units
# The units stay apart through synthesis and the netlist is written flat with their paths in
# every cell name, so the floorplan can put each unit's logic in its region. The synchronizers
# stay apart too, so that the scan stitching can find them by module.
set_keep_hierarchy tufa_ingress tufa_xbar tufa_bank tufa_merge tufa_slot_alloc tufa_waitq \
    tufa_sched tufa_gnt_out tufa_stats tufa_csr tufa_payload_pipe tufa_sync tufa_reset_sync

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set top $::env(TOP)
foreach define $::env(RTL_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $top -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# synchronizers, for the scan stitching
set listing [open $out_dir/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == true" *] {
    if {[get_property $cell ref_name] in {tufa_sync tufa_reset_sync}} {
        puts $listing [string map {/ .} [get_full_name $cell]]
    }
}
close $listing

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/$top.v
