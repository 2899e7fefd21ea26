# Floorplan and scan targets of the placed layout and the flow settings; exits 1 on any miss

set failures 0
set passes 0
set open_items 0

# open items
# CI gives the open-items file as CHECK_PENDING. An item listed there as floorplan_NAME that
# fails is reported as PENDING and lets the check pass, as the work may land with it, and one
# that passes fails the check, since its row must go. Without the file every miss fails.
set pending {}
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
    if {![file exists $::env(CHECK_PENDING)]} {
        puts "FAIL inputs: CHECK_PENDING names $::env(CHECK_PENDING), which does not exist"
        puts "floorplan check: 0 passed, 1 failed"
        exit 1
    }
    set file [open $::env(CHECK_PENDING)]
    foreach line [split [read $file] \n] {
        if {[regexp {^floorplan_(\w+)\s} $line -> item]} { lappend pending $item }
    }
    close $file
}
proc verdict {ok item text} {
    global failures passes pending open_items
    set listed [expr {$item in $pending}]
    if {$ok && $listed} {
        incr failures
        puts "FAIL pending_$item: listed open in $::env(CHECK_PENDING) but passes: $text"
    } elseif {$ok} {
        incr passes
        puts "PASS $item: $text"
    } elseif {$listed} {
        incr open_items
        puts "PENDING $item: $text"
    } else {
        incr failures
        puts "FAIL $item: $text"
    }
}
proc finish {} {
    global failures passes open_items
    puts "floorplan check: $passes passed, $open_items open, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# inputs
# CHECK_DEF is the placed DEF and CHECK_SETTINGS one or more settings files, later ones winning.
# A missing input is a failure, never a skip.
foreach name {CHECK_DEF CHECK_SETTINGS SYNCHRONIZERS PLATFORM_DIR} {
    if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
        verdict 0 inputs "$name is not set"
        finish
    }
    foreach path $::env($name) {
        if {![file exists $path]} {
            verdict 0 inputs "$name names $path, which does not exist"
            finish
        }
    }
}

# settings
set settings {}
foreach path $::env(CHECK_SETTINGS) {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
}
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        verdict 0 settings "$name is missing from $::env(CHECK_SETTINGS)"
        finish
    }
    dict get $settings $name
}

# layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc plain_name {object} { string map {\\ {}} [$object getName] }
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# utilization
# The die is sized at 62% from the synthesized netlist; placement adds taps and buffers on top.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
verdict [expr {[setting CORE_UTILIZATION] == 62}] utilization \
    "starting utilization [setting CORE_UTILIZATION]% (target 62%), placed [format %.1f $placed]%"
set record {}
set record_file [file join [file dirname $::env(CHECK_DEF)] floorplan.txt]
if {[file exists $record_file]} {
    set file [open $record_file]
    foreach line [split [read $file] \n] {
        if {[llength $line] >= 2} { dict set record [lindex $line 0] [lrange $line 1 end] }
    }
    close $file
}
foreach key {utilization_pct middle_band_um} {
    if {![dict exists $record $key]} {
        verdict 0 record "no $key in the floorplan record $record_file"
        finish
    }
}
set sized [dict get $record utilization_pct]
verdict [expr {$sized <= 65}] utilization "the netlist fills $sized% of the outline fixed at 62% (at most 65%)"
verdict [expr {abs($width - [setting DIE_WIDTH]) < 0.001 && abs($height - [setting DIE_HEIGHT]) < 0.001}] frozen_outline \
    [format "die %.3f x %.3f um, outline of RTL freeze %.3f x %.3f um" $width $height [setting DIE_WIDTH] [setting DIE_HEIGHT]]
set ratio [expr {$height / $width}]
verdict [expr {abs($ratio - 1.5) <= 0.02}] outline \
    [format "die %.2f x %.2f um, height over width %.3f (target 1.5)" $width $height $ratio]

# macros
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
verdict [expr {$halo_x > 0 && $halo_y > 0}] halo "macro halo [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bank_count 0
foreach inst $macros {
    if {[regexp {^g_bank\[(\d+)\]\.} [plain_name $inst] -> bank]} { set bank_count [expr {max($bank_count, $bank + 1)}] }
}
verdict [expr {$bank_count in {4 8} && [llength $macros] == 4 * $bank_count + 8}] macros \
    "[llength $macros] register-file macros for $bank_count banks and the waiting table"
set per_quadrant [expr {max($bank_count / 4, 1)}]

set bad_orient {}
set off_track {}
set wrong_place {}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
    # M4 pins sit on the M4 grid when the macro's origin is a multiple of its pitch.
    if {[$box yMin] % round(0.048 * $dbu) != 0} { lappend off_track $name }
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.g_way\[(\d+)\]\.u_ram\.u_macro$} $name -> bank way]} {
        set want [expr {$way < 2 ? "MY" : "R0"}]
        set quadrant [lindex {NW SW NE SE} [expr {$bank / $per_quadrant}]]
        set east [expr {$x_mid > [$die dx] / 2}]
        set north [expr {$y_mid > [$die dy] / 2}]
        if {$east != [string match *E $quadrant] || $north != [string match N* $quadrant]} {
            lappend wrong_place "$name in the wrong quadrant"
        }
    } elseif {[regexp {^u_waitq\.g_ram\[(\d+)\]\.u_ram\.u_macro$} $name -> index]} {
        set want [expr {$index % 2 ? "R0" : "MY"}]
        if {($x_mid > [$die dx] / 2) != ($index >= 4)} { lappend wrong_place "$name on the wrong half" }
    } else {
        set want ?
        lappend wrong_place "$name is not a planned macro"
    }
    if {$orient ne $want} { lappend bad_orient "$name $orient (want $want)" }
}
verdict [expr {![llength $bad_orient]}] orientation \
    [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "pins of every macro face its channel"}]
verdict [expr {![llength $off_track]}] on_track \
    [expr {[llength $off_track] ? "off the M4 grid: [join $off_track {, }]" : "every macro on the M4 grid"}]
verdict [expr {![llength $wrong_place]}] macro_places \
    [expr {[llength $wrong_place] ? [join $wrong_place ", "] : "banks and waiting table where the plan puts them"}]

# keep-outs
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
                && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend intruders "[plain_name $inst] at [plain_name $macro]"
        }
    }
}
verdict [expr {![llength $intruders]}] keep_out \
    [expr {[llength $intruders] ? "[llength $intruders] cells in macro halos, such as [lindex $intruders 0]" : "no cell in a macro halo"}]

# region density
set limit [setting REGION_DENSITY_LIMIT]
set dense {}
set densities {}
# Cell area and free area in a box; macros and their halos are not free.
proc box_usage {box} {
    global block halo_x halo_y
    lassign $box x_low y_low x_high y_high
    set area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
    set used 0.0
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? 1 : 0}]
        set overlap_x [expr {min([$cell xMax] + $grow * $halo_x, $x_high) - max([$cell xMin] - $grow * $halo_x, $x_low)}]
        set overlap_y [expr {min([$cell yMax] + $grow * $halo_y, $y_high) - max([$cell yMin] - $grow * $halo_y, $y_low)}]
        if {$overlap_x <= 0 || $overlap_y <= 0} continue
        if {$grow} {
            set area [expr {$area - double($overlap_x) * $overlap_y}]
        } else {
            set used [expr {$used + double($overlap_x) * $overlap_y}]
        }
    }
    list $used $area
}
foreach region [$block getRegions] {
    set used 0.0
    set area 0.0
    foreach box [$region getBoundaries] {
        lassign [box_usage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] box_used box_free
        set used [expr {$used + $box_used}]
        set area [expr {$area + $box_free}]
    }
    set density [expr {$area > 0 ? 100 * $used / $area : 100.0}]
    lappend densities [format "%s %.1f%%" [$region getName] $density]
    if {$density > $limit} { lappend dense [$region getName] }
}
# The halves of the middle band hold the units that have no region of their own.
lassign [dict get $record middle_band_um] band_low band_high
set half [expr {[$die dx] / 2}]
foreach {name x_low x_high} [list middle_west 0 $half middle_east $half [$die dx]] {
    set box [list $x_low [expr {round($band_low * $dbu)}] $x_high [expr {round($band_high * $dbu)}]]
    lassign [box_usage $box] used area
    set density [expr {$area > 0 ? 100 * $used / $area : 100.0}]
    lappend densities [format "%s %.1f%%" $name $density]
    if {$density > $limit} { lappend dense $name }
}
verdict [expr {[llength $densities] && ![llength $dense]}] region_density \
    "limit $limit%: [join $densities {, }]"

# pin sides
proc side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return W }
    if {[$box xMax] >= [$die xMax]} { return E }
    if {[$box yMax] >= [$die yMax]} { return N }
    if {[$box yMin] <= [$die yMin]} { return S }
    return inside
}
set sides {
    {req_* W} {ret_* W} {clk W} {rst_n W}
    {gnt_* E} {ahb_* E} {hclk E} {hresetn E}
    {pld_in* N} {pld_out* S} {scan_* S} {test_mode S}
}
set misplaced {}
set band_low [expr {([$die dx] - [setting PAYLOAD_PIN_SPREAD] * $dbu) / 2}]
set band_high [expr {([$die dx] + [setting PAYLOAD_PIN_SPREAD] * $dbu) / 2}]
set payload_west [expr {([$die dx] - [setting PAYLOAD_BAND] * $dbu) / 2}]
lassign [lmap value [dict get $record middle_band_um] { expr {round($value * $dbu)} }] middle_low middle_high
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach entry $sides {
        if {[string match [lindex $entry 0] $name]} { set want [lindex $entry 1]; break }
    }
    set have [side $bterm]
    set box [$bterm getBBox]
    set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$want eq ""} {
        lappend misplaced "$name has no planned edge"
    } elseif {$have ne $want} {
        lappend misplaced "$name on $have (want $want)"
    } elseif {[string match pld_* $name] && ($x_mid < $band_low || $x_mid > $band_high)} {
        lappend misplaced "$name outside the payload pin band"
    } elseif {([string match scan_* $name] || $name eq "test_mode") && $x_mid > $payload_west} {
        lappend misplaced "$name east of the payload band's west edge"
    } elseif {$want in {W E} && ($y_mid < $middle_low || $y_mid > $middle_high)} {
        lappend misplaced "$name outside the middle band"
    }
}
verdict [expr {![llength $misplaced]}] pin_sides \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [lrange $misplaced 0 2]" : "every port on its planned edge"}]

# routing layers
proc level {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
set top [setting MAX_ROUTING_LAYER]
verdict [expr {[level [setting MIN_ROUTING_LAYER]] >= 1 && [level $top] <= [level M7]
    && [level [setting MIN_CLK_ROUTING_LAYER]] <= [level $top]}] signal_layers \
    "signal [setting MIN_ROUTING_LAYER] to $top, clock [setting MIN_CLK_ROUTING_LAYER] to $top (M1 to M7 allowed)"
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[level [[$box getTechLayer] getName]] > [level M7]} { lappend signal_pins [$bterm getName] }
        }
    }
}
set mesh {}
set special_signals {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply && [llength [$net getSWires]]} { lappend special_signals [$net getName] }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
                dict set mesh [[$wire getTechLayer] getName] [$net getSigType] 1
            }
        }
    }
}
set mesh_found [lmap layer {M8 M9} {
    expr {[dict exists $mesh $layer] ? "$layer [lsort [dict keys [dict get $mesh $layer]]]" : "$layer none"}
}]
verdict [expr {![llength $signal_pins] && ![llength $special_signals]
    && $mesh_found eq {{M8 GROUND POWER} {M9 GROUND POWER}}}] supply_layers \
    [expr {[llength $signal_pins] || [llength $special_signals]
        ? "signals on supply layers: [lrange [concat $signal_pins $special_signals] 0 4]"
        : "M8 and M9 carry the supply mesh only ([join $mesh_found {, }])"}]

# scan chains
set first_stages {}
set file [open $::env(SYNCHRONIZERS)]
set synchronizers [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
# The first stage is meta_q where the synchronizer has one, else bit 0 of sync_q.
foreach path $synchronizers {
    set meta {}
    set sync {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[string first "$path.meta_q" $name] == 0} { lappend meta $name }
        if {[string first "$path.sync_q\[0\]" $name] == 0} { lappend sync $name }
    }
    foreach name [expr {[llength $meta] ? $meta : $sync}] {
        dict set first_stages $name $path
    }
}
set covered [llength [lsort -unique [dict values $first_stages]]]
verdict [expr {$covered == [llength $synchronizers] && $covered > 0}] synchronizers \
    "[dict size $first_stages] first-stage flops found in $covered of [llength $synchronizers] synchronizers"

# Buffers and inverters of repair and port buffering are looked through.
proc transparent {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc driven_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[transparent $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [concat $found [driven_pins [$out getNet]]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    return $found
}
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set next [$driver findITerm $pin]
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set reach [expr {[setting SCAN_TAIL_REACH] * $dbu}]
set clk_chains [setting SCAN_CHAINS_CLK]
set hclk_chains [setting SCAN_CHAINS_HCLK]
verdict [expr {$clk_chains == 15 && $hclk_chains == 1}] chain_count "$clk_chains chains on clk, $hclk_chains on hclk (15 and 1 planned)"
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? "clk" : "hclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
        set pins [driven_pins $net]
        set scan_pins [lmap pin $pins {
            expr {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}
        }]
        set outputs [lmap pin $pins { expr {[string match *dbBTerm* $pin] ? [$pin getName] : [continue]} }]
        if {"scan_out\[$chain\]" in $outputs} break
        if {[llength $scan_pins] != 1} {
            set other [lsearch -inline -glob $outputs scan_out*]
            lappend chain_faults [expr {$other ne "" ? "chain $chain ends on $other"
                : "chain $chain forks or stops after $length flops ([llength $scan_pins] scan inputs)"}]
            break
        }
        set inst [[lindex $scan_pins 0] getInst]
        set name [$inst getName]
        if {[dict get $flops $name]} {
            lappend chain_faults "chain $chain loops at [plain_name $inst]"
            break
        }
        dict set flops $name 1
        set source [clock_source $inst]
        if {$source ne $clock} {
            lappend chain_faults "chain $chain holds [plain_name $inst] on '$source'"
        }
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            lappend chain_faults "[plain_name $inst] has no scan enable"
        }
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [plain_name $inst]"
            break
        }
    }
    lappend lengths $length
    if {$last eq ""} continue
    if {[dict exists $first_stages [plain_name $last]]} {
        lappend chain_faults "chain $chain ends on the synchronizer first stage [plain_name $last]"
    }
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set cell [$last getBBox]
    set distance [expr {abs(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2)
        + abs(([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
    if {$distance > $reach} {
        lappend chain_faults [format "chain %d ends %.1f um from scan_out\[%d\]" $chain [um $distance] $chain]
    }
}
set unchained [llength [lmap {name seen} $flops { expr {$seen ? [continue] : $name} }]]
if {$unchained} { lappend chain_faults "$unchained scan flops on no chain" }
verdict [expr {![llength $chain_faults]}] scan_chains \
    [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [join [lrange $chain_faults 0 4] {; }]"
        : "16 chains of [join $lengths /] flops, each ending within [setting SCAN_TAIL_REACH] um of its scan_out"}]

set enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach pin [driven_pins $enable] {
    if {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SE"
            && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
        incr enabled
    }
}
verdict [expr {$enabled >= [dict size $flops]}] scan_enable "scan_en reaches $enabled of [dict size $flops] scan flops"

finish
