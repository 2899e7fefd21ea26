# A netlist copy in which chain 3 is one flop short, because its tail flop bypasses the flop
# before it. The chains are traced in the unchanged database, so the scan check must fail in the
# shift of chain 3 alone.
SCAN_NETLIST = $(SCAN_DIR)/chain_3_short.v

.PHONY: scan-chain-short
check-scan: scan-chain-short
scan-chain-short:
	@mkdir -p $(SCAN_DIR)
	@SCAN_DB=$(SCAN_DB) SCAN_SHORT_NETLIST=$(SCAN_NETLIST) $(PNR) tests/cases/scan_chain_short.tcl \
	    > $(SCAN_DIR)/chain_3_short.log 2>&1 || { tail -5 $(SCAN_DIR)/chain_3_short.log; exit 1; }
