# The placed database, which has no clock tree yet; the clock tree check must fail.
CHECK_DB = $(OUT_DIR)/place.odb
