# Tufa-CRT build

SHELL := /bin/bash
.DEFAULT_GOAL := flow

export FLOW_HOME ?= /opt/orfs/flow
MAIN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Levels
# tufa_crt: the 4-bank tracker, this tree's RTL at 4 banks, in build/flow.
# tufa_crt8: the eight-bank derivative, this tree's RTL with TUFA_CRT8 defined, in build/flow8.
# Release 1.3 of tufa_crt is release 1.2.1's layers with a metal-only change: make release-1.3
# builds those layers from release 1.2.1's sources in build/base/flow and proves the change
# against release 1.3's sources. eco/sources.sh gives both sets of sources from this tree. Those
# builds take flow/settings.mk alone, which keeps release 1.2.1's values; each level of this
# tree adds its own settings file.
LEVEL ?= tufa_crt
SOURCES_DIR := build/sources
ifeq ($(LEVEL),tufa_crt)
OUT ?= build/flow
NUM_BANKS := 4
TOP := tufa_crt
RTL_DEFINES :=
RTL_FILES ?= $(MAIN_RTL_FILES)
LEVEL_SETTINGS := flow/tufa_crt.mk
SIGNOFF_CONFIG ?= signoff/tufa_crt.toml
else ifeq ($(LEVEL),tufa_crt8)
OUT ?= build/flow8
NUM_BANKS := 8
TOP := tufa_crt8
RTL_DEFINES := TUFA_CRT8
RTL_FILES ?= $(MAIN_RTL_FILES)
LEVEL_SETTINGS := flow/tufa_crt8.mk
SIGNOFF_CONFIG ?= signoff/tufa_crt8.toml
BENCH_DIR ?= build/bench8
BENCH_DEFINES := TUFA_CRT8
SCAN_DIR ?= $(CURDIR)/build/scancheck8
else
$(error LEVEL is tufa_crt or tufa_crt8, not $(LEVEL))
endif
export TOP RTL_DEFINES
SETTINGS_FILES := flow/settings.mk $(LEVEL_SETTINGS)

include $(SETTINGS_FILES)
include tools/tools.mk
-include model/model.mk
-include tools/bench.mk

# A test case from tests/cases overrides settings or inputs: make check-slvt CASE=tests/cases/slvt_heavy.mk
ifneq ($(CASE),)
include $(CASE)
endif

export FLOW_DIR := $(CURDIR)/flow
export OUT_DIR := $(abspath $(OUT))
export NETLIST := $(OUT_DIR)/synth/$(TOP).v
export SDC_FUNC := $(CURDIR)/constraints/func.sdc
export SDC_SHIFT := $(CURDIR)/constraints/shift.sdc
export SYNCHRONIZERS := $(OUT_DIR)/synth/synchronizers.txt

include tools/equiv.mk
include tools/lint.mk
-include tools/scan.mk

# Settings of one stage: the names under its headings in flow/settings.mk and under "all stages",
# each with the value that make gives it, so that one set on the command line counts as well. A
# heading is a comment of lower-case words alone; other comments do not end a section.
heading_floorplan := floorplan
heading_pdn := floorplan
heading_scan := scan
heading_place := placement|scan|routing
heading_cts := clock tree|routing
heading_grt := clock tree|routing
heading_drt := routing
heading_eco := clock tree|routing
heading_final := routing|final
stage_setting_names = $(shell awk '/^\# [a-z ]+$$/{section=substr($$0, 3)} \
    $$1 == "export" && section ~ /^(all stages|$(heading_$(1)))$$/ {print $$2}' $(SETTINGS_FILES) | sort -u)
stage_settings = $(foreach name,$(call stage_setting_names,$(1)),'$(name)=$($(name))')

# Runs a stage unless the content of its inputs, its command and its settings are as last time.
# The settings of the last result stand in NAME.settings beside its NAME.sha256.
# $(1) name, $(2) input files, $(3) command, $(4) result file
define run_stage
	@mkdir -p $(OUT_DIR)
	@settings=$$(printf '%s\n' $(call stage_settings,$(1))); \
	sum=$$( { sha256sum $(2); echo '$(3)'; echo "$$settings"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$sum" = "$$(cat $(OUT_DIR)/$(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(OUT_DIR)/$(1).sha256; \
	    changed=$$(grep -vxF -f $(OUT_DIR)/$(1).settings <<< "$$settings" 2>/dev/null | paste -sd ' '); \
	    [ -z "$$changed" ] || echo "$(1): settings changed since the last result: $$changed"; \
	    echo "$(1): running, log in $(OUT_DIR)/$(1).log"; \
	    start=$$(date +%s); \
	    if ! ( $(3) ) > $(OUT_DIR)/$(1).log 2>&1; then tail -25 $(OUT_DIR)/$(1).log; exit 1; fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > $(OUT_DIR)/$(1).sha256; \
	    echo "$$settings" > $(OUT_DIR)/$(1).settings; \
	fi
endef

.PHONY: synth floorplan pdn scan place cts grt drt eco final flow gds views early check-floorplan picture clean corrected-stage FORCE
.PHONY: gate check-clock-tree check-slvt check-utilization check-farthest-bank checks ci signoff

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
flow: eco
gds: $(OUT_DIR)/final.gds

synth_inputs = $(RTL_FILES) tools/synth.tcl constraints/func.sdc
synth_command = SYNTH_DIR=$(OUT_DIR)/synth THREADS=$(NUM_CORES) NUM_BANKS=$(NUM_BANKS) SDC=constraints/func.sdc \
    RTL_FILES="$(RTL_FILES)" $(SYNTH)
floorplan_inputs = $(NETLIST) flow/floorplan.tcl flow/libraries.tcl constraints/func.sdc
pdn_inputs = $(OUT_DIR)/floorplan.odb flow/pdn.tcl flow/libraries.tcl
scan_inputs = $(OUT_DIR)/pdn.odb flow/scan_swap.tcl flow/libraries.tcl
place_inputs = $(OUT_DIR)/scan.odb $(SYNCHRONIZERS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/libraries.tcl \
    constraints/func.sdc
cts_inputs = $(OUT_DIR)/place.odb flow/cts.tcl flow/clock_leaf.tcl flow/corners.tcl flow/reports.tcl $(CTS_REPAIR_SCRIPT) constraints/func.sdc
grt_inputs = $(OUT_DIR)/cts.odb flow/grt.tcl flow/corners.tcl flow/reports.tcl constraints/func.sdc
drt_inputs = $(OUT_DIR)/grt.odb flow/drt.tcl flow/corners.tcl flow/reports.tcl constraints/func.sdc
eco_inputs = $(OUT_DIR)/drt.odb flow/eco.tcl flow/clock_leaf.tcl flow/corners.tcl $(ECO_REPAIR_SCRIPT) $(ECO_CLOCK_SCRIPT) constraints/func.sdc
final_inputs = $(OUT_DIR)/eco.odb flow/final.tcl flow/outputs.tcl flow/corners.tcl flow/reports.tcl constraints/func.sdc

# An earlier release's sources: a copy of rtl/, tb/ and design.json taken back by eco/NAME.patch
# and checked file by file against eco/NAME.sha256
$(SOURCES_DIR)/%/design.json: eco/%.patch eco/%.sha256 design.json $(MAIN_RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(SOURCES_DIR)/$*
	mkdir -p $(SOURCES_DIR)/$*
	cp -r rtl tb design.json $(SOURCES_DIR)/$*/
	patch -s -p1 -d $(SOURCES_DIR)/$* < eco/$*.patch
	cd $(SOURCES_DIR)/$* && sha256sum --check --quiet $(CURDIR)/eco/$*.sha256
	cd $(SOURCES_DIR)/$* && find rtl tb design.json -type f | sort | diff - <(cut -c67- $(CURDIR)/eco/$*.sha256 | sort)
	python3 -c 'import json; \
	    path = "$(SOURCES_DIR)/$*/design.json"; d = json.load(open(path)); \
	    moved = lambda names: ["$(SOURCES_DIR)/$*/" + name for name in names]; \
	    d["files"] = moved(d["files"]); d["bench"]["files"] = moved(d["bench"]["files"]); \
	    d["model"] = "$(SOURCES_DIR)/$*/" + d["model"]; \
	    json.dump(d, open(path, "w"), indent=2)'

$(SOURCES_DIR)/base/rtl/%.sv: $(SOURCES_DIR)/base/design.json ;
$(SOURCES_DIR)/release-1.3/rtl/%.sv: $(SOURCES_DIR)/release-1.3/design.json ;
.PRECIOUS: $(SOURCES_DIR)/%/design.json

sources: $(SOURCES_DIR)/base/design.json $(SOURCES_DIR)/release-1.3/design.json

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

$(OUT_DIR)/final.def $(OUT_DIR)/final.v $(OUT_DIR)/final.spef $(OUT_DIR)/final.sdc: $(OUT_DIR)/final.odb

# A metal-only change takes the final layout of METAL_BASE and wires spare cells by METAL_EDITS.
ifeq ($(METAL_BASE),)
$(OUT_DIR)/final.odb: $(OUT_DIR)/eco.odb FORCE
	$(call run_stage,final,$(final_inputs),$(PNR) flow/final.tcl,$@)
else
metal_inputs = $(METAL_BASE) $(METAL_EDITS) flow/metal_eco.tcl flow/clock_leaf.tcl flow/outputs.tcl flow/corners.tcl flow/reports.tcl \
    constraints/func.sdc
$(OUT_DIR)/final.odb: FORCE
	$(call run_stage,metal,$(metal_inputs),METAL_BASE=$(METAL_BASE) METAL_EDITS=$(METAL_EDITS) $(PNR) flow/metal_eco.tcl,$@)
endif

# GDS: the final DEF with the cells' layouts; the register file has none and stays a black box.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OUT_DIR)/final.gds: $(OUT_DIR)/final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd in_def=$(OUT_DIR)/final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd allow_empty='fakeregfile_.*' > $(OUT_DIR)/gds.log 2>&1 || { tail -20 $(OUT_DIR)/gds.log; exit 1; }
	@tail -1 $(OUT_DIR)/gds.log

$(OUT_DIR)/drt.v $(OUT_DIR)/eco.v: $(OUT_DIR)/%.v: $(OUT_DIR)/%.odb
	NETLIST_STAGE=$* $(PNR) flow/write_netlist.tcl > $(OUT_DIR)/write_netlist_$*.log 2>&1 \
	    || { tail -20 $(OUT_DIR)/write_netlist_$*.log; exit 1; }

# Hand-off views: a session for each corner's parasitics and timing model (the slow one also writes
# the abstract), then one for each mode's constraints, read on both corners. Each corner loads its
# own libraries alone, since with several loaded the fast model takes slow delays.
VIEWS_DIR ?= $(OUT_DIR)/views
VIEWS_LEF ?= $(VIEWS_DIR)/$(TOP).lef
.PHONY: check-views
views: $(OUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEWS_DIR)/func_views.sdc
	for corner in slow fast; do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS_DIR)/func_views.sdc $(PNR) flow/views.tcl \
	        > $(VIEWS_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$${mode%%:*} VIEW_SDC=$${mode#*:} $(PNR) flow/views.tcl \
	        > $(VIEWS_DIR)/views_$${mode%%:*}.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$${mode%%:*}.log; exit 1; }; \
	done
	cp $(OUT_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(OUT_DIR)/final.v $(VIEWS_DIR)/$(TOP).v

# The views as the chip's integrator reads them, against the plan's pin edges, the port budgets and
# the constraints that sign-off used
check-views:
	$(call own_check,checks/views.tcl,check_views,VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF=$(VIEWS_LEF) \
	    SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) CHECK_REPORT=$(OUT_DIR)/views.txt)

$(OUT_DIR)/place.def: $(OUT_DIR)/place.odb
	$(PNR) flow/write_def.tcl > $(OUT_DIR)/write_def.log 2>&1

early: $(OUT_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/place.def

CHECK_SETTINGS ?= $(SETTINGS_FILES)
CHECK_PENDING ?=
check-floorplan: $(OUT_DIR)/place.def
	CHECK_DEF=$< CHECK_SETTINGS="$(CHECK_SETTINGS)" CHECK_PENDING="$(CHECK_PENDING)" $(PNR) checks/floorplan.tcl

# CI gate on the flow's last database, once for each mode
GATE_STAGE ?= eco
GATE_PENDING ?= signoff/pending
GATE_SDC_FUNC ?= $(SDC_FUNC)
GATE_SDC_SHIFT ?= $(SDC_SHIFT)
gate: $(OUT_DIR)/$(GATE_STAGE).odb
	GATE_DB=$< GATE_MODE=func GATE_SDC=$(GATE_SDC_FUNC) GATE_PENDING=$(GATE_PENDING) \
	    $(PNR) checks/flow_gate.tcl > $(OUT_DIR)/gate_func.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|PENDING|note|flow gate)' $(OUT_DIR)/gate_func.log; \
	    [ $$status -eq 0 ] && grep -q '^flow gate (func): PASS' $(OUT_DIR)/gate_func.log
	GATE_DB=$< GATE_MODE=shift GATE_SDC=$(GATE_SDC_SHIFT) GATE_PENDING=$(GATE_PENDING) \
	    $(PNR) checks/flow_gate.tcl > $(OUT_DIR)/gate_shift.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|PENDING|note|flow gate)' $(OUT_DIR)/gate_shift.log; \
	    [ $$status -eq 0 ] && grep -q '^flow gate (shift): PASS' $(OUT_DIR)/gate_shift.log

# Own checks of the targets that signoff does not measure, on the final database
CHECK_DB ?= $(OUT_DIR)/final.odb
CHECK_SDC ?= $(SDC_FUNC)
CHECK_RECORD ?= $(OUT_DIR)/floorplan.txt
# $(1) script, $(2) log name, $(3) environment
define own_check
	$(3) $(PNR) $(1) > $(OUT_DIR)/$(2).log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|note|report)' $(OUT_DIR)/$(2).log; tail -1 $(OUT_DIR)/$(2).log; \
	    [ $$status -eq 0 ] && tail -1 $(OUT_DIR)/$(2).log | grep -q 'PASS$$'
endef

check-clock-tree:
	$(call own_check,checks/clock_tree.tcl,check_clock_tree,CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) \
	    CHECK_REPORT=$(OUT_DIR)/clock_tree.txt SKEW_LIMIT_PS=30 INSERTION_LIMIT_PS=300)

# Worst setup paths from the register files into the corrected stage, on one stage's database:
# make corrected-stage STAGE=grt
STAGE ?= final
corrected-stage:
	STAGE=$(STAGE) STAGE_DB=$(OUT_DIR)/$(STAGE).odb CHECK_DIR=$(CURDIR)/checks timeout 900 $(PNR) flow/corrected_stage.tcl \
	    > $(OUT_DIR)/corrected_stage_$(STAGE).txt 2>&1; status=$$?; \
	    grep -E '^(g_bank|u_waitq|worst)' $(OUT_DIR)/corrected_stage_$(STAGE).txt; \
	    [ $$status -eq 0 ] && grep -q '^worst corrected stage' $(OUT_DIR)/corrected_stage_$(STAGE).txt \
	    || { tail -5 $(OUT_DIR)/corrected_stage_$(STAGE).txt; exit 1; }

check-slvt:
	$(call own_check,checks/slvt_share.tcl,check_slvt,CHECK_DB=$(CHECK_DB) SLVT_LIMIT_PCT=35)

check-utilization:
	$(call own_check,checks/utilization.tcl,check_utilization,CHECK_DB=$(CHECK_DB) \
	    CHECK_RECORD=$(CHECK_RECORD) UTILIZATION_TARGET_PCT=62 UTILIZATION_MAX_PCT=80)

# A run record names its run, as in make runs/farthest_bank.rst RUN=012, and the commit that built
# what it records, and is refused in a tree with uncommitted changes. The layout may come from
# another clean tree, LAYOUT_TREE, whose build folder holds it.
RUN ?=
FARTHEST_BANK_EXCERPT ?=
LAYOUT_TREE ?= $(CURDIR)
CHECK_IDEAL_CLOCKS ?=
check-farthest-bank:
	$(call own_check,checks/farthest_bank.tcl,check_farthest_bank,CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) \
	    CHECK_IDEAL_CLOCKS=$(CHECK_IDEAL_CLOCKS) \
	    CHECK_REPORT=$(OUT_DIR)/farthest_bank.txt FARTHEST_BANK_EXCERPT=$(FARTHEST_BANK_EXCERPT) LAYOUT_TREE=$(LAYOUT_TREE) \
	    RUN=$(RUN))

.PHONY: runs/farthest_bank.rst
runs/farthest_bank.rst:
	@$(MAKE) --no-print-directory check-farthest-bank FARTHEST_BANK_EXCERPT=$(CURDIR)/$@

# Spare cells: every placed cell within reach of a spare of each kind
SPARE_REACH_LIMIT_UM ?= 30
check-spares: $(OUT_DIR)/final.def
	CHECK_DEF=$< SPARE_REACH_LIMIT_UM=$(SPARE_REACH_LIMIT_UM) CHECK_REPORT=$(OUT_DIR)/spares.txt python3 checks/spares.py

checks: check-clock-tree check-slvt check-utilization check-farthest-bank check-spares

# Request-to-grant latency of every bank in the bench's latency run, and with LATENCY_TABLE the
# table as a run record, under the rules of the farthest-bank record
LATENCY_LOG ?= $(BENCH_DIR)/verilator/test=latency.log
LATENCY_TABLE ?=
.PHONY: check-latency runs/latency_table.rst
check-latency: $(if $(filter $(BENCH_DIR)/verilator/test=latency.log,$(LATENCY_LOG)),bench)
	@LATENCY_LOG='$(LATENCY_LOG)' LATENCY_TABLE='$(LATENCY_TABLE)' RUN='$(RUN)' NUM_BANKS=$(NUM_BANKS) LATENCY_LIMIT_CYCLES=10 \
	    tclsh checks/latency_table.tcl

runs/latency_table.rst:
	@$(MAKE) --no-print-directory check-latency LATENCY_TABLE=$@

# The derivative's records
.PHONY: runs/latency_table8.rst runs/farthest_bank8.rst
runs/latency_table8.rst:
	@$(MAKE) --no-print-directory LEVEL=tufa_crt8 check-latency LATENCY_TABLE=$(CURDIR)/$@
runs/farthest_bank8.rst:
	@$(MAKE) --no-print-directory LEVEL=tufa_crt8 check-farthest-bank FARTHEST_BANK_EXCERPT=$(CURDIR)/$@

# Reset lengths below the rule, outside the sign-off runs. A probe passes when its run gives the
# verdict listed. A run that fails counts as FAIL only when the listed mismatch is among its
# messages, so a crash or another failure does not pass for the expected one.
RESET_PROBES ?= tests/cases/reset_probes.txt
.PHONY: bench-reset-probes
bench-reset-probes: $(VERILATOR_BIN)
	@mkdir -p $(BENCH_DIR)/reset_probes; failed=0; count=0; \
	[ -s $(RESET_PROBES) ] || { echo "no reset probes in $(RESET_PROBES)"; exit 1; }; \
	while read -r run expected message; do \
	    case "$$run" in ''|\#*) continue ;; esac; \
	    count=$$((count + 1)); \
	    log=$(BENCH_DIR)/reset_probes/$$run.log; \
	    $(VERILATOR_BIN) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	    elif grep -qF -- "$$message" <(grep '^MISMATCH' $$log); then verdict=FAIL; \
	    else verdict=BROKEN; fi; \
	    [ "$$verdict" = "$$expected" ] && [ -n "$$message" -o "$$expected" = PASS ] && result=ok || { result=UNEXPECTED; failed=$$((failed + 1)); }; \
	    printf '%-40s expected %-4s got %-6s %s\n' "$$run" "$$expected" "$$verdict" "$$result"; \
	done < $(RESET_PROBES); \
	[ $$count -ne 0 ] || { echo "no reset probes in $(RESET_PROBES)"; exit 1; }; \
	if [ $$failed -ne 0 ]; then echo "$$failed reset probes unexpected, logs in $(BENCH_DIR)/reset_probes"; exit 1; fi

# CI: the steps in .ci/steps.sh, each with its log in build/ci/
ci:
	.ci/steps.sh

# The whole sign-off run on the final layout, then our own checks. Every part runs, and the
# target fails if any of them failed.
SIGNOFF_OUT ?= build/signoff/$(if $(filter tufa_crt8,$(LEVEL)),tufa_crt8,full)
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
OWN_CHECKS ?= sim4 check-latency check-scan check-floorplan check-views checks
signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    > $(OUT_DIR)/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|N/A|SIGNOFF)' $(OUT_DIR)/signoff.log || tail -20 $(OUT_DIR)/signoff.log; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Release 1.3: a metal-only change on release 1.2.1's layers
# The base layers are this flow run on release 1.2.1's sources in build/base/flow. The change's
# layout is their final layout with spare cells wired in by eco/NAME.tcl, and its netlist for the
# proofs is release 1.3's RTL synthesized at 4 banks. Its own checks run on release 1.3's bench
# and the change's layout; the floorplan check stays with the base layout, whose placement the
# change keeps.
ECO ?= waited
ECO_DIR := build/eco/$(ECO)
ECO_FLOW := $(ECO_DIR)/flow
ECO_CONFIG := signoff/tufa_crt_$(ECO).toml
BASE_OUT := build/base/flow
sources_files = $(addprefix $(SOURCES_DIR)/$(1)/,$(MAIN_RTL_FILES))
BASE_MAKE = $(MAKE) --no-print-directory LEVEL=tufa_crt LEVEL_SETTINGS= OUT=$(BASE_OUT) RTL_FILES="$(call sources_files,base)"
ECO_MAKE = $(MAKE) --no-print-directory LEVEL=tufa_crt LEVEL_SETTINGS= OUT=$(ECO_FLOW) METAL_BASE=$(CURDIR)/$(BASE_OUT)/final.odb \
    METAL_EDITS=eco/$(ECO).tcl RTL_FILES="$(call sources_files,release-1.3)" BENCH_DIR=$(ECO_DIR)/bench \
    BENCH_RTL="$(call sources_files,release-1.3)" \
    BENCH_TB="$(SOURCES_DIR)/release-1.3/tb/tufa_ref_pkg.sv $(SOURCES_DIR)/release-1.3/tb/tufa_crt_tb.sv" \
    SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=build/signoff/$(ECO) CHECK_RECORD=$(CURDIR)/$(BASE_OUT)/floorplan.txt \
    SCAN_CHAIN_FILE=$(CURDIR)/$(BASE_OUT)/scan_chains.txt
.PHONY: sources base-final eco-synth eco-layout eco-views eco-signoff eco-bench release-1.3

base-final: sources
	$(BASE_MAKE) final
eco-synth: sources
	$(ECO_MAKE) synth
eco-layout: eco-synth base-final
	$(ECO_MAKE) gds
eco-views: eco-synth base-final
	$(ECO_MAKE) views
eco-bench: sources
	$(ECO_MAKE) bench
eco-signoff: eco-synth base-final
	$(ECO_MAKE) signoff OWN_CHECKS="sim4 check-latency check-scan check-views checks"

# Release 1.3 from a clean tree: release 1.2.1's base layers, the metal-only change and its sign-off
release-1.3: eco-signoff

# Assumed bump feed points of the level for sign-off's power check, written from its settings
.PHONY: bumps
bumps:
	python3 flow/bumps.py $(DIE_WIDTH) $(DIE_HEIGHT) $(BUMP_PITCH) $(BUMP_OFFSET) $(M9_STRAP_GAP) > signoff/$(TOP).bumps.toml

# Picture of a layout's cells and macros; doc/layout.png is the final one, committed for the README.
PICTURE_STAGE ?= final
picture: $(OUT_DIR)/$(PICTURE_STAGE).png

$(OUT_DIR)/%.png: $(OUT_DIR)/%.def flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(OUT_DIR)/picture_$*.log 2>&1 || { tail -5 $(OUT_DIR)/picture_$*.log; exit 1; }

# The committed pictures are older than any build, so they are always copied again.
.PHONY: doc/layout.png doc/layout8.png
doc/layout.png: $(OUT_DIR)/final.png
	cp $< $@

doc/layout8.png:
	$(MAKE) --no-print-directory LEVEL=tufa_crt8 picture
	cp build/flow8/final.png $@

clean:
	rm -rf $(OUT_DIR)

FORCE:
