# Slow and fast corners of the cells and the register file, for the stages from the clock tree on

proc read_corner_libraries {corner process} {
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty -corner $corner \
                $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    # The register file has a typical view only, which serves every corner under the SDC's derates.
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
}

# A session for one corner's views sets VIEW_CORNER and loads that corner alone.
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER) [dict get $corners $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
    read_corner_libraries $corner $process
}
