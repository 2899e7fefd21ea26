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
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $m6_offset

# M8 straps
# One strap sits in the middle of each gap between two M6 pairs, the nets alternating, so that no
# M8 landing pad of a stack from M6 comes near a strap of the other net.
set m6_pair_top [expr {$m6_offset + 1.5 * $m6_width + $m6_spacing}]
set m6_gap [expr {$m6_pitch - 2 * $m6_width - $m6_spacing}]
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) \
    -spacing [expr {$m6_pitch - $::env(M8_STRAP_WIDTH)}] -pitch [expr {2 * $m6_pitch}] \
    -offset [expr {$m6_pair_top + $m6_gap / 2.0}]

# M9 straps
# Four straps lie under every assumed bump column, VSS, VDD, VSS and VDD from west to east, and a
# pad joins those of its own net. The outer bump columns straddle the die edges, so the westmost
# strap of the first column and the eastmost of the last fall off the die and are left out.
set strap_width $::env(M9_STRAP_WIDTH)
set strap_gap $::env(M9_STRAP_GAP)
foreach {net place} {VSS -1.5 VDD -0.5 VSS 0.5 VDD 1.5} {
    set centre [expr {$::env(BUMP_OFFSET) + $place * $strap_gap}]
    if {$centre < $strap_width / 2.0} {
        set centre [expr {$centre + $::env(BUMP_PITCH)}]
    }
    add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $::env(BUMP_PITCH) \
        -offset $centre -nets $net
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacks from M6 to M9 leave M7 pads as wide as their via arrays, so the arrays keep to
# M6_M9_CUT_COLUMNS columns at the 0.114 um pitch that V8 needs (0.602 um, below M7's 0.64 um
# width limit). The wide V6 rule spaces its long cuts 0.32 um apart, so only two columns of them
# fit and the limit would hold V7 and V8 to two columns as well; square V6 cuts are used instead.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $::env(M6_M9_CUT_PITCH) \
    -max_columns $::env(M6_M9_CUT_COLUMNS) -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files
# Each macro's horizontal M4 supply bars are tied by M5 straps of its own to the M6 straps above.
# The halo on the pin side keeps the core M5 straps out of the 1.5 um strip between the pin wall
# and the rows, where they reach no rail and only take tracks from the router's way into the pins.
set pin_halo $::env(MACRO_PIN_HALO)
foreach {orientation halo} [list R0 [list $pin_halo 0 0 0] MY [list 0 0 $pin_halo 0]] {
    define_pdn_grid -name macros_$orientation -macro -cells fakeregfile_128x64 \
        -orient $orientation -voltage_domains CORE -halo $halo -grid_over_boundary
    add_pdn_stripe -grid macros_$orientation -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 \
        -offset 0.6
    add_pdn_connect -grid macros_$orientation -layers {M4 M5}
    add_pdn_connect -grid macros_$orientation -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/pdn.odb
