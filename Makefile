NUM_THREADS ?= 4
# A level's own count, NUM_THREADS_rf_slice for instance, replaces it for that level's stages.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
SDC_DIR ?= constraints
MODE ?= func
PYTHON_EXE ?= python3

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
	@hash=$$(sha256sum $(filter-out FORCE,$^) $(2) | cut -d" " -f1 | sha256sum | cut -d" " -f1); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
	  echo "$* $(1): inputs unchanged"; \
	else \
	  rm -f $@; \
	  echo "$* $(1): running, log in $(@D)/$(1).log"; \
	  start=$$(date +%s); \
	  if env LEVEL=$* OUT_DIR=$(@D) SDC_FILE=$(SDC_DIR)/$*.sdc NUM_THREADS=$(or $(NUM_THREADS_$*),$(NUM_THREADS)) \
	    $(3) > $(@D)/$(1).log 2>&1; then \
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

.PHONY: FORCE all-place ci ci-place $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) cts-$(level) grt-$(level) route-$(level) eco-$(level) final-$(level)) \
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
	$(call run_stage,place,$(SETUP) flow/place.tcl flow/clock_gate_split.tcl flow/scan.tcl $(SDC_DIR)/$*.sdc,openroad -no_init -exit flow/place.tcl)

# CLOCK TREE AND ROUTING
# These stages time the slow and fast corners together.
STAGE_CORNERS = CORNERS="slow fast"
CLOCK_SCRIPTS_rf_slice = flow/clock_gates.tcl flow/clock_repeaters.tcl
CLOCK_SCRIPTS_rf_sched = flow/clock_gates.tcl
CLOCK_SCRIPTS_sopris_rf = flow/clock_trunk.tcl

$(BUILD_DIR)/%/cts.sha: $(BUILD_DIR)/%/place.sha FORCE
	$(call run_stage,cts,$(SETUP) flow/cts.tcl flow/clock_arrival.tcl $(CLOCK_SCRIPTS_$*) flow/scan_report.tcl $(SDC_DIR)/$*.sdc,$(STAGE_CORNERS) openroad -no_init -exit flow/cts.tcl)

$(BUILD_DIR)/%/grt.sha: $(BUILD_DIR)/%/cts.sha FORCE
	$(call run_stage,grt,$(SETUP) flow/global_route.tcl $(SDC_DIR)/$*.sdc,$(STAGE_CORNERS) openroad -no_init -exit flow/global_route.tcl)

$(BUILD_DIR)/%/route.sha: $(BUILD_DIR)/%/grt.sha FORCE
	$(call run_stage,route,$(SETUP) flow/detail_route.tcl flow/sram_bands.tcl $(SDC_DIR)/$*.sdc,$(STAGE_CORNERS) openroad -no_init -exit flow/detail_route.tcl)

# FINAL VIEWS AND GDS
# The SRAM has no layout in the kit, so its cell stays empty in the GDS.
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
rf_slice_GDS = $(CELL_GDS)
rf_sched_GDS = $(CELL_GDS)
sopris_rf_GDS = $(CELL_GDS) $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/final.gds)
rf_slice_LEFS = $(CELL_LEFS)
rf_sched_LEFS = $(CELL_LEFS)
sopris_rf_LEFS = $(CELL_LEFS) $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/$(partition).lef)

define write_gds
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
  --output $(BUILD_DIR)/$(1)/klayout.lyt --lef-files $($(1)_LEFS) --reference-dir $(BUILD_DIR)/$(1) && \
GDS_ALLOW_EMPTY=fakeram7_64x256 klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD_DIR)/$(1)/final.def \
  -rd in_files="$($(1)_GDS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/$(1)/final.gds \
  -rd tech_file=$(BUILD_DIR)/$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py
endef

$(BUILD_DIR)/%/eco.sha: $(BUILD_DIR)/%/route.sha FORCE
	$(call run_stage,eco,$(SETUP) flow/eco.tcl flow/eco_swap.tcl flow/eco_apply.tcl flow/eco_hold.tcl flow/eco_fill.tcl flow/eco_setup.tcl flow/eco_reroute.tcl flow/sram_bands.tcl $(SDC_DIR)/$*.sdc,$(STAGE_CORNERS) openroad -no_init -exit flow/eco.tcl)

$(BUILD_DIR)/%/final.sha: $(BUILD_DIR)/%/eco.sha FORCE
	$(call run_stage,final,$(SETUP) flow/final.tcl $(SDC_DIR)/$*.sdc $($*_GDS),$(STAGE_CORNERS) sh -c 'openroad -no_init -exit flow/final.tcl && $(call write_gds,$*)')

# ABSTRACTS
# One session for each corner, since a view written with both corners loaded takes the slow clock-to-output.
$(BUILD_DIR)/%/abstract.sha: $(BUILD_DIR)/%/final.sha FORCE
	$(call run_stage,abstract,$(SETUP) flow/abstract.tcl flow/partition_insertion.tcl flow/clock_arrival.tcl $(SDC_DIR)/$*.sdc,sh -c 'for corner in slow typical fast; do CORNER=$$corner openroad -no_init -exit flow/abstract.tcl || exit 1; done && openroad -no_init -exit flow/partition_insertion.tcl')

# BUS ROUTE OF THE EMPTY SLICE
$(BUILD_DIR)/rf_slice/busroute.sha: $(BUILD_DIR)/%/busroute.sha: $(BUILD_DIR)/%/floorplan.sha FORCE
	$(call run_stage,busroute,$(SETUP) flow/slice_bus_route.tcl flow/outline.tcl,openroad -no_init -exit flow/slice_bus_route.tcl)

# LEVEL TARGETS
$(foreach level,$(LEVELS),synth-$(level)): synth-%: $(BUILD_DIR)/%/synth.sha
$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%: $(BUILD_DIR)/%/floorplan.sha
$(foreach level,$(LEVELS),place-$(level)): place-%: $(BUILD_DIR)/%/place.sha
$(foreach level,$(LEVELS),cts-$(level)): cts-%: $(BUILD_DIR)/%/cts.sha
$(foreach level,$(LEVELS),grt-$(level)): grt-%: $(BUILD_DIR)/%/grt.sha
$(foreach level,$(LEVELS),route-$(level)): route-%: $(BUILD_DIR)/%/route.sha
$(foreach level,$(LEVELS),eco-$(level)): eco-%: $(BUILD_DIR)/%/eco.sha
$(foreach level,$(LEVELS),final-$(level)): final-%: $(BUILD_DIR)/%/final.sha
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
include scripts/sta.mk
include scripts/scan_shift.mk

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on each level and the
# project's own checks. One make with SIGNOFF_PARALLEL jobs runs them all: the partitions are
# built side by side, and a partition's sign-off runs while the top is built. A sign-off run
# always leaves its folder and a .done file with its exit status and verdict, so that the flat
# checks, which read its netlist and SPEF, run whatever the verdict. Every check runs, and the
# target fails if any of them failed.
SIGNOFF_PARALLEL ?= 3
SIGNOFF_JOBS ?= 4
SIGNOFF_JOBS_sopris_rf ?= 12
SIGNOFF_OUT = $(BUILD_DIR)/signoff
SIGNOFF_CHECKS = signoff-rf_slice signoff-rf_sched signoff-sopris_rf flat-timing clock-report cell-mix scan-shift xcheck \
  views insertion-report pin-order
OWN_CHECKS = flat-timing clock-report cell-mix scan-shift xcheck views insertion-report pin-order
SIGNOFF_RUNS = $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level).done)
FINAL_STAMPS = $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.sha)

.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))
$(SIGNOFF_OUT)/%.done: $(BUILD_DIR)/%/final.sha
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $@
	@echo "$* signoff: running, log in $(SIGNOFF_OUT)/$*.log"
	@signoff run signoff/$*.toml -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_JOBS)) --out $(SIGNOFF_OUT)/$* \
	  > $(SIGNOFF_OUT)/$*.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_OUT)/$*.log | tail -n 1); \
	  echo "$$status $${verdict:-no verdict line}" > $@; \
	  echo "$* signoff: exit $$status, $${verdict:-no verdict line}"

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: $(SIGNOFF_OUT)/%.done
	@tail -n 40 $(SIGNOFF_OUT)/$*.log
	@grep -Eq '^0 SIGNOFF PASS' $<

# Each check's marker is made when the check passes, and a level's sign-off passes only on
# SIGNOFF PASS: an OPEN verdict, with failed checks on the pending list, fails the target. The
# flat checks wait for every sign-off run.
$(SIGNOFF_OUT)/status/signoff-%: $(SIGNOFF_OUT)/%.done
	@mkdir -p $(@D)
	@grep -Eq '^0 SIGNOFF PASS' $< && touch $@

$(SIGNOFF_OUT)/status/flat-timing $(SIGNOFF_OUT)/status/clock-report $(SIGNOFF_OUT)/status/insertion-report: $(SIGNOFF_RUNS)
$(SIGNOFF_OUT)/status/cell-mix $(SIGNOFF_OUT)/status/scan-shift $(SIGNOFF_OUT)/status/pin-order: $(FINAL_STAMPS)
# The views write the top's timing view and every level's SPEF, so they follow the sign-off runs
# rather than compete with the top's drc for memory.
$(SIGNOFF_OUT)/status/views: $(SIGNOFF_RUNS)
$(foreach check,$(OWN_CHECKS),$(SIGNOFF_OUT)/status/$(check)):
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory $(@F) > $(SIGNOFF_OUT)/$(@F).log 2>&1; status=$$?; \
	  tail -n 20 $(SIGNOFF_OUT)/$(@F).log; \
	  [ $$status -eq 0 ] && touch $@

signoff:
	@rm -rf $(SIGNOFF_OUT)/status
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(foreach check,$(SIGNOFF_CHECKS),$(SIGNOFF_OUT)/status/$(check)); \
	failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  [ -f $(SIGNOFF_OUT)/status/$$check ] || failed="$$failed $$check"; \
	done; \
	for level in $(LEVELS); do \
	  echo "$$level: $$(cat $(SIGNOFF_OUT)/$$level.done 2>/dev/null || echo 'not run')"; \
	done; \
	echo "make signoff: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

# The feed points in the top's sign-off configuration are generated from its floorplan. This fails
# when the committed points differ from those of the current grid.
.PHONY: signoff-sources
signoff-sources: $(BUILD_DIR)/sopris_rf/floorplan.sha
	DATABASE=$(BUILD_DIR)/sopris_rf/floorplan.odb DEF=$(BUILD_DIR)/sopris_rf/floorplan.def \
	  openroad -no_init -exit scripts/write_def.tcl > $(BUILD_DIR)/sopris_rf/floorplan_def.log 2>&1
	python3 scripts/bump_sources.py $(BUILD_DIR)/sopris_rf/floorplan.def > $(BUILD_DIR)/sopris_rf/bump_sources.toml
	sed -n '/^# 16 um pads/,$$p' signoff/sopris_rf.toml | diff -q - $(BUILD_DIR)/sopris_rf/bump_sources.toml
include scripts/handoff.mk
include scripts/views.mk
