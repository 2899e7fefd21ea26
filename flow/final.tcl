# Fill and final database of tufa_crt: filler cells, DEF, netlist, parasitics and constraints

read_db $::env(OUT_DIR)/eco.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl

# fill
# Plain fillers only: they carry nothing but the rails, where decap cells could meet the wires.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/outputs.tcl
