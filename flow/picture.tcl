# Picture of a layout's cells by unit and its macros, drawn from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $::env(OUT_DIR)/$stage.def

# Qt smooths every cell edge, and a PNG of the whole die then holds some 40,000 colours and
# 500 kB. The picture is saved as PPM instead, and each range of 64 levels a channel is written to
# the PNG as the most common colour in it.
proc write_palette_png {ppm png} {
    set file [open $ppm rb]
    set data [read $file]
    close $file
    if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
        error "picture: $ppm is not an 8-bit PPM"
    }
    set pixels [string range $data [string length $header] end]
    set size [expr {$width * $height * 3}]

    set counts {}
    for {set offset 0} {$offset < $size} {incr offset 3} {
        dict incr counts [string range $pixels $offset [expr {$offset + 2}]]
    }
    set bin_of {}
    set best {}
    dict for {colour count} $counts {
        binary scan $colour cu3 rgb
        set bin [lmap value $rgb { expr {$value >> 6} }]
        dict set bin_of $colour $bin
        if {![dict exists $best $bin] || $count > [lindex [dict get $best $bin] 1]} {
            dict set best $bin [list $colour $count]
        }
    }
    set palette ""
    set entry_of {}
    set entry 0
    dict for {bin item} $best {
        append palette [lindex $item 0]
        dict set entry_of $bin $entry
        incr entry
    }

    set rows ""
    for {set offset 0} {$offset < $size} {incr offset 3} {
        if {$offset % ($width * 3) == 0} { append rows \x00 }
        set colour [string range $pixels $offset [expr {$offset + 2}]]
        append rows [binary format c [dict get $entry_of [dict get $bin_of $colour]]]
    }

    set file [open $png wb]
    puts -nonewline $file \x89PNG\r\n\x1a\n
    foreach {type body} [list IHDR [binary format IIccccc $width $height 8 3 0 0 0] PLTE $palette \
            IDAT [zlib compress $rows 9] IEND ""] {
        puts -nonewline $file [binary format I [string length $body]]$type$body
        puts -nonewline $file [binary format I [zlib crc32 $type$body]]
    }
    close $file
}

proc draw_picture {stage} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions" visible false
    gui::set_display_controls "Misc/Detailed view" visible true

    # units, each with its highlight group and legend colour
    # The groups have openroad's fixed colours, so the legend repeats them by hand. Cells in no
    # group are drawn grey by the detailed view.
    set units {
        banks                     2 #28fed7 {g_bank*}
        "waiting table"           1 #fefe00 {u_waitq*}
        scheduler                 0 #30fe00 {u_sched*}
        "ingress, crossbar"       3 #fe30cf {u_ingress* u_xbar*}
        payload                   4 #fe4a10 {u_payload*}
        "CSR, statistics"         7 #6060ff {u_csr* u_stats*}
        "other cells"             - #a0a0a0 {}
        "register files (hatched)" - #c0c0c0 {}
    }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    lassign [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
        [expr {[$die yMax] / $dbu}]] left bottom right top

    # legend below the die, with text about 2.1 um a character
    set x [expr {$left + 2}]
    set y [expr {$bottom - 5}]
    foreach {name group colour patterns} $units {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $group
        }
        if {$x + 2.1 * [string length $name] > $right} {
            set x [expr {$left + 2}]
            set y [expr {$y - 5}]
        }
        gui::add_label $x $y $name "bottom left" $colour 10
        set x [expr {$x + 2.1 * [string length $name] + 5}]
    }

    set ppm $::env(OUT_DIR)/$stage.ppm
    save_image -width 480 -area [list $left [expr {$y - 2}] $right $top] $ppm
    write_palette_png $ppm $::env(OUT_DIR)/$stage.png
    file delete $ppm
}

# Highlights work only in the GUI, which runs offscreen here and closes after the drawing.
gui::show "draw_picture $stage" false
