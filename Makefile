# Tufa-CRT build

SHELL := /bin/bash
.DEFAULT_GOAL := flow

OUT ?= build/flow
NUM_BANKS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell if [ -f design.json ]; then \
    python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/*.sv rtl/*.v 2>/dev/null; fi)

include flow/settings.mk
include tools/tools.mk
-include model/model.mk
-include tools/bench.mk

export FLOW_DIR := $(CURDIR)/flow
export OUT_DIR := $(abspath $(OUT))
export NETLIST := $(OUT_DIR)/synth/tufa_crt.v
export SDC_FUNC := $(CURDIR)/constraints/func.sdc
export SDC_SHIFT := $(CURDIR)/constraints/shift.sdc
export SYNCHRONIZERS := $(OUT_DIR)/synth/synchronizers.txt

# Settings of one stage: the lines under its heading in flow/settings.mk, and those for all stages.
heading_floorplan := floorplan
heading_scan := scan
heading_place := placement|scan|routing
heading_cts := clock tree|routing
heading_grt := clock tree|routing
heading_drt := routing
heading_eco := clock tree|routing
heading_final := routing|final
stage_settings = awk '/^\# /{section=substr($$0, 3)} section ~ /^(all stages|$(heading_$(1)))$$/' flow/settings.mk

# Runs a stage unless the content of its inputs, its command and its settings are as last time.
# $(1) name, $(2) input files, $(3) command, $(4) result file
define run_stage
	@mkdir -p $(OUT_DIR)
	@sum=$$( { sha256sum $(2); echo '$(3)'; $(call stage_settings,$(1)); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$sum" = "$$(cat $(OUT_DIR)/$(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(OUT_DIR)/$(1).sha256; \
	    echo "$(1): running, log in $(OUT_DIR)/$(1).log"; \
	    start=$$(date +%s); \
	    if ! ( $(3) ) > $(OUT_DIR)/$(1).log 2>&1; then tail -25 $(OUT_DIR)/$(1).log; exit 1; fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > $(OUT_DIR)/$(1).sha256; \
	fi
endef

.PHONY: synth floorplan pdn scan place cts grt drt eco final flow gds views early check-floorplan picture clean FORCE

synth: $(NETLIST)
floorplan: $(OUT_DIR)/floorplan.odb
pdn: $(OUT_DIR)/pdn.odb
scan: $(OUT_DIR)/scan.odb
place: $(OUT_DIR)/place.odb
cts: $(OUT_DIR)/cts.odb
grt: $(OUT_DIR)/grt.odb
drt: $(OUT_DIR)/drt.odb
eco: $(OUT_DIR)/eco.odb
final: $(OUT_DIR)/final.odb
flow: drt
gds: $(OUT_DIR)/final.gds

synth_inputs = $(RTL_FILES) tools/synth.tcl constraints/func.sdc
synth_command = SYNTH_DIR=$(OUT_DIR)/synth THREADS=$(NUM_CORES) NUM_BANKS=$(NUM_BANKS) SDC=constraints/func.sdc \
    RTL_FILES="$(RTL_FILES)" $(SYNTH)
floorplan_inputs = $(NETLIST) flow/floorplan.tcl flow/libraries.tcl constraints/func.sdc
pdn_inputs = $(OUT_DIR)/floorplan.odb flow/pdn.tcl flow/libraries.tcl
scan_inputs = $(OUT_DIR)/pdn.odb flow/scan_swap.tcl flow/libraries.tcl
place_inputs = $(OUT_DIR)/scan.odb $(SYNCHRONIZERS) flow/place.tcl flow/scan_stitch.tcl flow/libraries.tcl \
    constraints/func.sdc
cts_inputs = $(OUT_DIR)/place.odb flow/cts.tcl flow/corners.tcl constraints/func.sdc
grt_inputs = $(OUT_DIR)/cts.odb flow/grt.tcl flow/corners.tcl constraints/func.sdc
drt_inputs = $(OUT_DIR)/grt.odb flow/drt.tcl flow/corners.tcl constraints/func.sdc
eco_inputs = $(OUT_DIR)/drt.odb flow/eco.tcl flow/corners.tcl constraints/func.sdc
final_inputs = $(OUT_DIR)/eco.odb flow/final.tcl flow/corners.tcl constraints/func.sdc

$(NETLIST): $(RTL_FILES) FORCE
	$(call run_stage,synth,$(synth_inputs),$(synth_command),$@)

$(OUT_DIR)/floorplan.odb: $(NETLIST) FORCE
	$(call run_stage,floorplan,$(floorplan_inputs),$(PNR) flow/floorplan.tcl,$@)

$(OUT_DIR)/pdn.odb: $(OUT_DIR)/floorplan.odb FORCE
	$(call run_stage,pdn,$(pdn_inputs),$(PNR) flow/pdn.tcl,$@)

$(OUT_DIR)/scan.odb: $(OUT_DIR)/pdn.odb FORCE
	$(call run_stage,scan,$(scan_inputs),$(PNR) flow/scan_swap.tcl,$@)

$(OUT_DIR)/place.odb: $(OUT_DIR)/scan.odb FORCE
	$(call run_stage,place,$(place_inputs),$(PNR) flow/place.tcl,$@)

$(OUT_DIR)/cts.odb: $(OUT_DIR)/place.odb FORCE
	$(call run_stage,cts,$(cts_inputs),$(PNR) flow/cts.tcl,$@)

$(OUT_DIR)/grt.odb: $(OUT_DIR)/cts.odb FORCE
	$(call run_stage,grt,$(grt_inputs),$(PNR) flow/grt.tcl,$@)

$(OUT_DIR)/drt.odb: $(OUT_DIR)/grt.odb FORCE
	$(call run_stage,drt,$(drt_inputs),$(PNR) flow/drt.tcl,$@)

$(OUT_DIR)/eco.odb: $(OUT_DIR)/drt.odb FORCE
	$(call run_stage,eco,$(eco_inputs),$(PNR) flow/eco.tcl,$@)

$(OUT_DIR)/final.odb: $(OUT_DIR)/eco.odb FORCE
	$(call run_stage,final,$(final_inputs),$(PNR) flow/final.tcl,$@)

$(OUT_DIR)/place.def: $(OUT_DIR)/place.odb
	$(PNR) flow/write_def.tcl > $(OUT_DIR)/write_def.log 2>&1

early: $(OUT_DIR)/place.def
	signoff run signoff/tufa_crt.toml --early $(OUT)/place.def

CHECK_SETTINGS ?= flow/settings.mk
check-floorplan: $(OUT_DIR)/place.def
	CHECK_DEF=$< CHECK_SETTINGS="$(CHECK_SETTINGS)" $(PNR) checks/floorplan.tcl

picture: $(OUT_DIR)/place.png

$(OUT_DIR)/place.png: $(OUT_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(OUT_DIR)/picture.log 2>&1

clean:
	rm -rf $(OUT_DIR)

FORCE:
