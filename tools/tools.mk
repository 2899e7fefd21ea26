# Tool commands and options, included by the Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# synthesis: tools/synth.tcl reads SYNTH_DIR, RTL_FILES, NUM_BANKS, SDC and THREADS
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# place and route: flow/*.tcl, one session a stage
PNR = $(PNR_TOOL) -no_init -no_splash -exit

# routed repair rounds of the ECO stage (flow/eco.tcl sources it)
export ECO_REPAIR_SCRIPT := $(CURDIR)/tools/eco_repair.tcl

# clock tree repairs: before routing (flow/cts.tcl) and on the routed wires (flow/eco.tcl)
export CTS_REPAIR_SCRIPT := $(CURDIR)/tools/cts_repair.tcl
export ECO_CLOCK_SCRIPT := $(CURDIR)/tools/eco_clock.tcl
