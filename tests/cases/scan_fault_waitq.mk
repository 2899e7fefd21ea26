# The waiting table's link decoder behind register file 5, which feeds the walk's next flag of the
# upper half, a net held at 1. Capture runs twelve patterns without delays, so that the targeted
# link words come clean once and with each of the five check bits flipped once.
SCAN_DIR := $(CURDIR)/build/scanfault_waitq$(if $(filter tufa_crt8,$(LEVEL)),8)
SCAN_CORNER :=
SCAN_PATTERNS = 12
SCAN_FAULT_MACRO = u_waitq.g_ram[5].u_ram.u_macro
SCAN_FAULT_FLAG = u_waitq.half_next_q[1]
SCAN_FAULT_EXCLUDE = u_waitq.half_data_q[1]
SCAN_FAULT_VALUE = 1
include tests/cases/scan_decoder_fault.mk
