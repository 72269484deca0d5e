# Clock tree, routing and finishing

.PHONY: cts grt route eco eco-slew finish \
	bank-cts bank-grt bank-route bank-eco bank-finish \
	top-cts top-grt top-route top-eco top-finish

cts: $(BUILD)/$(LEVEL)/cts.odb
grt: $(BUILD)/$(LEVEL)/grt.odb
route: $(BUILD)/$(LEVEL)/route.odb
eco: $(BUILD)/$(LEVEL)/eco.odb
eco-slew: $(BUILD)/$(LEVEL)/eco_slew.odb
finish: $(BUILD)/$(LEVEL)/final.gds

bank-cts: ; @$(MAKE) --no-print-directory cts LEVEL=arc_bank
bank-grt: ; @$(MAKE) --no-print-directory grt LEVEL=arc_bank
bank-route: ; @$(MAKE) --no-print-directory route LEVEL=arc_bank
bank-eco: ; @$(MAKE) --no-print-directory eco LEVEL=arc_bank
bank-finish: ; @$(MAKE) --no-print-directory finish LEVEL=arc_bank
top-cts: ; @$(MAKE) --no-print-directory cts LEVEL=arc_top
top-grt: ; @$(MAKE) --no-print-directory grt LEVEL=arc_top
top-route: ; @$(MAKE) --no-print-directory route LEVEL=arc_top
top-eco: ; @$(MAKE) --no-print-directory eco LEVEL=arc_top
top-finish: ; @$(MAKE) --no-print-directory finish LEVEL=arc_top

BACK_END_COMMON = flow/scripts/back_end.tcl flow/scripts/report.tcl constraints/$*.func.sdc $(LEVEL_SETTINGS) $(OPENROAD_COMMON)

# Clock tree with setup and hold repair
# The top's tree is balanced to the finished bank's insertion delay, so the
# top takes the bank's final views from here on.
$(BUILD)/%/stamps/cts: $(BUILD)/%/place.odb $$(if $$(filter arc_top,$$*),$(BANK_VIEWS)/arc_bank.lef) FORCE
	$(call hash_inputs,$< flow/scripts/cts.tcl $(wildcard flow/$*/cts_steps.tcl) $(BANK_VIEW_FILES) $(BACK_END_COMMON),$(OPENROAD_VERSION))

$(BUILD)/%/cts.odb: $(BUILD)/%/stamps/cts
	$(call run_stage,$*,cts,$(OPENROAD) flow/scripts/cts.tcl)

# Global route with repair at its parasitics
$(BUILD)/%/stamps/grt: $(BUILD)/%/cts.odb FORCE
	$(call hash_inputs,$< flow/scripts/route.tcl flow/scripts/route_repair.tcl $(wildcard flow/$*/cts_steps.tcl) $(BACK_END_COMMON),$(OPENROAD_VERSION))

$(BUILD)/%/grt.odb: $(BUILD)/%/stamps/grt
	$(call run_stage,$*,grt,ROUTE_STAGE=global $(OPENROAD) flow/scripts/route.tcl)

# Detailed route; the thread count is part of the stamp, since the router's
# result depends on it
$(BUILD)/%/stamps/route: $(BUILD)/%/grt.odb FORCE
	$(call hash_inputs,$< flow/scripts/route.tcl flow/scripts/route_repair.tcl flow/scripts/route_check.tcl $(BACK_END_COMMON),$(OPENROAD_VERSION) threads $(THREADS))

$(BUILD)/%/route.odb: $(BUILD)/%/stamps/route
	$(call run_stage,$*,route,ROUTE_STAGE=detail $(OPENROAD) flow/scripts/route.tcl)

# Timing repair on the routed database, in three passes with their own extraction
# The clock pass splits slow clock leaves; the timing pass splits slow nets and
# repairs setup and hold on the extracted wires of the routed splits; the slew
# pass mends, in rounds on extracted wires, the signal nets that are still slow
# after the timing pass's hold repair and reroute. The levels in ECO_LEVELS
# finish from its result, the others from the routed database.
ECO_LEVELS := arc_bank arc_top
FINISH_FROM = $(if $(filter $(ECO_LEVELS),$*),eco_slew,route)

$(BUILD)/%/stamps/eco_clock: $(BUILD)/%/route.odb FORCE
	$(call hash_inputs,$< flow/scripts/eco.tcl flow/scripts/route_repair.tcl flow/scripts/route_check.tcl $(BACK_END_COMMON),$(OPENROAD_VERSION) threads $(THREADS))

$(BUILD)/%/eco_clock.odb: $(BUILD)/%/stamps/eco_clock
	$(call run_stage,$*,eco_clock,ECO_PASS=clock $(OPENROAD) flow/scripts/eco.tcl)

$(BUILD)/%/stamps/eco: $(BUILD)/%/eco_clock.odb FORCE
	$(call hash_inputs,$< flow/scripts/eco.tcl flow/scripts/route_repair.tcl flow/scripts/route_check.tcl $(wildcard flow/$*/eco_steps.tcl) $(if $(wildcard flow/$*/eco_steps.tcl),$(wildcard flow/$*/cts_steps.tcl)) $(BACK_END_COMMON),$(OPENROAD_VERSION) threads $(THREADS))

$(BUILD)/%/eco.odb: $(BUILD)/%/stamps/eco
	$(call run_stage,$*,eco,ECO_PASS=timing $(OPENROAD) flow/scripts/eco.tcl)

$(BUILD)/%/stamps/eco_slew: $(BUILD)/%/eco.odb FORCE
	$(call hash_inputs,$< flow/scripts/eco.tcl flow/scripts/route_repair.tcl flow/scripts/route_check.tcl $(BACK_END_COMMON),$(OPENROAD_VERSION) threads $(THREADS))

$(BUILD)/%/eco_slew.odb: $(BUILD)/%/stamps/eco_slew
	$(call run_stage,$*,eco_slew,ECO_PASS=slew $(OPENROAD) flow/scripts/eco.tcl)

# Fill, extraction, final timing and the hand-off files
FINISH_BLOCK_GDS = $(if $(filter arc_top,$*),$(BUILD)/arc_bank/final.gds)

$(BUILD)/%/stamps/finish: $(BUILD)/%/$$(FINISH_FROM).odb $$(FINISH_BLOCK_GDS) FORCE
	$(call hash_inputs,$< $(FINISH_BLOCK_GDS) flow/scripts/finish.tcl flow/scripts/picture.py $(BACK_END_COMMON),$(OPENROAD_VERSION) $(shell klayout -v))

$(BUILD)/%/final.gds: $(BUILD)/%/stamps/finish
	$(call run_stage,$*,finish,FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/scripts/finish.tcl)

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.gds ;
