# Delays of a stage in shift mode at one corner, for the timed scan shift

read_db $::env(SCAN_DB)
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(SCAN_THREADS)
if {$::env(SCAN_SPEF) ne ""} {
    read_spef $::env(SCAN_SPEF)
} else {
    source [file join [file dirname [info script]] parasitics.tcl]
}

# The port budgets count from the mean clock arrival, so the SDC is read once the wires are known.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
write_sdf -divider . $::env(SCAN_SDF)
