# Testbench runs: poppy verilate (two-state, as sign-off runs the bench) and poppy sim (four-state)

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.833
BENCH_RTL ?= rtl/tufa_pkg.sv $(filter-out rtl/tufa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := tb/models/fakeregfile_128x64.sv tb/models/icg_model.sv
BENCH_TB ?= tb/tufa_ref_pkg.sv tb/tufa_crt_tb.sv
# TUFA_CRT8 builds the bench and the design at eight banks
BENCH_DEFINES ?=
BENCH_FILES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

# One word a run, plusargs joined by commas
BENCH_RUNS := test=workload test=one_context test=latency test=waiting test=limits test=errors \
    test=backpressure test=resets test=csr test=random,seed=1 test=hazards test=random,seed=2

# The four-state run and the outputs it watches are fixed in the testbench
SIM4_RUN := test=latency

VERILATOR_BIN := $(BENCH_DIR)/verilator/Vtufa_crt_tb

.PHONY: bench bench-sim sim4

$(VERILATOR_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/verilator
	poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    $(addprefix +define+,$(BENCH_DEFINES)) --top-module tufa_crt_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator/obj \
	    -o $(abspath $(VERILATOR_BIN)) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

# A run passes when it exits cleanly, prints no BENCH FAIL and its last line is BENCH PASS.
# $(1) tool name, $(2) command before the plusargs, $(3) log folder
define bench_runs
	@mkdir -p $(3); failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	    log=$(3)/$$run.log; \
	    start=$$(date +%s.%N); \
	    $(2) $$args > $$log 2>&1; rc=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	    if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-22s %s %6.1f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE' $$log | grep -v 'FIGURE cycles' | cut -d' ' -f2- | paste -sd, -)"; \
	done; \
	printf '$(1) total %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed, logs in $(3)"; exit 1; fi
endef

bench: $(VERILATOR_BIN)
	$(call bench_runs,verilate,$(VERILATOR_BIN),$(BENCH_DIR)/verilator)

$(BENCH_DIR)/poppy/files.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(addprefix +define+,$(BENCH_DEFINES)) $(abspath $(BENCH_FILES)) > $@

POPPY_SIM = poppy sim -f $(BENCH_DIR)/poppy/files.f --top tufa_crt_tb --timescale 1ns/1ps \
    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache

bench-sim: $(BENCH_DIR)/poppy/files.f
	$(call bench_runs,poppy,$(POPPY_SIM),$(BENCH_DIR)/poppy)

# Four states from X: the testbench fails a run in which req_ready, ret_ready,
# gnt_valid, ahb_hreadyout or ahb_hresp is X or Z after reset.
SIM4_FILES ?= $(BENCH_DIR)/poppy/files.f

sim4: $(BENCH_DIR)/poppy/files.f
	@mkdir -p $(BENCH_DIR)/sim4
	@run=$(SIM4_RUN); \
	poppy sim -f $(SIM4_FILES) --top tufa_crt_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) \
	    --build-threads $(BENCH_THREADS) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/sim4/sim4.log 2>&1; rc=$$?; \
	last=$$(grep -v '^\s*$$' $(BENCH_DIR)/sim4/sim4.log | tail -n 1); \
	if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/sim4/sim4.log; then \
	    echo "sim4 PASS"; \
	else \
	    grep -m 5 -E 'MISMATCH|rror' $(BENCH_DIR)/sim4/sim4.log; echo "sim4 FAIL, log in $(BENCH_DIR)/sim4/sim4.log"; exit 1; \
	fi
