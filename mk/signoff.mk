# Hand-off views and sign-off

HANDOFF := $(BUILD)/handoff
SIGNOFF_JOBS := 12

.PHONY: handoff signoff signoff-bank signoff-top signoff-scripts

# Hand-off views of both levels, with a manifest of their hashes
handoff: $(BUILD)/arc_top/final.gds $(BANK_VIEWS)/arc_bank.lef
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/arc_bank $(HANDOFF)/arc_top
	@for level in arc_bank arc_top; do \
	  for kind in gds v spef def; do \
	    cp $(BUILD)/$$level/final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; \
	  done; \
	  for mode in func shift; do \
	    cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level/ || exit 1; \
	  done; \
	done
	@cp $(BANK_VIEWS)/arc_bank.lef $(BANK_VIEWS)/arc_bank_SS.lib $(BANK_VIEWS)/arc_bank_TT.lib \
	  $(BANK_VIEWS)/arc_bank_FF.lib $(HANDOFF)/arc_bank/
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "make: hand-off views in $(HANDOFF):"
	@cat $(HANDOFF)/MANIFEST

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
	figures-bank figures-top flat-timing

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
