# A copy of the stitching record in which flops 500 and 501 of chain 7 trade places. Length, tail
# and inversion stay as they were, so the scan check must fail in the trace of chain 7 alone.
SWAP_RECORD := $(SCAN_CHAIN_FILE)
SWAP_SOURCE = $(or $(SWAP_RECORD),$(OUT_DIR)/scan_chains.txt)
override SCAN_CHAIN_FILE = $(SCAN_DIR)/scan_chains_swapped.txt

.PHONY: scan-record-swapped
check-scan: scan-record-swapped
scan-record-swapped:
	@mkdir -p $(SCAN_DIR)
	@awk '$$1 == "chain" && $$2 == 7 && $$3 == "flop" && $$4 == 500 { held = $$0; next } \
	    $$1 == "chain" && $$2 == 7 && $$3 == "flop" && $$4 == 501 && held != "" { \
	        sub(/ 501 /, " 500 "); print; sub(/ 500 /, " 501 ", held); $$0 = held; swapped = 1 } \
	    { print } \
	    END { exit !swapped }' $(SWAP_SOURCE) > $(SCAN_CHAIN_FILE) \
	    || { echo "FAIL inputs: no flops 500 and 501 of chain 7 in $(SWAP_SOURCE)"; exit 1; }
