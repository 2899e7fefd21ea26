# A copy of the LEF abstract in which gnt_valid stands on the west edge instead of the east one,
# at the same height, beside the views rather than among them. The views check must fail in the
# pin edges alone.
VIEWS_LEF = $(OUT_DIR)/tufa_crt_gnt_valid_west.lef

.PHONY: views-pin-moved
check-views: views-pin-moved
views-pin-moved:
	@awk '$$1 == "PIN" && $$2 == "gnt_valid" { inside = 1 } \
	    inside && $$1 == "RECT" { width = $$4 - $$2; $$2 = 0; $$4 = width; moved = 1; $$0 = "        " $$0 } \
	    $$1 == "END" && $$2 == "gnt_valid" { inside = 0 } \
	    { print } \
	    END { exit !moved }' $(VIEWS_DIR)/tufa_crt.lef > $(VIEWS_LEF) \
	    || { echo "FAIL inputs: no gnt_valid pin in $(VIEWS_DIR)/tufa_crt.lef"; exit 1; }
