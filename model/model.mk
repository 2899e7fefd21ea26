# Murphi models of the credit and waiting protocol

MODEL_OUT := build/model
MODEL_NAMES := tufa_messages tufa_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_OUT)/%)
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }
	@for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  echo "model: $$name exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E '^\s+cover |states, ' $(MODEL_OUT)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	    sed -n '/error trace/,/End of the error trace/p' $(MODEL_OUT)/$$name.log | grep -v ':Undefined$$' | head -400; \
	    echo "model: $$name failed, see $(MODEL_OUT)/$$name.log"; exit 1; \
	  fi; \
	done

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_OUT)/%.c)

$(MODEL_OUT)/%.c: model/%.m
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; } > /dev/null
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
