# SCAN SHIFT SIMULATION
SCAN_TOP ?= sopris_rf
SCAN_LEVELS ?= sopris_rf rf_slice rf_sched
SCAN_NETLISTS ?= $(foreach level,$(SCAN_LEVELS),$(BUILD_DIR)/$(level)/final.v)
SCAN_REPORTS ?= $(foreach level,$(SCAN_LEVELS),$(level)=$(BUILD_DIR)/$(level)/scan_chains.rpt)
SCAN_SHIFT_DIR ?= $(BUILD_DIR)/scan_shift

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(SCAN_SHIFT_DIR)
	@python3 scripts/scan_shift.py --top $(SCAN_TOP) --netlists $(SCAN_NETLISTS) --reports $(SCAN_REPORTS) \
	  --work-dir $(SCAN_SHIFT_DIR) \
	  > $(SCAN_SHIFT_DIR)/scan_shift.log 2>&1; status=$$?; cat $(SCAN_SHIFT_DIR)/scan_shift.log; exit $$status
