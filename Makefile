NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
SDC_DIR ?= constraints
MODE ?= func

export FLOW_HOME PLATFORM_DIR NUM_THREADS BUILD_DIR MODE

LEVELS = rf_slice rf_sched sopris_rf
PARTITIONS = rf_slice rf_sched

# RTL
WRAPPERS = rtl/rf_sram.sv rtl/rf_clock_gate.sv rtl/rf_sync.sv
rf_slice_RTL = rtl/rf_pkg.sv $(sort $(wildcard rtl/rf_slice*.sv)) $(WRAPPERS)
rf_sched_RTL = rtl/rf_pkg.sv $(sort $(wildcard rtl/rf_sched*.sv)) $(WRAPPERS)
sopris_rf_RTL = rtl/rf_pkg.sv $(sort $(filter-out rtl/rf_pkg.sv,$(wildcard rtl/*.sv)))

SETUP = flow/libraries.tcl flow/setup.tcl

# STAGE RUNNER
# A stage runs only when the hash of its inputs differs from the one in its stamp. Each stamp
# is an input of the next stage, so unchanged content is never rebuilt, whatever the file dates.
define run_stage
	@mkdir -p $(@D)
	@hash=$$(sha256sum $(filter-out FORCE,$^) $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
	  echo "$* $(1): inputs unchanged"; \
	else \
	  rm -f $@; \
	  echo "$* $(1): running, log in $(@D)/$(1).log"; \
	  start=$$(date +%s); \
	  if env LEVEL=$* OUT_DIR=$(@D) SDC_FILE=$(SDC_DIR)/$*.sdc $(3) > $(@D)/$(1).log 2>&1; then \
	    echo $$hash > $@; \
	    echo "$* $(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(@D)/$(1).log; \
	    echo "$* $(1): FAILED"; \
	    exit 1; \
	  fi; \
	fi
endef

# Stamps of stages between two targets are kept, or make would delete them as intermediate files.
.SECONDARY:

.PHONY: FORCE all-place ci ci-place $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level)) \
  $(foreach partition,$(PARTITIONS),abstract-$(partition)) busroute-rf_slice

# SYNTHESIS
$(BUILD_DIR)/%/synth.sha: FORCE
	$(call run_stage,synth,$($*_RTL) flow/synth.tcl flow/libraries.tcl,RTL_FILES="$($*_RTL)" yosys -c flow/synth.tcl)

# FLOORPLAN
$(BUILD_DIR)/%/floorplan.sha: $(BUILD_DIR)/%/synth.sha FORCE
	$(call run_stage,floorplan,$(SETUP) flow/floorplan.tcl flow/outline.tcl flow/$*.tcl $(SDC_DIR)/$*.sdc,openroad -no_init -exit flow/floorplan.tcl)

$(BUILD_DIR)/sopris_rf/floorplan.sha: $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/abstract.sha)

# PLACEMENT
$(BUILD_DIR)/%/place.sha: $(BUILD_DIR)/%/floorplan.sha FORCE
	$(call run_stage,place,$(SETUP) flow/place.tcl flow/scan.tcl $(SDC_DIR)/$*.sdc,openroad -no_init -exit flow/place.tcl)

# ABSTRACTS
# One session for each corner, since a view written with both corners loaded takes the slow clock-to-output.
$(BUILD_DIR)/%/abstract.sha: $(BUILD_DIR)/%/place.sha FORCE
	$(call run_stage,abstract,$(SETUP) flow/abstract.tcl $(SDC_DIR)/$*.sdc,sh -c 'CORNER=slow openroad -no_init -exit flow/abstract.tcl && CORNER=fast openroad -no_init -exit flow/abstract.tcl')

# BUS ROUTE OF THE EMPTY SLICE
$(BUILD_DIR)/rf_slice/busroute.sha: $(BUILD_DIR)/%/busroute.sha: $(BUILD_DIR)/%/floorplan.sha FORCE
	$(call run_stage,busroute,$(SETUP) flow/slice_bus_route.tcl flow/outline.tcl,openroad -no_init -exit flow/slice_bus_route.tcl)

# LEVEL TARGETS
$(foreach level,$(LEVELS),synth-$(level)): synth-%: $(BUILD_DIR)/%/synth.sha
$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%: $(BUILD_DIR)/%/floorplan.sha
$(foreach level,$(LEVELS),place-$(level)): place-%: $(BUILD_DIR)/%/place.sha
$(foreach partition,$(PARTITIONS),abstract-$(partition)): abstract-%: $(BUILD_DIR)/%/abstract.sha
busroute-rf_slice: $(BUILD_DIR)/rf_slice/busroute.sha

all-place: place-rf_slice place-rf_sched place-sopris_rf

# CI
# The test command: every step runs, and the summary line counts them.
ci:
	bash scripts/ci.sh

ci-place: place-rf_slice
	@env LEVEL=rf_slice OUT_DIR=$(BUILD_DIR)/rf_slice SDC_FILE=$(SDC_DIR)/rf_slice.sdc \
	  openroad -no_init -exit flow/check_place.tcl > $(BUILD_DIR)/rf_slice/check_place.log 2>&1; \
	  status=$$?; \
	  grep -v "STA-1212" $(BUILD_DIR)/rf_slice/check_place.log | grep "FLW\|Error"; \
	  exit $$status

# PROJECT CHECKS
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sopris_rf.json"))["files"]))')

.PHONY: xcheck $(foreach level,$(LEVELS),check-plan-$(level))
xcheck:
	@mkdir -p $(BUILD_DIR)/xcheck
	iverilog -g2012 -o $(BUILD_DIR)/xcheck/xcheck.vvp -s reset_xcheck_tb \
	  $(DESIGN_FILES) $(wildcard sim/*.sv) scripts/reset_xcheck_tb.sv 2> $(BUILD_DIR)/xcheck/iverilog.log
	vvp -n $(BUILD_DIR)/xcheck/xcheck.vvp > $(BUILD_DIR)/xcheck/xcheck.log
	@cat $(BUILD_DIR)/xcheck/xcheck.log
	@grep -q '^XCHECK PASS' $(BUILD_DIR)/xcheck/xcheck.log

$(foreach level,$(LEVELS),check-plan-$(level)): check-plan-%: $(BUILD_DIR)/%/place.sha
	LEVEL=$* DATABASE=$(BUILD_DIR)/$*/place.odb openroad -no_init -exit scripts/check_plan.tcl \
	  > $(BUILD_DIR)/$*/check_plan.log 2>&1; status=$$?; \
	  grep -E "^(PLAN|chain|utilization|scan|pins|outline|cells inside)" $(BUILD_DIR)/$*/check_plan.log; \
	  grep -q "^PLAN CHECK PASS" $(BUILD_DIR)/$*/check_plan.log && [ $$status -eq 0 ]

include model/model.mk
