# Parasitics for a check: extracted on a routed database, estimated from the placement before

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    close [file tempfile spef .spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
