# Scan shift and capture of a layout netlist, traced and timed by laypnr and run in poppy

SCAN_DIR ?= $(CURDIR)/build/scancheck
SCAN_STAGE ?= final
SCAN_DB ?= $(OUT_DIR)/$(SCAN_STAGE).odb
SCAN_NETLIST ?= $(if $(filter final,$(SCAN_STAGE)),$(OUT_DIR)/final.v,$(SCAN_DIR)/$(SCAN_STAGE).v)
SCAN_CHAIN_FILE ?= $(OUT_DIR)/scan_chains.txt
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_TIME_LIMIT_S ?= 900
SCAN_PATTERNS ?= 4
# Stuck-at faults forced in the layout netlist for a bad case, one net and its value a line
SCAN_FAULT_FILE ?=

# Timed shift at one corner with its minimum delays. The placed stage has no clock tree yet, so
# it runs without delays (SCAN_CORNER empty), as any stage can.
SCAN_CORNER ?= $(if $(filter place,$(SCAN_STAGE)),,fast)
SCAN_SDF_MTM ?= min
SCAN_SPEF ?= $(if $(filter final,$(SCAN_STAGE)),$(OUT_DIR)/final.spef)

SCAN_CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
    SIMPLE_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
SCAN_FILES := tb/models/fakeregfile_128x64.sv tb/scan_tb.sv checks/scan_capture_map.py

SCAN_SIM_DIR = $(SCAN_DIR)/sim
SCAN_TIMING = $(if $(SCAN_CORNER),-sdf_mtm $(SCAN_SDF_MTM) -sdf scan_tb.dut=$(SCAN_SIM_DIR)/delays.sdf \
    -tchk_report $(SCAN_SIM_DIR)/timing_checks.txt,-nospecify)

.PHONY: scan-netlist check-scan

# The flow's own netlists are read where they are, because their rules would run the flow again.
# Another stage's netlist is written here: make scan-netlist SCAN_STAGE=place
scan-netlist:
	@mkdir -p $(SCAN_DIR)
	@if [ ! -f $(SCAN_DB) ]; then echo "FAIL inputs: $(SCAN_DB) does not exist"; echo "scan check: FAIL"; exit 1; fi
	@NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(SCAN_DIR)/$(SCAN_STAGE).v timeout 300 $(PNR) checks/stage_netlist.tcl \
	    > $(SCAN_DIR)/netlist_$(SCAN_STAGE).log 2>&1 \
	    || { tail -5 $(SCAN_DIR)/netlist_$(SCAN_STAGE).log; echo "scan check: FAIL"; exit 1; }

# The chains traced in the database must match the stitching record (SCAN_CHAIN_FILE) flop by
# flop, and the shift expects the lengths and inversions of that record. Each capture pattern
# is then loaded, clocked once in functional mode and unloaded, and compared with the level's
# RTL (RTL_FILES) beside it in the same run, into which the loaded state is put by name.
# The loaded states are random and mostly unreachable, so the RTL's assertions are left out.
# The platform models the RVT cells only. The LVT and SLVT cells have the same functions, so the
# netlist and delays that are simulated name their RVT twins.
check-scan: $(if $(filter $(SCAN_DIR)/$(SCAN_STAGE).v,$(SCAN_NETLIST)),scan-netlist) $(RTL_FILES)
	@mkdir -p $(SCAN_SIM_DIR); start=$$(date +%s); \
	finish() { echo "scan check ($(SCAN_STAGE), $(or $(SCAN_CORNER),no) delays, $$(( $$(date +%s) - start )) s): $$1"; \
	    [ $$1 = PASS ]; exit $$?; }; \
	for input in $(SCAN_DB) $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_SPEF) $(SCAN_CELL_MODELS) $(SCAN_FILES) $(RTL_FILES) \
	    $(SCAN_FAULT_FILE); do \
	    [ -f $$input ] || { echo "FAIL inputs: $$input does not exist"; finish FAIL; }; \
	done; \
	rm -f $(SCAN_DIR)/expected_chains.txt $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/delays.sdf \
	    $(SCAN_SIM_DIR)/timing_checks.txt $(SCAN_SIM_DIR)/scan_capture_map.svh; \
	\
	SCAN_DB=$(SCAN_DB) SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) SCAN_EXPECT=$(SCAN_DIR)/expected_chains.txt \
	    timeout 300 $(PNR) checks/scan_chains.tcl > $(SCAN_DIR)/trace.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(SCAN_DIR)/trace.log; \
	[ $$status -eq 0 ] && tail -1 $(SCAN_DIR)/trace.log | grep -qx 'scan chain trace: PASS' \
	    || { tail -1 $(SCAN_DIR)/trace.log; finish FAIL; }; \
	sed -E -e 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' -e 's/^module $(TOP) /module $(TOP)_layout /' \
	    $(SCAN_NETLIST) > $(SCAN_SIM_DIR)/netlist.v || finish FAIL; \
	[ "$$(grep -c '^module ' $(SCAN_SIM_DIR)/netlist.v)" = 1 ] && grep -q '^module $(TOP)_layout ' $(SCAN_SIM_DIR)/netlist.v \
	    || { echo "FAIL inputs: $(SCAN_NETLIST) is not one flat module $(TOP)"; finish FAIL; }; \
	SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) SCAN_NETLIST=$(SCAN_SIM_DIR)/netlist.v SCAN_RTL_FILES="$(RTL_FILES)" \
	    SCAN_FAULT_FILE=$(SCAN_FAULT_FILE) SCAN_CAPTURE_MAP=$(SCAN_SIM_DIR)/scan_capture_map.svh python3 checks/scan_capture_map.py || finish FAIL; \
	\
	if [ -n "$(SCAN_CORNER)" ]; then \
	    SCAN_DB=$(SCAN_DB) SCAN_SPEF=$(SCAN_SPEF) VIEW_CORNER=$(SCAN_CORNER) SCAN_THREADS=$(SCAN_THREADS) \
	        SCAN_SDF=$(SCAN_SIM_DIR)/delays_$(SCAN_CORNER).sdf timeout 600 $(PNR) checks/scan_sdf.tcl \
	        > $(SCAN_SIM_DIR)/sdf.log 2>&1 && [ -s $(SCAN_SIM_DIR)/delays_$(SCAN_CORNER).sdf ] \
	        || { tail -5 $(SCAN_SIM_DIR)/sdf.log; echo "FAIL delays: no SDF written"; finish FAIL; }; \
	    sed -E 's/(CELLTYPE "[A-Za-z0-9]+_ASAP7_75t_)S?L"/\1R"/' $(SCAN_SIM_DIR)/delays_$(SCAN_CORNER).sdf \
	        > $(SCAN_SIM_DIR)/delays.sdf || finish FAIL; \
	    rm -f $(SCAN_SIM_DIR)/delays_$(SCAN_CORNER).sdf; \
	fi; \
	printf -- '-v %s\n' $(SCAN_CELL_MODELS) > $(SCAN_SIM_DIR)/files.f; \
	printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) >> $(SCAN_SIM_DIR)/files.f; \
	printf '%s\n' +incdir+$(SCAN_SIM_DIR) $(abspath tb/models/fakeregfile_128x64.sv $(RTL_FILES)) \
	    $(SCAN_SIM_DIR)/netlist.v $(abspath tb/scan_tb.sv) >> $(SCAN_SIM_DIR)/files.f; \
	timeout $(SCAN_TIME_LIMIT_S) poppy sim -f $(SCAN_SIM_DIR)/files.f --top scan_tb --timescale 1ns/1ps \
	    $(SCAN_TIMING) --no-assert -G CHAINS=$$(( $(SCAN_CHAINS_CLK) + $(SCAN_CHAINS_HCLK) )) -G PATTERNS=$(SCAN_PATTERNS) \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(SCAN_SIM_DIR)/cache \
	    +chains=$(SCAN_DIR)/expected_chains.txt +record=$(SCAN_CHAIN_FILE) +seed=$(SCAN_SEED) \
	    > $(SCAN_SIM_DIR)/scan.log 2>&1; status=$$?; \
	\
	if [ -n "$(SCAN_CORNER)" ]; then \
	    annotation=$$(grep -m 1 '^\[sdf\]' $(SCAN_SIM_DIR)/scan.log); \
	    if echo "$$annotation" | grep -qE 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
	        && echo "$$annotation" | grep -qE 'IOPATH ([0-9]+) \(\1 applied\)' \
	        && echo "$$annotation" | grep -q ' 0 unresolved)' \
	        && echo "$$annotation" | grep -q 'skipped constructs 0; parse errors 0;'; then \
	        echo "PASS delays: $(SCAN_CORNER) corner, $(SCAN_SDF_MTM) values, $$(echo "$$annotation" | grep -oE 'cells [0-9]+')"; \
	    else \
	        echo "FAIL delays: the SDF was not annotated in full: $${annotation:-no annotation line}"; status=1; \
	    fi; \
	    checks=$$(grep -m 1 '^\[tchk\]' $(SCAN_SIM_DIR)/scan.log); \
	    if echo "$$checks" | grep -qE ': 0 violation\(s\)'; then \
	        echo "PASS timing checks: no violation"; \
	    else \
	        echo "FAIL timing checks: $${checks:-no summary line}, listed in $(SCAN_SIM_DIR)/timing_checks.txt"; status=1; \
	    fi; \
	fi; \
	grep -E '^(PASS|FAIL|  chain|  flop)' $(SCAN_SIM_DIR)/scan.log; \
	[ $$status -eq 124 ] && echo "FAIL simulation: no end after $(SCAN_TIME_LIMIT_S) s"; \
	[ $$status -eq 0 ] && grep -qx 'scan check: PASS' $(SCAN_SIM_DIR)/scan.log \
	    && ! grep -q '^FAIL' $(SCAN_SIM_DIR)/scan.log && finish PASS; \
	tail -3 $(SCAN_SIM_DIR)/scan.log; finish FAIL
