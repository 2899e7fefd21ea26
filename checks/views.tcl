# Hand-off views read back as the chip's integrator reads them: LEF, Liberty and SDC

set check_name "views check"
source [file join [file dirname [info script]] verdict.tcl]
require_inputs {VIEWS_DIR VIEWS_LEF SIGNOFF_CONFIG CHECK_REPORT PLATFORM_DIR TOP} {VIEWS_DIR VIEWS_LEF SIGNOFF_CONFIG}
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set report [open $::env(CHECK_REPORT) w]

# files
set files {}
foreach name {tufa_crt.gds tufa_crt.v tufa_crt_slow.lib tufa_crt_fast.lib tufa_crt_slow.spef tufa_crt_fast.spef
        tufa_crt_func.sdc tufa_crt_shift.sdc} {
    dict set files $name $views/[string map [list tufa_crt $top] $name]
}
dict set files tufa_crt.lef $::env(VIEWS_LEF)
set missing {}
foreach path [dict values $files] {
    if {![file exists $path] || [file size $path] == 0} { lappend missing $path }
}
verdict [expr {![llength $missing]}] files [expr {[llength $missing] ? "missing or empty: $missing" \
    : "[dict size $files] views in $views"}]
if {[llength $missing]} finish

proc text_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# layout and parasitics
set gds [open [dict get $files tufa_crt.gds] rb]
binary scan [read $gds 4] SS length record
close $gds
set named [catch {exec grep -c -a -F $top [dict get $files tufa_crt.gds]}]
verdict [expr {$length == 6 && $record == 2 && !$named}] gds "GDSII header [expr {$record == 2 ? "found" : "missing"}],\
    [expr {$named ? "no cell" : "a cell"}] named $top"
set nets {}
foreach corner {slow fast} {
    set spef [dict get $files tufa_crt_$corner.spef]
    set file [open $spef]
    set design ""
    for {set line 0} {$line < 40 && [gets $file text] >= 0} {incr line} {
        regexp {^\*DESIGN\s+"([^"]*)"} $text -> design
    }
    close $file
    if {[catch {exec grep -c {^\*D_NET} $spef} count]} { set count 0 }
    dict set nets $corner $count
    verdict [expr {$design eq $top && $count > 0}] "spef $corner" "design '$design', $count nets"
}
verdict [expr {[dict get $nets slow] == [dict get $nets fast]}] "spef corners" \
    "[dict get $nets slow] nets at the slow corner and [dict get $nets fast] at the fast one"

# ports of the netlist
# Every other view is held to these ports and directions.
set ports {}
set netlist [open [dict get $files tufa_crt.v]]
set inside 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^\\s*module\\s+$top\\M" $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[dict size $ports] && [regexp {^\s*(wire|assign|[A-Za-z]\w*\s+[\\\w])} $line]} {
        break
    }
}
close $netlist
verdict [expr {[dict size $ports] > 0}] netlist "[dict size $ports] ports of $top"
if {![dict size $ports]} finish

# sign-off's modes, allowances and assumed supply feed points
# The configuration and the files it includes are read table by table, which is all that these
# few keys need.
set config [text_of $::env(SIGNOFF_CONFIG)]
if {[regexp -line {^include\s*=\s*\[(.*)\]} $config -> included]} {
    foreach path [regexp -all -inline {"[^"]+"} $included] {
        set path [string trim $path \"]
        if {![file exists $path]} {
            verdict 0 config "$path, which $::env(SIGNOFF_CONFIG) includes, is missing"
            finish
        }
        append config \n [text_of $path]
    }
}
set tables {}
foreach line [split $config \n] {
    if {[regexp {^\[\[?([\w.]+)\]\]?\s*$} $line -> table]} {
        lappend tables $table ""
    } elseif {[llength $tables]} {
        lset tables end "[lindex $tables end]$line\n"
    }
}
set modes {}
set unused {}
set feeds {}
foreach {table body} $tables {
    switch -- $table {
        mode {
            if {![regexp -line {^name\s*=\s*"([^"]+)"} $body -> mode] || ![regexp -line {^sdc\s*=\s*\[(.*)\]} $body -> list]} {
                verdict 0 config "a \[\[mode\]\] without name or sdc in $::env(SIGNOFF_CONFIG)"
                continue
            }
            dict set modes $mode [lmap name [regexp -all -inline {"[^"]+"} $list] { string trim $name \" }]
        }
        allow {
            if {[regexp -line {^what\s*=\s*"(unread_input|constant_output)"} $body]} {
                set start [string first names $body]
                set list [string range $body $start [string first "\n\]" $body $start]]
                lappend unused {*}[lmap name [regexp -all -inline {"[^"]+"} $list] { string trim $name \" }]
            }
        }
        power {
            foreach net {VDD VSS} {
                set start [string first sources.$net $body]
                set stop [string first "\n\]" $body $start]
                if {$start < 0 || $stop < 0} continue
                dict set feeds $net [regexp -all -inline {\["M9",\s*[-0-9.]+,\s*[-0-9.]+\]} [string range $body $start $stop]]
            }
        }
    }
}
if {![dict exists $modes func] || [dict size $feeds] != 2} {
    verdict 0 config "no func mode or no VDD and VSS feed points in $::env(SIGNOFF_CONFIG)"
    finish
}
verdict 1 config "modes [dict keys $modes], [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS\
    feed points, [llength $unused] unread inputs and constant outputs"

# constraints
# An SDC runs in an interpreter of its own, whose commands only record what they are given. Ports
# are matched against the netlist's, and a reference pin counts as given or not.
proc sdc_read {files ports} {
    set sdc [interp create]
    $sdc eval [list set ports $ports]
    $sdc eval {
        set ::clock_tree_built 1
        set record {}
        proc match {pattern names} {
            set glob [string map {[ \\[ ] \\]} $pattern]
            lsearch -all -inline -glob $names $glob
        }
        proc get_ports {args} {
            set found {}
            foreach pattern [lindex $args end] {
                set hits [match $pattern [dict keys $::ports]]
                if {![llength $hits]} { error "get_ports matches nothing: $pattern" }
                foreach hit $hits { lappend found port:$hit }
            }
            return $found
        }
        proc all_inputs {} { lmap {name way} $::ports { if {$way ne "input"} continue; set name port:$name } }
        proc all_outputs {} { lmap {name way} $::ports { if {$way ne "output"} continue; set name port:$name } }
        proc get_clocks {names} { lmap name $names { set name clock:$name } }
        proc all_clocks {} { lmap name [dict keys [dict get $::record clocks]] { set name clock:$name } }
        proc get_pins {names} { lmap name $names { set name pin:$name } }
        proc get_lib_cells {names} { lmap name $names { set name cell:[lindex [split $name /] end] } }
        proc current_design {args} {}
        proc objects {items} {
            set flat {}
            foreach item $items {
                if {[llength $item] != 1 || [lindex $item 0] ne $item} {
                    lappend flat {*}[objects $item]
                } elseif {[regexp {^(port|clock|pin|cell|name):} $item]} {
                    lappend flat $item
                } else {
                    lappend flat name:$item
                }
            }
            return $flat
        }
        proc name {object} { string range $object [string first : $object]+1 end }
        proc options {arguments flags} {
            set found {}
            set rest {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                if {[dict exists $flags $word]} {
                    dict set found $word [expr {[dict get $flags $word] ? [lindex $arguments [incr i]] : 1}]
                } else {
                    lappend rest $word
                }
            }
            list $found $rest
        }
        proc create_clock {args} {
            lassign [options $args {-name 1 -period 1 -waveform 1 -add 0}] given objects
            dict set ::record clocks [dict get $given -name] \
                [list [format %.3f [dict get $given -period]] [lmap object [objects $objects] { name $object }]]
        }
        proc set_clock_uncertainty {args} {
            lassign [options $args {-setup 0 -hold 0}] given rest
            lassign $rest value objects
            foreach object [objects $objects] {
                foreach side {-setup -hold} {
                    if {[dict exists $given $side] || ![dict size $given]} {
                        dict set ::record uncertainty "[name $object] $side" [format %.3f $value]
                    }
                }
            }
        }
        proc set_propagated_clock {objects} {
            foreach object [objects $objects] { dict set ::record propagated [name $object] 1 }
        }
        proc set_case_analysis {value objects} {
            foreach object [objects $objects] { dict set ::record case [name $object] $value }
        }
        proc set_driving_cell {args} {
            lassign [options $args {-lib_cell 1 -library 1 -pin 1 -input_transition_rise 1 -input_transition_fall 1}] given objects
            foreach object [objects $objects] { dict set ::record driver [name $object] [dict get $given -lib_cell] }
        }
        proc set_load {args} {
            lassign [options $args {-pin_load 0 -wire_load 0}] given rest
            lassign $rest value objects
            foreach object [objects $objects] { dict set ::record load [name $object] [format %.3f $value] }
        }
        proc set_timing_derate {args} {
            lassign [options $args {-early 0 -late 0 -cell_delay 0 -net_delay 0 -cell_check 0 -data 0 -clock 0}] given rest
            lassign $rest value objects
            set kinds [lmap kind {-cell_delay -net_delay -cell_check} { if {![dict exists $given $kind]} continue; set kind }]
            if {![llength $kinds]} { set kinds {-cell_delay -net_delay} }
            set targets [lmap object [objects $objects] { name $object }]
            if {![llength $targets]} { set targets design }
            foreach side {-early -late} {
                if {![dict exists $given $side]} continue
                foreach kind $kinds {
                    foreach target $targets { dict set ::record derate "$side $kind $target" [format %.3f $value] }
                }
            }
        }
        proc port_delay {direction arguments} {
            lassign [options $arguments {-clock 1 -reference_pin 1 -max 0 -min 0 -add_delay 0 -rise 0 -fall 0
                -clock_fall 0 -network_latency_included 0 -source_latency_included 0}] given rest
            lassign $rest value objects
            set clock [name [lindex [objects [dict get $given -clock]] 0]]
            set sides [lmap side {-max -min} { if {![dict exists $given $side]} continue; set side }]
            if {![llength $sides]} { set sides {-max -min} }
            foreach object [objects $objects] {
                foreach side $sides {
                    dict set ::record delay "$direction [name $object] $side $clock" \
                        [format "%.3f%s" $value [expr {[dict exists $given -reference_pin] ? " from the mean arrival" : ""}]]
                }
            }
        }
        proc set_input_delay {args} { port_delay input $args }
        proc set_output_delay {args} { port_delay output $args }
        proc exception {kind arguments} {
            lassign [options $arguments {-from 1 -to 1 -through 1 -setup 0 -hold 0 -ignore_clock_latency 0}] given rest
            set words [list $kind {*}$rest]
            foreach key [lsort [dict keys $given]] {
                lappend words $key
                if {[dict get $given $key] ne "1"} { lappend words {*}[lsort [objects [dict get $given $key]]] }
            }
            set key [join $words]
            dict set ::record exceptions $key [expr {[dict exists $::record exceptions $key] ? [dict get $::record exceptions $key] + 1 : 1}]
        }
        proc set_max_delay {args} {
            exception max_delay [lmap word $args { if {[string is double -strict $word]} { format %.3f $word } else { set word } }]
        }
        proc set_false_path {args} { exception false_path $args }
        proc set_multicycle_path {args} { exception multicycle $args }
        rename source source_file
        # Sign-off's helper places port delays at the mean clock arrival by a reference pin.
        proc source {path} {
            if {[file tail $path] eq "sdc.tcl" && [string match */signoff/* $path]} {
                proc ::at_mean_arrival {clock} { list -clock [get_clocks $clock] -reference_pin mean_arrival }
                proc ::mean_clock_arrival {args} { return 0.0 }
                return
            }
            uplevel #0 [list source_file $path]
        }
        proc unknown {args} { error "no such SDC command here: [lindex $args 0]" }
    }
    set failure ""
    foreach file $files {
        if {[catch {$sdc eval [list source $file]} message]} {
            set failure "$file: $message"
            break
        }
    }
    set record [$sdc eval {set ::record}]
    interp delete $sdc
    if {$failure ne ""} { error $failure }
    return $record
}

set signoff {}
foreach {mode sdc_files} $modes {
    if {[catch {sdc_read $sdc_files $ports} expected] || [catch {sdc_read [dict get $files tufa_crt_$mode.sdc] $ports} given]} {
        verdict 0 "sdc $mode" [expr {[info exists given] ? $given : $expected}]
        continue
    }
    dict set signoff $mode $expected
    foreach part {clocks uncertainty propagated case driver load derate delay exceptions} {
        set want [expr {[dict exists $expected $part] ? [dict get $expected $part] : {}}]
        set have [expr {[dict exists $given $part] ? [dict get $given $part] : {}}]
        set differ {}
        foreach key [lsort -unique [concat [dict keys $want] [dict keys $have]]] {
            set a [expr {[dict exists $want $key] ? [dict get $want $key] : "none"}]
            set b [expr {[dict exists $have $key] ? [dict get $have $key] : "none"}]
            if {$a ne $b} { lappend differ "$key: $a in sign-off's, $b in the view" }
        }
        verdict [expr {![llength $differ] && ($part ni {clocks delay} || [dict size $want])}] "sdc $mode $part" \
            [expr {[llength $differ] ? "[llength $differ] differ, such as [lindex $differ 0]" \
                : "as sign-off read them ([dict size $want] [expr {[dict size $want] == 1 ? "entry" : "entries"}])"}]
        foreach line $differ { puts $report "sdc $mode $part: $line" }
    }
    unset -nocomplain given expected
}

# abstract
set tech_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef -tech $tech_lef; read_lef -library [dict get $files tufa_crt.lef]} message]} {
    verdict 0 lef "not read: $message"
    finish
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    verdict 0 lef "no macro $top in [dict get $files tufa_crt.lef]"
    finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
verdict [expr {[$master getType] eq "BLOCK"}] lef "class [$master getType], [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

# pins
# The plan's edge for each port. Side pins stand on the horizontal pin layer, and payload and scan
# pins on the vertical one.
set plan {
    {req_* west M4} {ret_* west M4} {clk west M4} {rst_n west M4}
    {gnt_* east M4} {ahb_* east M4} {hclk east M4} {hresetn east M4}
    {pld_in* north M7} {pld_out* south M7} {scan_* south M7} {test_mode south M7}
}
proc edges_of {shapes} {
    global width height
    set edges {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 <= 0} { lappend edges west }
        if {$x1 >= $width} { lappend edges east }
        if {$y1 >= $height} { lappend edges north }
        if {$y0 <= 0} { lappend edges south }
    }
    lsort -unique $edges
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] [list [$mterm getSigType] $shapes]
    } else {
        dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes]
    }
}

set misplaced {}
set astray {}
set wrong_layer {}
dict for {name pin} $pins {
    lassign $pin direction shapes
    if {![dict exists $ports $name]} {
        lappend astray "$name not in the netlist"
        continue
    }
    if {[dict get $ports $name] ne $direction} { lappend astray "$name $direction, [dict get $ports $name] in the netlist" }
    set want ""
    foreach entry $plan {
        if {[string match [lindex $entry 0] $name]} {
            lassign $entry pattern want layer
            break
        }
    }
    set have [edges_of $shapes]
    if {$want eq "" || $have ne [list $want]} { lappend misplaced "$name on [expr {[llength $have] ? $have : "no edge"}] (plan: $want)" }
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$want ne "" && $layers ne [list $layer]} { lappend wrong_layer "$name on $layers (plan: $layer)" }
}
foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} { lappend astray "$name has no pin" }
}
verdict [expr {![llength $astray]}] "lef pins" [expr {[llength $astray] ? "[llength $astray] differ from the netlist, such as [lrange $astray 0 2]" \
    : "[dict size $pins] signal pins, as in the netlist"}]
verdict [expr {![llength $misplaced]}] "lef pin edges" [expr {[llength $misplaced] \
    ? "[llength $misplaced] off their edge, such as [lrange $misplaced 0 2]" : "every pin on its planned edge"}]
verdict [expr {![llength $wrong_layer]}] "lef pin layers" [expr {[llength $wrong_layer] \
    ? "[llength $wrong_layer] on another layer, such as [lrange $wrong_layer 0 2]" : "west and east on M4, north and south on M7"}]
foreach line [concat $astray $misplaced $wrong_layer] { puts $report "lef: $line" }

# supply pins
# Each of sign-off's assumed feed points must land on an M9 shape of its own net.
foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $net] || [lindex [dict get $supplies $net] 0] ne $use} {
        verdict 0 "lef $net" "no $use pin $net"
        continue
    }
    set shapes [lindex [dict get $supplies $net] 1]
    set m9 [lsearch -all -inline -index 0 $shapes M9]
    set m8 [lsearch -all -inline -index 0 $shapes M8]
    set straps [llength [lmap shape $m9 { if {[lindex $shape 2] > 0 || [lindex $shape 4] < $height} continue; set shape }]]
    set unfed {}
    foreach feed [dict get $feeds $net] {
        regexp {"M9",\s*([-0-9.]+),\s*([-0-9.]+)} $feed -> x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set on [lmap shape $m9 {
            lassign $shape layer x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set shape
        }]
        if {![llength $on]} { lappend unfed "($x, $y)" }
    }
    verdict [expr {$straps > 0 && [llength $m8] > 0 && ![llength $unfed]}] "lef $net" \
        "$straps M9 straps over the whole height, [llength $m8] M8 shapes,\
        [expr {[llength [dict get $feeds $net]] - [llength $unfed]}] of [llength [dict get $feeds $net]] feed points on M9"
}

# obstructions
# The block routes signals on M1 to M7, so each of them must be closed to the chip's router.
set covered {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} continue
    set layer [[$box getTechLayer] getName]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    dict set covered $layer [expr {([dict exists $covered $layer] ? [dict get $covered $layer] : 0) + $area}]
}
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $covered $layer] || [dict get $covered $layer] < 0.99 * $width * $height} { lappend open $layer }
}
verdict [expr {![llength $open]}] "lef obstructions" [expr {[llength $open] ? "not closed: $open" \
    : "M1 to M7 closed over the whole block, and [join [lmap layer {M8 M9} { expr {[dict exists $covered $layer] ? "$layer closed" : "$layer open"} }] { and }]"}]

# timing models
# Tables are read at 20 ps on the clock and data inputs and at the SDC's 4 fF on outputs.
proc model_read {path} {
    set model [dict create templates {} pins {} header {}]
    set stack {}
    set pin ""
    set direction ""
    set values ""
    foreach line [split [text_of $path] \n] {
        set text [string trim $line]
        if {$values ne ""} {
            append values $text
            if {[string match *\; $text]} {
                dict set arc tables $table [list $template [lmap row [regexp -all -inline {"[^"]*"} $values] {
                    split [string trim $row \"] ,
                }]]
                set values ""
            }
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group name]} {
            lappend stack $group
            switch -- $group {
                library { dict set model header name $name }
                cell - type {}
                lu_table_template { set template_name $name; dict set model templates $name {} }
                pin { set pin $name; dict set model pins $pin [dict create direction $direction arcs {}] }
                bus { set direction "" }
                timing { set arc [dict create related "" type "" early 0 tables {}] }
                default { set table $group; set template $name }
            }
            continue
        }
        if {$text eq "\}"} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$group eq "timing"} {
                dict set model pins $pin arcs [linsert [dict get $model pins $pin arcs] end $arc]
            }
            if {$group eq "pin"} { set pin "" }
            continue
        }
        set group [lindex $stack end]
        if {[regexp {^values\s*\((.*)$} $text -> rest]} {
            set values $rest
            if {[string match *\; $rest]} {
                dict set arc tables $table [list $template [lmap row [regexp -all -inline {"[^"]*"} $rest] { split [string trim $row \"] , }]]
                set values ""
            }
        } elseif {$group eq "lu_table_template" && [regexp {^(variable|index)_(\d)\s*[:(]\s*"?([^";)]*)"?} $text -> kind axis value]} {
            dict set model templates $template_name $kind$axis $value
        } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $text -> key value]} {
            switch -- $group {
                library { dict set model header $key $value }
                bus { if {$key eq "direction"} { set direction $value } }
                pin { if {$key eq "direction"} { dict set model pins $pin direction $value } }
                timing {
                    switch -- $key {
                        related_pin { dict set arc related $value }
                        timing_type { dict set arc type $value }
                        sdf_cond { dict set arc early 1 }
                    }
                }
            }
        }
    }
    if {$values ne "" || [llength $stack]} { error "$path ends inside a group or a table" }
    return $model
}

proc between {xs ys x} {
    if {[llength $xs] == 1} { return [lindex $ys 0] }
    set i 0
    while {$i < [llength $xs] - 2 && $x > [lindex $xs $i+1]} { incr i }
    lassign [lrange $xs $i $i+1] x0 x1
    lassign [lrange $ys $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}
}

set at {related_pin_transition 20 constrained_pin_transition 20 input_net_transition 20 total_output_net_capacitance 4}
proc table_at {model table} {
    global at
    lassign $table template rows
    if {$template eq "scalar"} { return [lindex $rows 0 0] }
    set axes [dict get $model templates $template]
    set first [split [dict get $axes index1] ,]
    set x1 [dict get $at [dict get $axes variable1]]
    if {![dict exists $axes variable2]} {
        return [between $first [lindex $rows 0] $x1]
    }
    set x2 [dict get $at [dict get $axes variable2]]
    set second [split [dict get $axes index2] ,]
    between $first [lmap row $rows { between $second $row $x2 }] $x1
}

# The worst of an arc kind at a pin: max for late values, min for early ones.
proc arc_value {model pin types early tables side} {
    set found {}
    foreach arc [dict get $model pins $pin arcs] {
        if {[dict get $arc type] ni $types || [dict get $arc early] != $early} continue
        dict for {table entry} [dict get $arc tables] {
            if {$table in $tables} { lappend found [table_at $model $entry] }
        }
    }
    if {![llength $found]} { return "" }
    tcl::mathfunc::$side {*}$found
}

set models {}
foreach corner {slow fast} {
    set path [dict get $files tufa_crt_$corner.lib]
    if {[catch {read_liberty $path} message] || [catch {model_read $path} model]} {
        verdict 0 "liberty $corner" "not read: [expr {[info exists model] ? $model : $message}]"
        unset -nocomplain model
        continue
    }
    dict set models $corner $model
    set header [dict get $model header]
    set model_pins [dict keys [dict get $model pins]]
    set astray [lmap name $model_pins { if {[dict exists $ports $name]} continue; set name }]
    foreach name [dict keys $ports] {
        if {[dict exists $model pins $name]} {
            if {[dict get $model pins $name direction] ne [dict get $ports $name]} { lappend astray "$name direction" }
        } else {
            lappend astray "$name missing"
        }
    }
    verdict [expr {![llength $astray] && [dict get $header name] eq "${top}_$corner"
        && [dict get $header time_unit] eq "1ps"}] "liberty $corner pins" \
        "library [dict get $header name], time unit [dict get $header time_unit], [llength $model_pins] pins,\
        [expr {[llength $astray] ? "[llength $astray] differ from the netlist, such as [lrange $astray 0 2]" : "as in the netlist"}]"
}
if {[dict size $models] != 2} finish

# The fast model must carry the fast library's operating point and faster arcs than the slow
# one. A session with both corners loaded gives the fast model slow delays.
set kit {slow SS fast FF}
set operating {}
foreach corner {slow fast} {
    set sequential [text_of $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_[dict get $kit $corner]_nldm_220123.lib]
    set model [dict get $models $corner]
    set library {}
    foreach key {nom_voltage nom_temperature} {
        if {![regexp "$key\\s*:\\s*(\[-0-9.]+)" $sequential -> value]} { set value none }
        lappend library $value
    }
    set own [list [dict get $model header nom_voltage] [dict get $model header nom_temperature]]
    verdict [expr {[lindex $own 0] == [lindex $library 0] && [lindex $own 1] == [lindex $library 1]}] "liberty $corner corner" \
        "model at [lindex $own 0] V and [lindex $own 1] C, the [dict get $kit $corner] cells at [lindex $library 0] V and [lindex $library 1] C"
}
set slower {}
set outputs 0
dict for {name direction} $ports {
    if {$direction ne "output"} continue
    set slow [arc_value [dict get $models slow] $name rising_edge 0 {cell_rise cell_fall} max]
    set fast [arc_value [dict get $models fast] $name rising_edge 0 {cell_rise cell_fall} max]
    if {$slow eq "" || $fast eq ""} continue
    incr outputs
    if {$fast >= $slow} { lappend slower [format "%s %.1f ps fast, %.1f ps slow" $name $fast $slow] }
}
set tree {}
foreach corner {slow fast} {
    dict set tree $corner [arc_value [dict get $models $corner] clk max_clock_tree_path 0 {cell_rise} max]
}
verdict [expr {$outputs > 0 && ![llength $slower] && [dict get $tree fast] < [dict get $tree slow]}] "liberty fast against slow" \
    [format "clk tree %.1f ps fast, %.1f ps slow; %d outputs timed, %s" [dict get $tree fast] [dict get $tree slow] $outputs \
        [expr {[llength $slower] ? "[llength $slower] not faster, such as [lindex $slower 0]" : "each faster at the fast corner"}]]

# port budgets
# The chip launches and captures port data at the clock arrival that the model states as its
# clock tree path, which stands for the mean arrival that the budgets count from.
if {![dict exists $signoff func]} {
    verdict 0 "liberty budgets" "no budgets, because sign-off's func constraints were not read"
    finish
}
set budget [dict get $signoff func]
# Ports that an exception starts from (the asynchronous resets) have no arcs in a model.
set excepted [lsort -unique [regexp -all -inline {port:\S+} [dict keys [dict get $budget exceptions]]]]
set excepted [lmap port $excepted { string range $port 5 end }]
set clock_ports [dict create {*}[concat {*}[lmap {clock entry} [dict get $budget clocks] { list $clock [lindex $entry 1 0] }]]]
puts $report "\nport budgets against the models (ps)"
foreach corner {slow fast} {
    set model [dict get $models $corner]
    set worst {}
    set untimed {}
    dict for {key entry} [dict get $budget delay] {
        lassign $key direction port side clock
        set budget_ps [lindex $entry 0]
        if {$side ne "-max"} continue
        set clock_pin [dict get $clock_ports $clock]
        set period [lindex [dict get $budget clocks $clock] 0]
        set setup_margin [dict get $budget uncertainty "$clock -setup"]
        set hold_margin [dict get $budget uncertainty "$clock -hold"]
        set floor [lindex [dict get $budget delay "$direction $port -min $clock"] 0]
        set latency [arc_value $model $clock_pin max_clock_tree_path 0 {cell_rise} max]
        if {$direction eq "input"} {
            set setup [arc_value $model $port setup_rising 0 {rise_constraint fall_constraint} max]
            set hold [arc_value $model $port hold_rising 0 {rise_constraint fall_constraint} max]
            if {$setup eq "" || $hold eq ""} {
                lappend untimed $port
                continue
            }
            set late [expr {$period - $setup_margin - $budget_ps - $latency - $setup}]
            set early [expr {$floor + $latency - $hold - $hold_margin}]
        } else {
            set delay [arc_value $model $port rising_edge 0 {cell_rise cell_fall} max]
            set least [arc_value $model $port rising_edge 1 {cell_rise cell_fall} min]
            if {$delay eq "" || $least eq ""} {
                lappend untimed $port
                continue
            }
            set late [expr {$period + $latency - $budget_ps - $setup_margin - $delay}]
            set early [expr {$least - $latency + $floor - $hold_margin}]
        }
        puts $report [format "%-5s %-6s %-20s budget %6.1f  setup margin %7.1f  hold margin %7.1f" \
            $corner $direction $port $budget_ps $late $early]
        foreach {kind margin} [list setup $late hold $early] {
            if {![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $margin $port $budget_ps]
            }
        }
    }
    set unexpected [lmap port $untimed {
        if {$port in $unused || $port in $excepted || [string match scan_* $port] || [dict exists $budget case $port]} continue
        set port
    }]
    verdict [expr {![llength $unexpected]}] "liberty $corner arcs" \
        "[llength $untimed] budgeted ports without arcs (unread, constant, scan or asynchronous),\
        [expr {[llength $unexpected] ? "[llength $unexpected] others: [lrange $unexpected 0 2]" : "no others"}]"
    foreach kind {setup hold} {
        lassign [dict get $worst $kind] margin port budget_ps
        verdict [expr {$margin >= 0}] "liberty $corner $kind" [format "least margin %.1f ps at %s (budget %.0f ps)" \
            $margin $port $budget_ps]
    }
}
close $report
puts "report: $::env(CHECK_REPORT)"
finish
