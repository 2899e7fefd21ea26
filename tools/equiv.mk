# Equivalence of the flow's last netlist with the RTL (gatesyn reference, eqcheck proof)

EQUIV_STAGE ?= eco
EQUIV_WALL_S ?= 1800

.PHONY: equiv

equiv: $(OUT_DIR)/$(EQUIV_STAGE).v
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) RTL_DEFINES="$(RTL_DEFINES)" NUM_BANKS=$(NUM_BANKS) RTL_FILES="$(RTL_FILES)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    tools/equiv.sh $< $(OUT_DIR)/synth/stages $(OUT_DIR)/equiv
