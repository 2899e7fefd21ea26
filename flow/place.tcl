# Placement of tufa_crt, with the scan chains stitched after the first global placement

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/scan.odb
read_sdc $::env(SDC_FUNC)
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}

# spares
source $::env(FLOW_DIR)/spares.tcl

# The middle band is the fullest part of the core, so its units keep a site of room beside
# each cell while they are placed.
foreach unit $::env(PLACE_PADDED_UNITS) {
    set_placement_padding -instances [get_cells $unit.*] -right $::env(PLACE_PADDING)
}

# first global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW)

# scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# ports and electrical repair
buffer_ports

# The payload port buffers join the stage regions, or they would be pushed out of the strips.
set block [ord::get_db_block]
foreach {pattern name} {pld_in* payload_in pld_out* payload_out} {
    set group [$block findGroup $name]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                $group addInst [$iterm getInst]
            }
        }
    }
}

# Case analysis holds scan_en and test_mode in the functional mode, and the timer then neither
# sees the slew of their trees nor lets repair build them. A root buffer is put in by hand, and
# the repair builds the tree behind it with the case lifted. Release 1.2.1's sources have no
# test_mode.
set static_ports {}
foreach port {scan_en test_mode} {
    if {[$block findBTerm $port] eq "NULL"} continue
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_root -net_name ${port}_tree
    lappend static_ports $port
}

estimate_parasitics -placement
unset_case_analysis [get_ports $static_ports]
repair_design
set_case_analysis 0 [get_ports $static_ports]

# legal placement
detailed_placement

# Failing endpoints by the units at either end of their worst path, for the RTL's authors.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(g_bank\[\d+\]\.u_bank|u_\w+)\.} $name -> unit]} { return $unit }
    return ports
}
proc report_failing_units {file} {
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0] {
        set key "[unit_of [get_property $path_end startpoint]] [unit_of [get_property $path_end endpoint]]"
        set slack [get_property $path_end slack]
        lassign [expr {[dict exists $failing $key] ? [dict get $failing $key] : {0 0.0}}] count worst
        dict set failing $key [list [incr count] [expr {min($worst, $slack)}]]
    }
    set table [open $file w]
    puts $table [format "%-22s %-22s %9s %10s" from to endpoints worst_ps]
    foreach {key value} [lsort -stride 2 -index {1 1} -real $failing] {
        puts $table [format "%-22s %-22s %9d %10.1f" {*}$key {*}$value]
    }
    close $table
}

# setup repair
set reports $::env(OUT_DIR)/place
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/before_repair.txt
report_tns -digits 3 >> $reports/before_repair.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3 >> $reports/before_repair.txt
report_failing_units $reports/failing_before_repair.txt
repair_timing -setup
detailed_placement
optimize_mirroring
foreach unit $::env(PLACE_PADDED_UNITS) {
    set_placement_padding -instances [get_cells $unit.*] -right 0
}
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold.txt
report_worst_slack -max -digits 3 > $reports/summary.txt
report_tns -digits 3 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_failing_units $reports/failing.txt

write_db $::env(OUT_DIR)/place.odb
