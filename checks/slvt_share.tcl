# Share of SLVT cells among the standard cells of a layout

proc fail {text} {
    puts "FAIL slvt_share: $text"
    puts "SLVT share check: FAIL"
    exit 1
}
foreach name {CHECK_DB SLVT_LIMIT_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(CHECK_DB)]} { fail "$::env(CHECK_DB) does not exist" }
# A DEF is read with the platform's LEFs, a database as it is.
if {[file extension $::env(CHECK_DB)] eq ".def"} {
    set lefs $::env(PLATFORM_DIR)/lef
    read_lef $lefs/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lefs/fakeregfile_128x64.lef
    read_def $::env(CHECK_DB)
} else {
    read_db $::env(CHECK_DB)
}

# Fillers and taps are not counted, because they carry no logic and have no flavour of their own.
set cells 0
set slvt 0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} { fail "cell $name has no known threshold flavour" }
    incr cells
    dict incr flavours $flavour
    if {$flavour eq "SL"} { incr slvt }
}
if {$cells == 0} { fail "no standard cells in $::env(CHECK_DB)" }
set share [expr {100.0 * $slvt / $cells}]
set counts [join [lmap {flavour count} $flavours { format "%s %d" $flavour $count }] ", "]
set ok [expr {$share <= $::env(SLVT_LIMIT_PCT)}]
puts [format "%s slvt_share: %.1f%% of %d cells (limit %s%%; %s)" [expr {$ok ? "PASS" : "FAIL"}] $share $cells \
    $::env(SLVT_LIMIT_PCT) $counts]
puts "SLVT share check: [expr {$ok ? "PASS" : "FAIL"}]"
exit [expr {$ok ? 0 : 1}]
