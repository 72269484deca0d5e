# Hand-off views and sign-off

HANDOFF := $(BUILD)/handoff
SIGNOFF_JOBS := 12

.PHONY: handoff signoff signoff-bank signoff-top signoff-scripts

# Hand-off views of both levels, with a manifest of their hashes
# write_timing_model leaves the Liberty comment empty, so the copies say there
# that their figures rest on the memories' typical-only models.
HANDOFF_LIBERTY_COMMENT := Estimate: the kit models the memories inside at the typical corner only, derated by 10% each way
HANDOFF_VIEW_KINDS := gds v spef def

handoff: $(BUILD)/arc_top/final.gds $(BANK_VIEWS)/arc_bank.lef $(TOP_VIEWS)/arc_top.lef flow/handoff/README.txt
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/arc_bank $(HANDOFF)/arc_top
	@cp flow/handoff/README.txt $(HANDOFF)/README.txt
	@for level in arc_bank arc_top; do \
	  echo "make: copying the hand-off views of $$level"; \
	  views=$$(if [ $$level = arc_bank ]; then echo $(BANK_VIEWS); else echo $(TOP_VIEWS); fi); \
	  for kind in $(HANDOFF_VIEW_KINDS); do \
	    cp $(BUILD)/$$level/final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; \
	  done; \
	  for mode in func shift; do \
	    cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level/ || exit 1; \
	  done; \
	  cp $$views/$$level.lef $(HANDOFF)/$$level/ || exit 1; \
	  for corner in SS TT FF; do \
	    liberty=$(HANDOFF)/$$level/$${level}_$$corner.lib; \
	    sed 's/^\(  comment  *: \)"";$$/\1"$(HANDOFF_LIBERTY_COMMENT)";/' \
	      $$views/$${level}_$$corner.lib > $$liberty || exit 1; \
	    if [ "$$(grep -c '^  comment  *: "Estimate: ' $$liberty)" != 1 ]; then \
	      echo "make: $$liberty has no single comment line to fill"; exit 1; \
	    fi; \
	  done; \
	done
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "make: hand-off views in $(HANDOFF):"
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l

# Sign-off of the bank, then of the top, which needs the bank's verdict
signoff-bank: $(BUILD)/arc_bank/final.gds $(BUILD)/arc_bank/synth.v
	signoff run signoff/arc_bank.toml -j $(SIGNOFF_JOBS) --record

signoff-top: $(BUILD)/arc_top/final.gds $(BUILD)/arc_top/synth.v $(BANK_VIEWS)/arc_bank.lef bump-plan-check
	signoff run signoff/arc_top.toml -j $(SIGNOFF_JOBS) --record

# The committed bump plan must be the one that the top's grid gives
# A plan from an older grid put its sources beside the M9 straps, and sign-off's
# drop analysis stopped on them (sign-off ST1).
.PHONY: bump-plan-check
bump-plan-check: $(BUILD)/arc_top/pdn.odb
	@mkdir -p $(BUILD)/bump_plan
	@BUMP_DB=$(BUILD)/arc_top/pdn.odb BUMP_OUT=$(BUILD)/bump_plan/arc_top.bumps.toml \
	  openroad -no_init -no_splash -exit -threads 4 scripts/bump_plan.tcl > $(BUILD)/bump_plan/bump_plan.log 2>&1 \
	  || { cat $(BUILD)/bump_plan/bump_plan.log; exit 1; }
	@if ! cmp -s $(BUILD)/bump_plan/arc_top.bumps.toml signoff/arc_top.bumps.toml; then \
	  echo "make: signoff/arc_top.bumps.toml differs from the plan of the top's grid; run make bump-plan"; exit 1; fi
	@echo "make: the committed bump plan matches the top's grid"

# The project's own checks on the finished levels
SIGNOFF_SCRIPTS := scan-flush-bank scan-flush-top reset-sim-bank reset-sim-top \
	figures-bank figures-top flat-timing bank-rate

scan-flush-bank: ; @$(MAKE) --no-print-directory scan-flush LEVEL=arc_bank SCAN_NETLIST=$(BUILD)/arc_bank/final.v
scan-flush-top: ; @$(MAKE) --no-print-directory scan-flush LEVEL=arc_top SCAN_NETLIST=$(BUILD)/arc_top/final.v
reset-sim-bank: ; @$(MAKE) --no-print-directory reset-sim LEVEL=arc_bank RESET_NETLIST=$(BUILD)/arc_bank/final.v
reset-sim-top: ; @$(MAKE) --no-print-directory reset-sim LEVEL=arc_top RESET_NETLIST=$(BUILD)/arc_top/final.v
figures-bank: ; @$(MAKE) --no-print-directory figures LEVEL=arc_bank
figures-top: ; @$(MAKE) --no-print-directory figures LEVEL=arc_top

# Build both levels to GDS, then run every step even after a failure, and fail
# at the end if any failed
signoff: handoff
	@passed=0; failed=0; failures=""; \
	for step in signoff-bank signoff-top $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: $$step started at $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: failed steps:$$failures"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
