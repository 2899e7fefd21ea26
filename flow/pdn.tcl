# Power grid of tufa_crt: rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/floorplan.odb
set_thread_count $::env(NUM_CORES)

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M9 straps are the block's supply pins, so the feed points of the drop analysis lie on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) \
    -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0
# The M9 straps follow the assumed bumps: a VSS and a VDD strap 8 um apart, centred under every
# bump column, so that each 16 um pad covers a strap of its own net. The offset is the first
# strap's centre.
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) \
    -spacing [expr {$::env(M9_STRAP_GAP) - $::env(M9_STRAP_WIDTH)}] -pitch $::env(BUMP_PITCH) \
    -offset [expr {$::env(BUMP_OFFSET) - $::env(M9_STRAP_GAP) / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing of V6 to V8, so the cuts are spread out.
# The stacks from M6 leave M7 pads as wide as the M9 strap, so the M9 straps keep to M7's
# 0.64 um width limit.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $::env(M6_M9_CUT_PITCH)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files
# Each macro's horizontal M4 supply bars are tied by M5 straps of its own to the M6 straps above.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/pdn.odb
