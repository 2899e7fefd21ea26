# A copy of the final layout in which one XOR2 that drives the D input of a flop on the ungated
# clock is made an XNOR2. The chains and their inverters are untouched, so the scan check must fail
# in capture alone, on that flop in every pattern.
SCAN_DB = $(SCAN_DIR)/gate_changed.odb
SCAN_NETLIST = $(SCAN_DIR)/gate_changed.v

.PHONY: scan-gate-changed
check-scan: scan-gate-changed
scan-gate-changed:
	@mkdir -p $(SCAN_DIR)
	@SCAN_SOURCE_DB=$(OUT_DIR)/final.odb SCAN_CHANGED_DB=$(SCAN_DB) SCAN_CHANGED_NETLIST=$(SCAN_NETLIST) \
	    $(PNR) tests/cases/scan_gate_changed.tcl > $(SCAN_DIR)/gate_changed.log 2>&1 \
	    || { tail -5 $(SCAN_DIR)/gate_changed.log; exit 1; }
	@grep '^changed' $(SCAN_DIR)/gate_changed.log
