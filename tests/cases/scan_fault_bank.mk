# Bank 1's decoder behind way 2, a syndrome net held at 0; capture runs eight patterns without delays.
SCAN_DIR := $(CURDIR)/build/scanfault_bank$(if $(filter tufa_crt8,$(LEVEL)),8)
SCAN_CORNER :=
SCAN_PATTERNS = 8
SCAN_FAULT_MACRO = g_bank[1].u_bank.g_way[2].u_ram.u_macro
SCAN_FAULT_FLAG = g_bank[1].u_bank.uncorrectable5_q[2]
SCAN_FAULT_VALUE = 0
include tests/cases/scan_decoder_fault.mk
