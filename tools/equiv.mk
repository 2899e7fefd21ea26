# Equivalence of the flow's last netlist with the RTL (gatesyn reference, eqcheck proof)

EQUIV_STAGE ?= eco
EQUIV_WALL_S ?= 1800

.PHONY: equiv

equiv: $(OUT_DIR)/$(EQUIV_STAGE).v
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) RTL_DEFINES="$(RTL_DEFINES)" NUM_BANKS=$(NUM_BANKS) RTL_FILES="$(RTL_FILES)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    tools/equiv.sh $< $(OUT_DIR)/synth/stages $(OUT_DIR)/equiv

# A hand-made mutant of this tree's RTL proved to change nothing that its harness shows, at 4 banks:
# make mutant-equiv MUTANT=tests/cases/mutants/NAME.patch MUTANT_HARNESS=tests/cases/mutants/TOP.sv
MUTANT ?=
MUTANT_HARNESS ?=
MUTANT_THREADS ?= 4
MUTANT_RESET_CYCLES ?= 2

.PHONY: mutant-equiv
mutant-equiv:
	PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(MAIN_RTL_FILES)" THREADS=$(MUTANT_THREADS) \
	    MUTANT_RESET_CYCLES=$(MUTANT_RESET_CYCLES) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    tools/mutant_equiv.sh $(MUTANT) $(MUTANT_HARNESS) build/mutants/$(basename $(notdir $(MUTANT)))
