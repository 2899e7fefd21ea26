# Floorplan of tufa_crt: die, macros, pins, regions

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)
set_thread_count $::env(NUM_CORES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# area from the netlist
# Flops are counted at the size of their scan twin, because the scan swap follows.
set cell_area 0.0
set macro_area 0.0
set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(g_bank\[\d+\]\.u_bank|u_\w+)\.} [plain_name $inst] -> unit]} {
        dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
    }
}

# die
# The outline was fixed at RTL freeze, where 62% of the netlist's cells and macros at 3:2 gave
# it. The width is a multiple of two sites and the height of eight rows (2.16 um), which is also
# a multiple of the M4 pitch, so that macros set against the edges stay on track.
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
if {abs($width / 0.108 - round($width / 0.108)) > 1e-6 || abs($height / 2.16 - round($height / 2.16)) > 1e-6} {
    error "floorplan: the outline $width x $height um is off the site and row grid"
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

# payload strips
# Each strip holds one stage, its inverters and its port buffers over the payload region's width,
# at the payload density; its height is a whole number of 8-row steps.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffers [expr {560 * [um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
set stage_area [expr {([dict get $unit_area u_payload] / 2.0 + $port_buffers) / $::env(PAYLOAD_DENSITY)}]
set strip [snap [expr {$stage_area / $::env(PAYLOAD_REGION)}] 2.16]
set region_low [expr {($width - $::env(PAYLOAD_REGION)) / 2.0}]
set region_high [expr {($width + $::env(PAYLOAD_REGION)) / 2.0}]

# macro geometry
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set bank_height [expr {2 * $macro_height}]
set middle_low [expr {$strip + $bank_height}]
set middle_high [expr {$height - $strip - $bank_height}]
if {$middle_high - $middle_low < $macro_height + 10} {
    error "floorplan: the middle band is [expr {$middle_high - $middle_low}] um high, too little for the waiting table"
}

# banks
# Every macro is placed exactly, with its pin edge at a set distance from the M5 tracks (pitch
# 0.048 from 0.012). An M5 via onto a 24 nm edge pin that falls on the wrong side of a track
# lands too near the macro's own M4 supply bars, which start 0.048 inside the edge, and the
# router could not close on such walls. Flipped macros start on the track pitch and the others
# 0.012 past it, rounded away from their neighbours.
proc macro_x {x orientation} {
    set pitch $::env(MACRO_X_PITCH)
    if {$orientation eq "MY"} {
        return [snap $x $pitch]
    }
    expr {[snap_down [expr {$x - $::env(MACRO_X_OFFSET)}] $pitch] + $::env(MACRO_X_OFFSET)}
}

# Banks fill the four corners between the payload strips, west to east within each quadrant,
# in the order north-west, south-west, north-east, south-east. Left macros are flipped (MY, pins
# east) and right ones are not (R0, pins west), so every pin faces the bank's own channel.
set bank_macros {}
set waitq_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.g_way\[(\d+)\]\.u_ram\.u_macro$} $name -> bank way]} {
        dict set bank_macros $bank $way $inst
    } elseif {[regexp {^u_waitq\.g_ram\[(\d+)\]\.u_ram\.u_macro$} $name -> index]} {
        dict set waitq_macros $index $inst
    } else {
        error "floorplan: macro $name has no place in the floorplan"
    }
}
set bank_count [dict size $bank_macros]
if {$bank_count ni {4 8} || [dict size $waitq_macros] != 8} {
    error "floorplan: expected 4 or 8 banks and 8 waiting-table macros, found $bank_count and [dict size $waitq_macros]"
}
set per_quadrant [expr {$bank_count / 4}]
set bank_width [expr {$width / 2.0 / $per_quadrant}]
set bank_boxes {}
set bank_mouths {}
set bank_columns {}
dict for {bank ways} $bank_macros {
    set quadrant [expr {$bank / $per_quadrant}]
    set column [expr {$bank % $per_quadrant}]
    set left [expr {($quadrant >= 2 ? $width / 2.0 : 0) + $column * $bank_width}]
    set right [expr {$left + $bank_width}]
    set north [expr {$quadrant % 2 == 0}]
    set bottom [expr {$north ? $height - $strip - $bank_height : $strip}]
    dict for {way inst} $ways {
        set x [expr {$way < 2 ? $left : $right - $macro_width}]
        set y [expr {$way % 2 == 0 ? $bottom + $macro_height : $bottom}]
        place_macro -macro_name [$inst getName] -location [list [macro_x $x [expr {$way < 2 ? "MY" : "R0"}]] $y] \
            -orientation [expr {$way < 2 ? "MY" : "R0"}] -exact
    }

    # The region is sized for the bank's logic at the bank density across the channel. It starts
    # at the channel's mouth on the middle band and runs up the channel, and on into the band as
    # far as the logic needs; a region closes its rows to other cells, so it holds no spare room.
    set channel_low [expr {$left + $macro_width + $::env(MACRO_ROWS_HALO_X)}]
    set channel_high [expr {$right - $macro_width - $::env(MACRO_ROWS_HALO_X)}]
    set channel_width [expr {$channel_high - $channel_low - 2 * $::env(MACRO_PIN_WALL)}]
    set needed [expr {[dict get $unit_area "g_bank\[$bank\].u_bank"] / $::env(BANK_DENSITY)}]
    set length [snap [expr {$needed / $channel_width}] $::env(BANK_REGION_STEP)]
    set mouth [expr {max($length - $bank_height, 0)}]
    if {$north} {
        set box [list $channel_low [expr {$bottom - $mouth}] $channel_high [expr {$bottom - $mouth + $length}]]
    } else {
        set box [list $channel_low [expr {$bottom + $bank_height + $mouth - $length}] $channel_high \
            [expr {$bottom + $bank_height + $mouth}]]
    }
    dict set bank_boxes $bank [list $box]
    dict set bank_mouths $bank $mouth
    dict set bank_columns $bank [list $left $right]
}

# waiting table
# Macros 0 to 3 lie west of the centre line and 4 to 7 east of it, each half a row of two facing
# pairs across the middle of the band, with the two central macros back to back under the
# payload band. The bank mouths must stop short of the row.
set row_y [snap_down [expr {($middle_low + $middle_high - $macro_height) / 2.0}] 0.048]
set row_top [expr {$row_y + $macro_height}]
set mouth_room [expr {$row_y - $middle_low - $::env(MACRO_ROWS_HALO_Y)}]
if {[tcl::mathfunc::max {*}[dict values $bank_mouths]] > $mouth_room} {
    error "floorplan: the bank mouths need [tcl::mathfunc::max {*}[dict values $bank_mouths]] um of the\
        middle band and reach the waiting table, which leaves them $mouth_room um"
}
set pair_width [expr {2 * $macro_width + $::env(WAITQ_CHANNEL)}]
set columns {}
foreach start [list [expr {$width / 2.0 - 2 * $pair_width}] [expr {$width / 2.0}]] {
    foreach pair {0 1} {
        set x [expr {$start + $pair * $pair_width}]
        lappend columns $x [expr {$x + $pair_width - $macro_width}]
    }
}
dict for {index inst} $waitq_macros {
    place_macro -macro_name [$inst getName] -location [list [macro_x [lindex $columns $index] [expr {$index % 2 ? "R0" : "MY"}]] $row_y] \
        -orientation [expr {$index % 2 ? "R0" : "MY"}] -exact
}

# write-mask ties
# The bank macros always write whole words, so their masks are tied high. With MASK_TIES, one tie
# cell a macro holds all of its mask pins, on a net kept from the repair, which would put a tie
# cell beside every pin (2,048 at eight banks).
if {$::env(MASK_TIES)} {
    set tie_master [$db findMaster TIEHIx1_ASAP7_75t_R]
    dict for {bank ways} $bank_macros {
        dict for {way inst} $ways {
            set base [string range [$inst getName] 0 end-[string length u_macro]]
            set tie [odb::dbInst_create $block $tie_master ${base}wmask_tie]
            set net [odb::dbNet_create $block ${base}wmask]
            [$tie findITerm H] connect $net
            foreach iterm [$inst getITerms] {
                if {[string match wmask_in* [[$iterm getMTerm] getName]]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            $net setDoNotTouch 1
        }
    }
}

# rows and taps
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# room for hold buffers
# A soft blockage along every macro's pin wall keeps logic out during global placement, so that
# hold padding can be put next to the pins later.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set wall [expr {round(($::env(MACRO_ROWS_HALO_X) + $::env(MACRO_PIN_WALL)) * $dbu)}]
    set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x_low [expr {[$box xMax] + $halo}]
        set x_high [expr {[$box xMax] + $wall}]
    } else {
        set x_low [expr {[$box xMin] - $wall}]
        set x_high [expr {[$box xMin] - $halo}]
    }
    set blockage [odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]]
    $blockage setSoft
}

# pins
proc port_names {patterns} {
    lmap port [get_ports -quiet $patterns] { get_full_name $port }
}
proc edge_span {edge low high} {
    format "%s:%.3f-%.3f" $edge $low $high
}

# Side pins use the middle band: requests and grants above the centre, returns and the AHB-Lite
# slave below it, and the clocks and resets at the centre.
set pin_low [expr {$middle_low + 2}]
set pin_high [expr {$middle_high - 2}]
set clock_low [expr {($middle_low + $middle_high) / 2.0 - 3}]
set clock_high [expr {$clock_low + 6}]
set upper_low [expr {$clock_high + 1}]
set lower_high [expr {$clock_low - 1}]

set_io_pin_constraint -pin_names [port_names {req_valid req_ready req_data[*]}] \
    -region [edge_span left $upper_low $pin_high]
set_io_pin_constraint -pin_names [port_names {ret_valid ret_ready ret_data[*]}] \
    -region [edge_span left $pin_low $lower_high]
set_io_pin_constraint -pin_names {clk rst_n} -region [edge_span left $clock_low $clock_high]

set_io_pin_constraint -pin_names [port_names {gnt_valid gnt_ready gnt_data[*]}] \
    -region [edge_span right $upper_low $pin_high]
set_io_pin_constraint -pin_names [port_names {ahb_*}] -region [edge_span right $pin_low $lower_high]
set_io_pin_constraint -pin_names {hclk hresetn} -region [edge_span right $clock_low $clock_high]

set spread_low [expr {$width / 2.0 - $::env(PAYLOAD_PIN_SPREAD) / 2.0}]
set spread_high [expr {$width / 2.0 + $::env(PAYLOAD_PIN_SPREAD) / 2.0}]
set_io_pin_constraint -pin_names [port_names {pld_in[*]}] -region [edge_span top $spread_low $spread_high]
set_io_pin_constraint -pin_names [port_names {pld_in[*]}] -group -order
set_io_pin_constraint -pin_names [port_names {pld_out[*]}] -region [edge_span bottom $spread_low $spread_high]
set_io_pin_constraint -pin_names [port_names {pld_out[*]}] -group -order
# The scan pins and test mode stand west of the payload region, so that the chain tails can be
# placed by them.
set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in[*] scan_out[*]}] \
    -region [edge_span bottom [expr {max($region_low - 30, 1)}] [expr {$region_low - 2}]]

# Pins stay off the layers of the power grid's straps (M5 and M6), which reach the die's edges
# and would short or crowd pins placed among them.
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# regions
# Each bank's logic stays in its channel and the channel's mouth on the middle band. The payload
# stages stay in their strips under the bus pins, stage 2 with the inverters on either side of it.
proc fence {name boxes insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![llength $insts]} {
        error "floorplan: region $name has no cell"
    }
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x_low y_low x_high y_high
        odb::dbBox_create $region $x_low $y_low $x_high $y_high
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}
proc unit_cells {prefix} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string first $prefix [plain_name $inst]] == 0 && ![[$inst getMaster] isBlock] ? $inst : [continue]}
    }
}

dict for {bank boxes} $bank_boxes {
    fence bank_$bank $boxes [unit_cells "g_bank\[$bank\].u_bank."]
}

set payload_in {}
set payload_out {}
foreach inst [unit_cells u_payload.] {
    set near_output [string match u_payload.stage2_q* [plain_name $inst]]
    if {![string match u_payload.stage?_q* [plain_name $inst]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            foreach other [$net getITerms] {
                if {[string match u_payload.stage2_q* [plain_name [$other getInst]]]} { set near_output 1 }
            }
        }
    }
    if {$near_output} {
        lappend payload_out $inst
    } else {
        lappend payload_in $inst
    }
}
# A scheduler fence, SCHEDULER_FENCE (x_low y_low x_high y_high in um), is a trial setting; without
# it the scheduler is placed freely.
if {[info exists ::env(SCHEDULER_FENCE)] && [llength $::env(SCHEDULER_FENCE)] == 4} {
    fence scheduler [list $::env(SCHEDULER_FENCE)] [unit_cells u_sched.]
}

fence payload_in [list [list $region_low [expr {$height - $strip}] $region_high $height]] $payload_in
fence payload_out [list [list $region_low 0 $region_high $strip]] $payload_out

# record
set report [open $::env(OUT_DIR)/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f %.3f" $width $height]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $report [format "payload_strip_um %.3f" $strip]
puts $report [format "middle_band_um %.3f %.3f" $middle_low $middle_high]
puts $report [format "waitq_row_um %.3f %.3f" $row_y $row_top]
dict for {bank mouth} $bank_mouths {
    puts $report [format "bank_%d_area_um2 %.1f mouth_um %.3f" $bank [dict get $unit_area "g_bank\[$bank\].u_bank"] $mouth]
}
close $report

write_db $::env(OUT_DIR)/floorplan.odb
