# Spare cells for metal-only changes: a group of gates and flops on a regular grid over the rows

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group contents
# Two rows of a group: the flops, then the gates and the ties that hold their inputs. A kind with
# two or more cells has one at each end of its row and a single cell stands in the middle, so
# that the cells beyond the outer groups reach each kind within the plan's 30 um. AOI22 with
# a flop's QN fed back is the hold mux of an added register, since the library has no MUX2.
# The read mux of a FIFO bit (seven OAI22 and a NOR2 and NAND2 tree) fits in two neighbouring
# groups, in x1 gates, since a tree spread over several groups missed the clock in weaker ones.
# Every input is tied, the flops' clocks too, so that an unused flop loads no clock leaf.
set spare_rows {
    {inv0 INVx2_ASAP7_75t_R dff0 DFFHQNx1_ASAP7_75t_R dff1 DFFHQNx1_ASAP7_75t_R
     dffr0 DFFASRHQNx1_ASAP7_75t_R xor2_0 XOR2xp5_ASAP7_75t_R
     dff2 DFFHQNx1_ASAP7_75t_R dff3 DFFHQNx1_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R}
    {buf0 BUFx2_ASAP7_75t_R aoi22_0 AOI22xp5_ASAP7_75t_R ao22_0 AO22x1_ASAP7_75t_R
     oai22_0 OAI22x1_ASAP7_75t_R nand2_0 NAND2x1_ASAP7_75t_R nor2_0 NOR2x1_ASAP7_75t_R
     oai22_1 OAI22x1_ASAP7_75t_R aoi22_1 AOI22xp5_ASAP7_75t_R aoi21_0 AOI21xp5_ASAP7_75t_R
     tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R oai21_0 OAI21xp5_ASAP7_75t_R
     aoi22_2 AOI22xp5_ASAP7_75t_R oai22_2 OAI22x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R
     nor2_2 NOR2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R oai22_3 OAI22x1_ASAP7_75t_R
     ao22_1 AO22x1_ASAP7_75t_R aoi22_3 AOI22xp5_ASAP7_75t_R buf1 BUFx4_ASAP7_75t_R}
}
set group_width 0
foreach row $spare_rows {
    set width 0
    foreach {name master} $row {
        incr width [[$db findMaster $master] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}

# obstacles
# Rows are cut around the macros already. Taps, the pin-wall blockages and the macros' halos
# stay clear, and so does the payload band, whose strips hold the two bus stages alone.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? round(2.0 * $dbu) : 0}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
# The write data of a macro pair runs along its pin wall between the two macros' pins, so the
# channel in front of a wall is the most crowded place for wires. Groups keep a clearance from
# the wall's strip, since their flops bring clock leaves with them.
set clearance [expr {round($::env(SPARE_WALL_CLEARANCE) * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
}
foreach region [$block getRegions] {
    if {![string match payload* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc row_at {y x_low x_high} {
    foreach row $::near_rows {
        lassign $row r_x_low r_y_low r_x_high orient
        if {$r_y_low == $y && $r_x_low <= $x_low && $r_x_high >= $x_high} { return $orient }
    }
    return ""
}
proc free_box {x_low y_low x_high y_high} {
    foreach obstacle $::near_obstacles {
        lassign $obstacle o_x_low o_y_low o_x_high o_y_high
        if {$x_low < $o_x_high && $x_high > $o_x_low && $y_low < $o_y_high && $y_high > $o_y_low} { return 0 }
    }
    return 1
}

# Rows and obstacles near a point, to keep the search short
proc gather_near {x y reach} {
    global obstacles group_width row_height spare_rows
    set x_low [expr {$x - $reach - 2 * $group_width}]
    set x_high [expr {$x + $reach + 3 * $group_width}]
    set y_low [expr {$y - $reach - 2 * $row_height}]
    set y_high [expr {$y + $reach + ([llength $spare_rows] + 2) * $row_height}]
    set ::near_obstacles {}
    foreach obstacle $obstacles {
        lassign $obstacle o_x_low o_y_low o_x_high o_y_high
        if {$o_x_low < $x_high && $o_x_high > $x_low && $o_y_low < $y_high && $o_y_high > $y_low} {
            lappend ::near_obstacles $obstacle
        }
    }
    set ::near_rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_low || [$box yMin] > $y_high} continue
        lappend ::near_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
    }
}

# A group stands on two rows at a grid point, or on the nearest free spot within half a
# pitch of it, searched outwards in steps of one row and ten sites.
proc group_spot {x y reach} {
    global site_width row_height group_width spare_rows
    set rows [llength $spare_rows]
    set core [[ord::get_db_block] getCoreArea]
    gather_near $x $y $reach
    for {set dy 0} {$dy <= $reach} {incr dy $row_height} {
        foreach sign {1 -1} {
            set y_low [expr {(($y - [$core yMin]) / $row_height) * $row_height + [$core yMin] + $sign * $dy}]
            for {set dx 0} {$dx <= $reach} {incr dx [expr {10 * $site_width}]} {
                foreach side {1 -1} {
                    set x_low [expr {(($x + $side * $dx - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
                    set x_high [expr {$x_low + $group_width}]
                    set ok 1
                    for {set r 0} {$r < $rows} {incr r} {
                        if {[row_at [expr {$y_low + $r * $row_height}] $x_low $x_high] eq ""} { set ok 0 }
                    }
                    if {$ok && [free_box $x_low $y_low $x_high [expr {$y_low + $rows * $row_height}]]} {
                        return [list $x_low $y_low]
                    }
                }
            }
        }
    }
    return ""
}

# placement and ties
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set core [$block getCoreArea]
set columns [expr {int([$core dx] / $pitch_x)}]
set grid_rows [expr {int([$core dy] / $pitch_y)}]
set margin_x [expr {([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set margin_y [expr {([$core dy] - ($grid_rows - 1) * $pitch_y) / 2}]
set groups 0
set skipped {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $margin_x + $column * $pitch_x - $group_width / 2}]
        set y [expr {[$core yMin] + $margin_y + $row * $pitch_y}]
        set spot [group_spot $x $y [expr {min($pitch_x, $pitch_y) / 2}]]
        set prefix [format "spare_r%02d_c%02d" $row $column]
        if {$spot eq ""} {
            lappend skipped $prefix
            continue
        }
        lassign $spot x_low y_low
        # Groups beside back-to-back macro columns search into the next channel, so each placed
        # group is an obstacle to the ones after it.
        lappend obstacles [list $x_low $y_low [expr {$x_low + $group_width}] \
            [expr {$y_low + [llength $spare_rows] * $row_height}]]
        set low [odb::dbNet_create $block ${prefix}_lo]
        set high [odb::dbNet_create $block ${prefix}_hi]
        set r 0
        foreach cells $spare_rows {
            set y_cell [expr {$y_low + $r * $row_height}]
            set orient [row_at $y_cell $x_low [expr {$x_low + $group_width}]]
            set x_cell $x_low
            foreach {name master_name} $cells {
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${prefix}_$name]
                $inst setOrient $orient
                $inst setLocation $x_cell $y_cell
                $inst setPlacementStatus FIRM
                incr x_cell [$master getWidth]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set iterm [$inst findITerm [$mterm getName]]
                    set pin [$mterm getName]
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        if {$name eq "tielo"} { $iterm connect $low }
                        if {$name eq "tiehi"} { $iterm connect $high }
                    } elseif {$pin in {SETN RESETN}} {
                        $iterm connect $high
                    } else {
                        $iterm connect $low
                    }
                }
                set_dont_touch [get_cells [$inst getName]]
            }
            incr r
        }
        incr groups
    }
}
global_connect
puts "spares: $groups groups on a $columns x $grid_rows grid, [llength $skipped] grid points without room"
set report [open $::env(OUT_DIR)/spares.txt w]
puts $report "groups $groups"
puts $report "grid $columns $grid_rows"
puts $report "skipped $skipped"
close $report
