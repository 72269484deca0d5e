# Flat timing

FLAT_OUT := $(BUILD)/flat
FLAT_THREADS := 4
FLAT_MODES ?= func
FLAT_CORNERS := SS FF
FLAT_STA := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

.PHONY: flat-timing

# Time the routed top with its banks flat, one session for each mode and
# corner, each after a session of the top with the bank's Liberty view for
# comparison; keep going after a failure and fail at the end
flat-timing:
	@mkdir -p $(FLAT_OUT)/logs
	@failed=0; runs=""; verdicts=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    for view in abstract flat; do \
	      run=$${mode}_$$corner$$([ $$view = abstract ] && echo _abstract); \
	      runs="$$runs $$run"; \
	      echo "flat-timing: $$run started at $$(date -u +%H:%M:%S)"; \
	      FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_VIEW=$$view FLAT_OUT=$(FLAT_OUT)/$$run \
	        $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/logs/$$run.log 2>&1; \
	      status=$$?; \
	      grep '^flat:' $(FLAT_OUT)/logs/$$run.log; \
	      verdict=$$(grep '^FLAT TIMING' $(FLAT_OUT)/logs/$$run.log | tail -1); \
	      if [ -z "$$verdict" ]; then verdict="FLAT TIMING ERROR: no verdict, see $(FLAT_OUT)/logs/$$run.log"; fi; \
	      if [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
	      line=$$(printf '%-18s exit %d  %s' $$run $$status "$$verdict"); \
	      echo "flat-timing: $$line"; \
	      verdicts="$$verdicts$$line"$$'\n'; \
	    done; \
	  done; \
	done; \
	{ printf '%s' "$$verdicts"; \
	  for run in $$runs; do \
	    if [ -f $(FLAT_OUT)/$$run/summary.txt ]; then echo; cat $(FLAT_OUT)/$$run/summary.txt; fi; \
	  done; } > $(FLAT_OUT)/summary.txt; \
	echo "flat-timing: $$failed of $$(echo $$runs | wc -w) runs failed, summary in $(FLAT_OUT)/summary.txt"; \
	test $$failed -eq 0
