# HAND-OFF REPORTS FOR CHIP INTEGRATION
# The insertion report reads the same sign-off output as the flat checks (scripts/sta.mk), and the
# pin orders read the top's final database.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_TIMEOUT ?= 3600
INSERTION_SESSIONS ?= slow-func slow-shift fast-func fast-shift
INSERTION_DIR = $(HANDOFF_DIR)/insertion
PIN_ORDER_DIR = $(HANDOFF_DIR)/pin_order

.PHONY: insertion-report pin-order

# One sta session for each corner and mode. Every session runs, and the summary is written only
# when all of them have ended with their last line.
insertion-report:
	@rm -rf $(INSERTION_DIR)
	@mkdir -p $(INSERTION_DIR)
	@status=0; \
	for session in $(INSERTION_SESSIONS); do \
	  corner=$${session%-*}; \
	  mode=$${session#*-}; \
	  case $$corner in \
	    slow) spef=$(SPEF_NAME_slow) ;; \
	    fast) spef=$(SPEF_NAME_fast) ;; \
	    *) echo "unknown corner $$corner"; exit 1 ;; \
	  esac; \
	  dir=$(INSERTION_DIR)/$$session; \
	  mkdir -p $$dir; \
	  echo "insertion report $$corner $$mode: running, log in $$dir/insertion_report.log"; \
	  start=$$(date +%s); \
	  env $(FLAT_ENV) CORNER=$$corner MODE=$$mode SPEF_NAME=$$spef REPORT_DIR=$$dir \
	    timeout $(HANDOFF_TIMEOUT) sta -no_splash -exit scripts/insertion_report.tcl \
	    > $$dir/insertion_report.log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 0 ] && [ "$$(tail -n 1 $$dir/insertion_report.log)" = "INSERTION REPORT DONE $$corner $$mode" ] \
	      && [ -s $$dir/insertion.rpt ] && [ -s $$dir/summary.txt ]; then \
	    echo "insertion report $$corner $$mode: done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep "^Error" $$dir/insertion_report.log; \
	    [ $$result -eq 124 ] && echo "timed out after $(HANDOFF_TIMEOUT) s"; \
	    echo "insertion report $$corner $$mode: FAILED (exit $$result)"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "insertion report: no summary, since a session failed"; exit 1; fi; \
	report=$(INSERTION_DIR)/insertion_report.rpt; \
	first=$$(echo $(INSERTION_SESSIONS) | cut -d' ' -f1); \
	for session in $(INSERTION_SESSIONS); do cat $(INSERTION_DIR)/$$session/insertion.rpt; echo; done > $$report; \
	{ echo "SUMMARY"; \
	  echo "Late arrival of the rising edge from the clock port, ps: range over the cells behind the partition"; \
	  echo "clock pins, range over the SRAM clock pins, and min, max and mean over every flop on the clock."; \
	  head -n 1 $(INSERTION_DIR)/$$first/summary.txt; \
	  for session in $(INSERTION_SESSIONS); do tail -n +2 $(INSERTION_DIR)/$$session/summary.txt; done; \
	} > $(INSERTION_DIR)/summary.txt; \
	cat $(INSERTION_DIR)/summary.txt >> $$report; \
	echo "insertion report: $$report"; \
	cat $(INSERTION_DIR)/summary.txt

pin-order:
	@rm -rf $(PIN_ORDER_DIR)
	@mkdir -p $(PIN_ORDER_DIR)
	@env DATABASE=$(TOP_DATABASE) OUT_DIR=$(PIN_ORDER_DIR) \
	  timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit scripts/pin_order.tcl > $(PIN_ORDER_DIR)/pin_order.log 2>&1; \
	  result=$$?; \
	  grep -E "^(Error|edge|PIN ORDER)" $(PIN_ORDER_DIR)/pin_order.log; \
	  [ $$result -eq 0 ] && [ "$$(tail -n 1 $(PIN_ORDER_DIR)/pin_order.log)" = "PIN ORDER DONE" ]
