# FLAT TIMING, CLOCK TREE AND CELL MIX
# The flat checks read each level's sign-off output (layout/final.v, parasitics/NAME.spef),
# and the cell mix reads the final databases.
STA_DIR ?= $(BUILD_DIR)/sta
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
FLAT_TOP_DIR ?= $(SIGNOFF_DIR)/sopris_rf
FLAT_PARTITION_DIRS ?= rf_slice $(SIGNOFF_DIR)/rf_slice rf_sched $(SIGNOFF_DIR)/rf_sched
SPEF_NAME_slow ?= SS
SPEF_NAME_fast ?= FF
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
TOP_DATABASE ?= $(BUILD_DIR)/sopris_rf/final.odb
PARTITION_DATABASES ?= rf_slice $(BUILD_DIR)/rf_slice/final.odb rf_sched $(BUILD_DIR)/rf_sched/final.odb

# Limits of the specification
INSERTION_LIMIT_PS ?= 595
SKEW_LIMIT_PS ?= 100
SLVT_LIMIT_PCT ?= 32
HOLD_AREA_LIMIT_PCT ?= 10

FLAT_ENV = FLAT_TOP=sopris_rf FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PARTITION_DIRS="$(FLAT_PARTITION_DIRS)" \
  SDC_FILE=$(SDC_DIR)/sopris_rf.sdc NUM_THREADS=$(NUM_THREADS) \
  INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)

# One sta session for each corner and mode. Every session runs, and the target fails if any of
# them ends without its PASS line.
define flat_sessions
	@status=0; \
	for corner in $(2); do \
	  case $$corner in \
	    slow) spef=$(SPEF_NAME_slow) ;; \
	    fast) spef=$(SPEF_NAME_fast) ;; \
	    *) echo "unknown corner $$corner"; exit 1 ;; \
	  esac; \
	  for mode in $(3); do \
	    dir=$(STA_DIR)/$(1)/$$corner-$$mode; \
	    mkdir -p $$dir; \
	    echo "$(1) $$corner $$mode: running, log in $$dir/$(1).log"; \
	    env $(FLAT_ENV) CORNER=$$corner MODE=$$mode SPEF_NAME=$$spef REPORT_DIR=$$dir \
	      sta -no_splash -exit scripts/$(1).tcl > $$dir/$(1).log 2>&1; \
	    result=$$?; \
	    grep -E "^(slow|fast) |: (PASS|FAIL)$$" $$dir/$(1).log; \
	    last=$$(tail -n 1 $$dir/$(1).log); \
	    echo "$$last"; \
	    if [ $$result -ne 0 ] || ! echo "$$last" | grep -q " PASS $$corner"; then status=1; fi; \
	  done; \
	done; \
	exit $$status
endef

.PHONY: flat-timing clock-report cell-mix

flat-timing:
	$(call flat_sessions,flat_timing,$(FLAT_CORNERS),$(FLAT_MODES))

# Insertion delay and skew are judged on the functional clock.
clock-report:
	$(call flat_sessions,clock_report,$(FLAT_CORNERS),func)

cell-mix:
	@mkdir -p $(STA_DIR)/cell_mix
	@env TOP_DATABASE=$(TOP_DATABASE) PARTITION_DATABASES="$(PARTITION_DATABASES)" \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) HOLD_AREA_LIMIT_PCT=$(HOLD_AREA_LIMIT_PCT) \
	  openroad -no_init -exit scripts/cell_mix.tcl > $(STA_DIR)/cell_mix/cell_mix.log 2>&1; \
	  result=$$?; \
	  sed -n '/^level /,$$p' $(STA_DIR)/cell_mix/cell_mix.log; \
	  grep "^Error\|ERROR" $(STA_DIR)/cell_mix/cell_mix.log; \
	  [ $$result -eq 0 ] && [ "$$(tail -n 1 $(STA_DIR)/cell_mix/cell_mix.log)" = "CELL MIX PASS" ]
