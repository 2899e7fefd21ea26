# Bad case of the scan check: one stuck-at fault inside the ECC decoder behind one register file,
# found by tests/cases/scan_decoder_fault.tcl in the routed layout and forced in its netlist.
# Capture must catch it. The fault's case sets the register file, the flag register and the
# data registers whose logic is not the decoder's.
SCAN_FAULT_FILE = $(SCAN_DIR)/fault.txt
SCAN_FAULT_VALUE ?= 0
SCAN_FAULT_EXCLUDE ?=

.PHONY: scan-decoder-fault
check-scan: scan-decoder-fault
scan-decoder-fault:
	@mkdir -p $(SCAN_DIR)
	@SCAN_SOURCE_DB=$(SCAN_DB) SCAN_FAULT_FILE=$(SCAN_FAULT_FILE) SCAN_FAULT_MACRO='$(SCAN_FAULT_MACRO)' \
	    SCAN_FAULT_FLAG='$(SCAN_FAULT_FLAG)' SCAN_FAULT_EXCLUDE='$(SCAN_FAULT_EXCLUDE)' \
	    SCAN_FAULT_VALUE=$(SCAN_FAULT_VALUE) $(PNR) tests/cases/scan_decoder_fault.tcl > $(SCAN_DIR)/fault.log 2>&1 \
	    || { tail -5 $(SCAN_DIR)/fault.log; exit 1; }
	@grep '^decoder of' $(SCAN_DIR)/fault.log
