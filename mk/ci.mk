# Continuous integration

CI_OUT := build/ci

# Cores of the 15-core CI machine, divided between the lanes below
# The top's bench with its mutants is the longest step (about 15 minutes) and
# takes the most. The bank's flow keeps its 8 OpenROAD threads (THREADS) so that
# its results stay those of a normal build, but keeps them busy only in parts of
# global placement, so the lanes' counts add up to more than the machine has.
CI_JOBS_BENCH_TOP := 9
CI_JOBS_BENCH_BANK := 4
CI_JOBS_EARLY := 3
CI_JOBS := 12

# Run the mutants with the bench (CI_MUTANTS=0 leaves them out while working)
CI_MUTANTS ?= 1
ci_comma := ,
CI_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(ci_comma)mutants)

# The bank database after global placement, as ci-flow leaves it
CI_BANK_PLACED ?= build/arc_bank/global_place.odb

CI_STEPS := ci-tech ci-bench-bank ci-bench-top ci-flow ci-early-bank ci-early-top ci-floorplan ci-reset

# Lanes that run side by side, the steps of a lane (joined by +) in order
# The benches read only the sources. The other lanes start once both levels
# are synthesized, and the early check and floorplan check of the bank wait
# for its placement.
CI_SOURCE_LANES := ci-bench-top ci-tech+ci-bench-bank
CI_NETLIST_LANES := ci-flow+ci-early-bank+ci-floorplan ci-early-top+ci-reset

.PHONY: ci ci-synth $(CI_STEPS)

# Run every step, even after a failure, and fail at the end if any failed
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/summary
	@CI_MAKE="$(MAKE) -f $(firstword $(MAKEFILE_LIST))" bash scripts/ci_steps.sh $(CI_OUT) \
	  "$(CI_STEPS)" "$(CI_SOURCE_LANES)" "$(CI_NETLIST_LANES)"

# Both levels' netlists in one make run, which unpacks the Liberty files once
ci-synth:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 \
	  $(BUILD)/arc_bank/synth.v $(BUILD)/arc_top/synth.v

# Technology set-up and cell lists, regenerated from the installed kit
# The layer RC table needs routed databases, so make rc-table-check compares it
# outside CI.
ci-tech:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tech-check

# Design and bench of each level
ci-bench-bank:
	signoff run signoff/arc_bank.toml --only $(CI_CHECKS) -j $(CI_JOBS_BENCH_BANK) --out $(CI_OUT)/arc_bank.bench

# The top's step also plants the bench's faults (signoff/arc_top.toml); the
# bank's fault needs a placed bank, which CI does not build.
ci-bench-top:
	signoff run signoff/arc_top.toml --only $(CI_CHECKS),faults -j $(CI_JOBS_BENCH_TOP) --out $(CI_OUT)/arc_top.bench

# Constraints of each level before routing
ci-early-bank:
	signoff run signoff/arc_bank.toml --early $(CI_BANK_PLACED) -j $(CI_JOBS_EARLY) --out $(CI_OUT)/arc_bank.early

ci-early-top:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-synth
	signoff run signoff/arc_top.toml --early build/arc_top/synth.v -j $(CI_JOBS_EARLY) --out $(CI_OUT)/arc_top.early

# Four-state reset simulation of both synthesized levels, and its fault runs
# The four runs share only the cell models, so they run side by side once the
# models are written, each printed whole when it ends.
CI_RESET_RUNS := reset-sim.arc_bank reset-sim-fault.arc_bank reset-sim.arc_top reset-sim-fault.arc_top

.PHONY: $(CI_RESET_RUNS)

ci-reset:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-synth top-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RESET_MODEL_FILES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 4 --keep-going --output-sync=target $(CI_RESET_RUNS)

$(CI_RESET_RUNS):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(basename $@) LEVEL=$(subst .,,$(suffix $@))

# Floorplan and scan targets of the placed bank
ci-floorplan:
	CHECK_LEVEL=arc_bank CHECK_DB=$(CI_BANK_PLACED) \
	  openroad -no_init -no_splash -exit -threads $(CI_JOBS) scripts/check_floorplan.tcl

# Bump plan of the top, as power sources for its drop analysis
.PHONY: bump-plan
bump-plan:
	BUMP_DB=build/arc_top/pdn.odb BUMP_OUT=signoff/arc_top.bumps.toml \
	  openroad -no_init -no_splash -exit -threads $(CI_JOBS) scripts/bump_plan.tcl
