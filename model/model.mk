# PROTOCOL MODELS

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -O2 -mcx16
MODEL_NAMES := messages pipeline
MODEL_BINARIES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

# The pipeline model has a progress watchdog, and its idle state repeats once the workload ends
MODEL_RUMUR_messages :=
MODEL_RUMUR_pipeline := --deadlock-detection off

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) $(MODEL_RUMUR_$*) --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	@start=$$(date +%s); \
	$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: pass, $$states, $$seconds s wall"; \
	else \
	  grep -A 2 'error trace for the error' $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status), $$states, $$seconds s wall, trace in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
