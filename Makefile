# Spiraea-ARC implementation flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.DEFAULT_GOAL := all

# Tool threads, the same for every run so that results repeat
THREADS := 8

BUILD := build
TECH_DIR := $(BUILD)/tech
BANK_VIEWS := $(BUILD)/arc_bank/views
BANK_EARLY_VIEWS := $(BUILD)/arc_bank/views_early
TOP_VIEWS := $(BUILD)/arc_top/views
export THREADS TECH_DIR BANK_VIEWS

# ABC hangs with a long temporary folder
export TMPDIR := /tmp

LEVEL ?= arc_bank
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all FORCE tech tech-check ci-flow clean-flow model \
	synth floorplan pdn global-place place views \
	bank-synth bank-floorplan bank-pdn bank-global-place bank-place bank-views bank-early-views early-views \
	top-synth top-floorplan top-pdn top-global-place top-place top-views

all: bank-views top-finish

# Stages of one level
synth: $(BUILD)/$(LEVEL)/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
pdn: $(BUILD)/$(LEVEL)/pdn.odb
global-place: $(BUILD)/$(LEVEL)/global_place.odb
place: $(BUILD)/$(LEVEL)/place.odb
views: $(BUILD)/$(LEVEL)/views/$(LEVEL).lef
early-views: $(BANK_EARLY_VIEWS)/arc_bank.lef

bank-synth: ; @$(MAKE) --no-print-directory synth LEVEL=arc_bank
bank-floorplan: ; @$(MAKE) --no-print-directory floorplan LEVEL=arc_bank
bank-pdn: ; @$(MAKE) --no-print-directory pdn LEVEL=arc_bank
bank-global-place: ; @$(MAKE) --no-print-directory global-place LEVEL=arc_bank
bank-place: ; @$(MAKE) --no-print-directory place LEVEL=arc_bank
bank-views: ; @$(MAKE) --no-print-directory views LEVEL=arc_bank
bank-early-views: ; @$(MAKE) --no-print-directory early-views LEVEL=arc_bank
top-synth: ; @$(MAKE) --no-print-directory synth LEVEL=arc_top
top-floorplan: ; @$(MAKE) --no-print-directory floorplan LEVEL=arc_top
top-pdn: ; @$(MAKE) --no-print-directory pdn LEVEL=arc_top
top-global-place: ; @$(MAKE) --no-print-directory global-place LEVEL=arc_top
top-place: ; @$(MAKE) --no-print-directory place LEVEL=arc_top
top-views: ; @$(MAKE) --no-print-directory views LEVEL=arc_top

# CI: the bank from synthesis through global placement, with the stage checks
ci-flow:
	@$(MAKE) --no-print-directory global-place LEVEL=arc_bank

# Input hashes
# A stage reruns when the content of its inputs changes: each stamp holds a hash
# of its inputs and is rewritten only when that hash differs. Of the margin
# table, a stamp hashes only the figures of every level and of its own, so that a
# new top margin leaves the bank's results standing. The new hash goes
# to a file of this shell's own, since CI runs make processes side by side that
# may hash the same stage.
stamp_level = $(notdir $(patsubst %/stamps/,%,$(dir $(1))))
define hash_inputs
	@mkdir -p $(@D)
	@set -o pipefail; new=$@.new.$$$$; \
	{ sha256sum $(sort $(1)); echo "$(2)"; \
	  awk -F, '$$1 == "*" || $$1 == "$(call stamp_level,$@)" {print $$1, $$2, $$3, $$4}' flow/tech/margins.csv; } | sha256sum > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; \
	else mv -f $$new $@; echo "make: inputs of $@ changed"; fi
endef

# Run one stage script of a level with its log and run time
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "make: $(2) of $(1) started at $$(date -u +%H:%M:%S)"
	@set -o pipefail; start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log; status=$$?; \
	echo "make: $(2) of $(1) took $$(( $$(date +%s) - start )) s, exit status $$status" | tee -a $(BUILD)/$(1)/logs/$(2).log; \
	exit $$status
endef

YOSYS_VERSION = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null | tail -1)
FLOW_COMMON := flow/scripts/setup.tcl flow/tech/libraries.tcl flow/tech/dont_use.tcl \
	flow/tech/clock_cells.tcl flow/tech/layer_rc.csv
OPENROAD_COMMON := $(FLOW_COMMON) flow/scripts/openroad.tcl
RTL_FILES := $(wildcard rtl/*.sv)
# The bank reads only its own sources (rtl/arc_bank.f), so that a change in the
# top's RTL leaves the bank's results standing
LEVEL_RTL_FILES = $(if $(filter arc_bank,$(1)),$(shell cat rtl/arc_bank.f) rtl/arc_bank.f,$(RTL_FILES))

# Unpacked Liberty copies for Yosys and ABC
$(TECH_DIR)/lib/stamp: flow/tech/libraries.tcl
	@mkdir -p $(@D)
	@tclsh flow/scripts/unpack_liberty.tcl $(@D)
	@touch $@

# Synthesis
$(BUILD)/%/stamps/synth: FORCE
	$(call hash_inputs,$(call LEVEL_RTL_FILES,$*) flow/scripts/synth.tcl flow/$*/config.tcl $(FLOW_COMMON),$(YOSYS_VERSION))

$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth $(TECH_DIR)/lib/stamp
	$(call run_stage,$*,synth,yosys -c flow/scripts/synth.tcl)

# Floorplan
# The top is floorplanned and placed against the placed bank's early views, and
# takes the finished bank's views from its clock tree on.
BANK_EARLY_VIEW_FILES = $(if $(filter arc_top,$*),$(BANK_EARLY_VIEWS)/arc_bank.lef $(BANK_EARLY_VIEWS)/arc_bank_SS.lib $(BANK_EARLY_VIEWS)/arc_bank_FF.lib)
BANK_VIEW_FILES = $(if $(filter arc_top,$*),$(BANK_VIEWS)/arc_bank.lef $(BANK_VIEWS)/arc_bank_SS.lib $(BANK_VIEWS)/arc_bank_FF.lib $(BANK_VIEWS)/arc_bank_SS_clock.csv $(BANK_VIEWS)/arc_bank_FF_clock.csv)
EARLY := BANK_VIEWS=$(BANK_EARLY_VIEWS)

.SECONDEXPANSION:
$(BUILD)/%/stamps/floorplan: $(BUILD)/%/synth.v $$(if $$(filter arc_top,$$*),$(BANK_EARLY_VIEWS)/arc_bank.lef) FORCE
	$(call hash_inputs,$< flow/scripts/floorplan.tcl flow/$*/floorplan.tcl flow/arc_top/outline.tcl flow/$*/config.tcl constraints/$*.func.sdc $(BANK_EARLY_VIEW_FILES) $(OPENROAD_COMMON),$(OPENROAD_VERSION))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call run_stage,$*,floorplan,$(EARLY) $(OPENROAD) flow/scripts/floorplan.tcl)

# Power grid
$(BUILD)/%/stamps/pdn: $(BUILD)/%/floorplan.odb FORCE
	$(call hash_inputs,$< flow/scripts/pdn.tcl flow/$*/pdn.tcl $(OPENROAD_COMMON),$(OPENROAD_VERSION))

$(BUILD)/%/pdn.odb: $(BUILD)/%/stamps/pdn
	$(call run_stage,$*,pdn,$(EARLY) $(OPENROAD) flow/scripts/pdn.tcl)

# Level settings read by the stages after placement
# The top's settings (scan chains, routing layers, repair choices) are read by
# every later stage, so they are among its inputs. The bank's settings are inputs
# of its placement, and its later stages leave them out until the bank's next
# run from the tree, so that its finished results stand.
LEVEL_SETTINGS = $(if $(filter arc_top,$*),flow/$*/config.tcl)

# Placement, global only for CI and then in full
PLACE_INPUTS = flow/scripts/place.tcl flow/$*/config.tcl flow/scripts/back_end.tcl $(wildcard flow/$*/place_steps.tcl) flow/scripts/scan.tcl flow/scripts/report.tcl constraints/$*.func.sdc $(OPENROAD_COMMON)

$(BUILD)/%/stamps/global_place: $(BUILD)/%/pdn.odb FORCE
	$(call hash_inputs,$< $(PLACE_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/%/global_place.odb: $(BUILD)/%/stamps/global_place
	$(call run_stage,$*,global_place,PLACE_STOP=global $(EARLY) $(OPENROAD) flow/scripts/place.tcl)

$(BUILD)/%/stamps/place: $(BUILD)/%/pdn.odb FORCE
	$(call hash_inputs,$< $(PLACE_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/%/place.odb: $(BUILD)/%/stamps/place
	$(call run_stage,$*,place,$(EARLY) $(OPENROAD) flow/scripts/place.tcl)

# Bank views for the top, one session a corner: early ones from the placed
# bank, final ones from the finished bank with its extracted wires
$(BUILD)/arc_bank/stamps/views_early: $(BUILD)/arc_bank/place.odb FORCE
	$(call hash_inputs,$< flow/scripts/views.tcl constraints/arc_bank.func.sdc $(OPENROAD_COMMON),$(OPENROAD_VERSION))

$(BANK_EARLY_VIEWS)/arc_bank.lef: $(BUILD)/arc_bank/stamps/views_early
	@rm -f $(BANK_EARLY_VIEWS)/*
	$(call run_stage,arc_bank,views_early_SS,VIEW_STAGE=place VIEW_CORNER=SS $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,arc_bank,views_early_TT,VIEW_STAGE=place VIEW_CORNER=TT $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,arc_bank,views_early_FF,VIEW_STAGE=place VIEW_CORNER=FF $(OPENROAD) flow/scripts/views.tcl)
	@for corner in SS TT FF; do test -s $(BANK_EARLY_VIEWS)/arc_bank_$$corner.lib || exit 1; done
	@test -s $@

$(BANK_EARLY_VIEWS)/arc_bank_SS.lib $(BANK_EARLY_VIEWS)/arc_bank_TT.lib $(BANK_EARLY_VIEWS)/arc_bank_FF.lib: $(BANK_EARLY_VIEWS)/arc_bank.lef

$(BUILD)/arc_bank/stamps/views: $(BUILD)/arc_bank/final.gds FORCE
	$(call hash_inputs,$< $(BUILD)/arc_bank/final.odb $(BUILD)/arc_bank/final.spef flow/scripts/views.tcl constraints/arc_bank.func.sdc $(OPENROAD_COMMON),$(OPENROAD_VERSION))

$(BANK_VIEWS)/arc_bank.lef: $(BUILD)/arc_bank/stamps/views
	@rm -f $(BANK_VIEWS)/*
	$(call run_stage,arc_bank,views_SS,VIEW_STAGE=final VIEW_CORNER=SS $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,arc_bank,views_TT,VIEW_STAGE=final VIEW_CORNER=TT $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,arc_bank,views_FF,VIEW_STAGE=final VIEW_CORNER=FF $(OPENROAD) flow/scripts/views.tcl)
	@for corner in SS TT FF; do test -s $(BANK_VIEWS)/arc_bank_$$corner.lib && test -s $(BANK_VIEWS)/arc_bank_$${corner}_clock.csv || exit 1; done
	@test -s $@

$(BANK_VIEWS)/arc_bank_SS.lib $(BANK_VIEWS)/arc_bank_TT.lib $(BANK_VIEWS)/arc_bank_FF.lib: $(BANK_VIEWS)/arc_bank.lef
$(BANK_VIEWS)/arc_bank_SS_clock.csv $(BANK_VIEWS)/arc_bank_TT_clock.csv $(BANK_VIEWS)/arc_bank_FF_clock.csv: $(BANK_VIEWS)/arc_bank.lef

# Top views for chip integration, one session a corner from the finished top,
# each session with the bank's views of its corner
TOP_VIEW_INPUTS := $(BANK_VIEWS)/arc_bank.lef $(BANK_VIEWS)/arc_bank_SS.lib $(BANK_VIEWS)/arc_bank_TT.lib \
	$(BANK_VIEWS)/arc_bank_FF.lib flow/arc_top/config.tcl

$(BUILD)/arc_top/stamps/views: $(BUILD)/arc_top/final.gds $(BANK_VIEWS)/arc_bank.lef FORCE
	$(call hash_inputs,$< $(BUILD)/arc_top/final.odb $(BUILD)/arc_top/final.spef flow/scripts/views.tcl constraints/arc_top.func.sdc $(TOP_VIEW_INPUTS) $(OPENROAD_COMMON),$(OPENROAD_VERSION))

$(TOP_VIEWS)/arc_top.lef: $(BUILD)/arc_top/stamps/views
	@rm -f $(TOP_VIEWS)/*
	$(call run_stage,arc_top,views_SS,VIEW_STAGE=final VIEW_CORNER=SS $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,arc_top,views_TT,VIEW_STAGE=final VIEW_CORNER=TT $(OPENROAD) flow/scripts/views.tcl)
	$(call run_stage,arc_top,views_FF,VIEW_STAGE=final VIEW_CORNER=FF $(OPENROAD) flow/scripts/views.tcl)
	@for corner in SS TT FF; do test -s $(TOP_VIEWS)/arc_top_$$corner.lib || exit 1; done
	@test -s $@

$(TOP_VIEWS)/arc_top_SS.lib $(TOP_VIEWS)/arc_top_TT.lib $(TOP_VIEWS)/arc_top_FF.lib: $(TOP_VIEWS)/arc_top.lef

# Technology set-up from the installed kit
tech:
	tclsh flow/tech/make_tech.tcl flow/tech

tech-check:
	@rm -rf $(TECH_DIR)/generated
	@tclsh flow/tech/make_tech.tcl $(TECH_DIR)/generated
	@differing=""; \
	for file in libraries.tcl dont_use.tcl clock_cells.tcl; do \
	  if diff -u flow/tech/$$file $(TECH_DIR)/generated/$$file; then \
	    echo "make: flow/tech/$$file matches the kit"; \
	  else \
	    differing="$$differing $$file"; \
	  fi; \
	done; \
	if [ -n "$$differing" ]; then echo "make: FAIL flow/tech differs from the kit in:$$differing; run make tech"; exit 1; fi
	@echo "make: flow/tech matches the installed kit"

# Protocol models, outside CI
model:
	$(MAKE) -C murphi

clean-flow:
	rm -rf $(BUILD)/arc_bank $(BUILD)/arc_top $(TECH_DIR)

FORCE:

# Fragments kept by others (CI, sign-off)
-include mk/*.mk
