# HAND-OFF VIEWS
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS = slow fast
VIEWS_TIMEOUT ?= 7200
PARTITION_ABSTRACTS = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/abstract.sha)

.PHONY: views abstract-sopris_rf model-compare

# The top's views are written on the partitions' Liberty views, so their stamps are inputs of its
# stages. The top is handed off at the slow and fast corners only, so it gets no typical view.
$(BUILD_DIR)/sopris_rf/abstract.sha: $(BUILD_DIR)/%/abstract.sha: $(BUILD_DIR)/%/final.sha $(PARTITION_ABSTRACTS) FORCE
	$(call run_stage,abstract,$(SETUP) flow/abstract.tcl $(SDC_DIR)/$*.sdc,sh -c 'for corner in $(VIEW_CORNERS); do CORNER=$$corner timeout $(VIEWS_TIMEOUT) openroad -no_init -exit flow/abstract.tcl || exit 1; done')

abstract-sopris_rf: $(BUILD_DIR)/sopris_rf/abstract.sha

# PARASITICS
$(BUILD_DIR)/%/spef.sha: $(BUILD_DIR)/%/final.sha FORCE
	$(call run_stage,spef,$(SETUP) scripts/write_spef.tcl,sh -c 'for corner in $(VIEW_CORNERS); do CORNER=$$corner timeout $(VIEWS_TIMEOUT) openroad -no_init -exit scripts/write_spef.tcl || exit 1; done')

$(BUILD_DIR)/sopris_rf/spef.sha: $(PARTITION_ABSTRACTS)

# FOLDER AND MANIFEST
VIEW_STAMPS = $(foreach level,$(LEVELS),$(foreach stage,final abstract spef,$(BUILD_DIR)/$(level)/$(stage).sha))

views: $(VIEW_STAMPS)
	@env BUILD_DIR=$(BUILD_DIR) VIEWS_DIR=$(VIEWS_DIR) LEVELS="$(LEVELS)" VIEW_CORNERS="$(VIEW_CORNERS)" \
	  bash scripts/views.sh

# MODEL AGAINST FLAT TIMING
# The top is timed on the partitions' Liberty views from the folder, and flat on every level's
# sign-off output, at each corner. Both sessions read the same top netlist and SPEF. The flat
# session reads the model session's paths, so it is left out when the model session failed.
COMPARE_DIR ?= $(STA_DIR)/model_compare
COMPARE_MODES ?= func

model-compare: views
	@rm -rf $(COMPARE_DIR); mkdir -p $(COMPARE_DIR); \
	status=0; \
	for mode in $(COMPARE_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    case $$corner in \
	      slow) spef=$(SPEF_NAME_slow) ;; \
	      fast) spef=$(SPEF_NAME_fast) ;; \
	      *) echo "unknown corner $$corner"; exit 1 ;; \
	    esac; \
	    for view in model flat; do \
	      dir=$(COMPARE_DIR)/$$view-$$corner-$$mode; \
	      mkdir -p $$dir; \
	      echo "model-compare $$view $$corner $$mode: running, log in $$dir/model_compare.log"; \
	      start=$$(date +%s); \
	      env $(FLAT_ENV) VIEWS_DIR=$(VIEWS_DIR) COMPARE_DIR=$(COMPARE_DIR) TIMING_VIEW=$$view \
	        CORNER=$$corner MODE=$$mode SPEF_NAME=$$spef REPORT_DIR=$$dir \
	        timeout $(VIEWS_TIMEOUT) sta -no_splash -exit scripts/model_compare.tcl > $$dir/model_compare.log 2>&1; \
	      result=$$?; \
	      last=$$(tail -n 1 $$dir/model_compare.log); \
	      echo "$$last ($$(( $$(date +%s) - start )) s)"; \
	      [ $$result -eq 124 ] && echo "timed out after $(VIEWS_TIMEOUT) s"; \
	      if [ $$result -ne 0 ] || [ "$$last" != "MODEL COMPARE DONE $$view $$corner $$mode" ]; then status=1; break; fi; \
	    done; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "model-compare: a session failed, no table written"; exit 1; fi; \
	env VIEWS_DIR=$(VIEWS_DIR) COMPARE_DIR=$(COMPARE_DIR) TIMING_VIEW=table COMPARE_MODES="$(COMPARE_MODES)" \
	  COMPARE_CORNERS="$(VIEW_CORNERS)" sta -no_splash -exit scripts/model_compare.tcl > $(COMPARE_DIR)/table.log 2>&1; \
	result=$$?; \
	cat $(COMPARE_DIR)/table.log; \
	[ $$result -eq 0 ] && [ "$$(tail -n 1 $(COMPARE_DIR)/table.log)" = "MODEL COMPARE TABLE WRITTEN" ]
