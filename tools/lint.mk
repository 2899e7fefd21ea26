# Lint and elaboration of the RTL at both bank counts the plan allows

LINT_MODELS := tb/models/icg_model.sv tb/models/fakeregfile_128x64.sv

.PHONY: lint-banks
lint-banks:
	@for banks in 4 8; do \
	    gatesyn lint --top tufa_crt --rules chip $(LINT_MODELS:%=--ours %) -G NUM_BANKS=$$banks $(MAIN_RTL_FILES) \
	        > build/lint-$$banks.log 2>&1 || { tail -20 build/lint-$$banks.log; echo "lint at NUM_BANKS=$$banks failed"; exit 1; }; \
	    echo "lint at NUM_BANKS=$$banks passed"; \
	done
