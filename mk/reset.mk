# Four-state reset simulation

# Netlists: RESET_STAGE=final runs on the routed netlists instead of synthesis
# The top takes the bank netlist of the same stage as its own.
RESET_STAGE ?= synth
RESET_NETLIST ?= $(BUILD)/$(LEVEL)/$(RESET_STAGE).v
RESET_BANK_NETLIST ?= $(BUILD)/arc_bank/$(notdir $(RESET_NETLIST))
RESET_DIR = $(BUILD)/reset/$(LEVEL).$(basename $(notdir $(RESET_NETLIST)))
RESET_MODELS := $(BUILD)/reset/models
RESET_TIMEOUT := 3600

# Flip-flop whose reset the fault run breaks, one valid bit of each level
RESET_FAULT_REGISTER_arc_bank := u_valid.g_row[37].way_valid[5]
RESET_FAULT_REGISTER_arc_top := g_column[6].u_column.u_answer_fifo.count[0]
RESET_FAULT_REGISTER = $(RESET_FAULT_REGISTER_$(LEVEL))

RESET_MODEL_FILES := $(RESET_MODELS)/cells.v $(RESET_MODELS)/fakeram_256x64.v \
	$(RESET_MODELS)/fakeram7_256x34.v rtl/models/fakeregfile_128x64.v

.PHONY: reset-sim reset-sim-fault

# Cell models from the kit's Liberty, clock gates written by the script
$(RESET_MODELS)/cells.v: tb/reset/cell_models.tcl flow/tech/libraries.tcl $(TECH_DIR)/lib/stamp
	@mkdir -p $(@D)
	RESET_LIB_DIR=$(TECH_DIR)/lib RESET_CELL_MODELS=$@ yosys -q -c tb/reset/cell_models.tcl

# SRAM models without their specify blocks, which Icarus rejects
$(RESET_MODELS)/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' $< > $@.partial
	@if grep -q specify $@.partial; then echo "reset-sim: specify block left in $@"; exit 1; fi
	@mv $@.partial $@

# Copy the netlists, list the checks, compile and run in $(1)
define reset_run
	@mkdir -p $(1)
	@for file in $(RESET_NETLIST) $(if $(filter arc_top,$(LEVEL)),$(RESET_BANK_NETLIST)); do \
	  test -s $$file || { echo "reset-sim: missing netlist $$file"; exit 1; }; \
	done
	cp $(RESET_NETLIST) $(1)/netlist.v
	$(if $(filter arc_top,$(LEVEL)),cp $(RESET_BANK_NETLIST) $(1)/bank_netlist.v)
	$(2)
	tclsh tb/reset/reset_checks.tcl $(LEVEL) $(1)/checks.svh $(1)/netlist.v $(if $(filter arc_top,$(LEVEL)),$(1)/bank_netlist.v) \
	  > $(1)/checks.log || { cat $(1)/checks.log; exit 1; }
	@tail -1 $(1)/checks.log
	@echo "reset-sim: compiling $(LEVEL) at $$(date -u +%H:%M:%S)"
	iverilog -g2012 -o $(1)/sim.vvp -I $(1) -I tb/reset tb/reset/$(LEVEL)_reset_tb.sv \
	  $(1)/netlist.v $(if $(filter arc_top,$(LEVEL)),$(1)/bank_netlist.v) $(RESET_MODEL_FILES) > $(1)/compile.log 2>&1 \
	  || { grep -i error $(1)/compile.log | head -20; exit 1; }
	@echo "reset-sim: simulating $(LEVEL) at $$(date -u +%H:%M:%S)"
	@set -o pipefail; start=$$(date +%s); \
	timeout $(RESET_TIMEOUT) vvp -n $(1)/sim.vvp 2>&1 | tee $(1)/sim.log; status=$$?; \
	echo "reset-sim: simulation of $(LEVEL) took $$(( $$(date +%s) - start )) s, exit status $$status" | tee -a $(1)/sim.log
endef

# Pass only with the PASS line and a zero exit status
reset-sim: $(RESET_MODEL_FILES)
	$(call reset_run,$(RESET_DIR))
	@grep "^reset-sim $(LEVEL): \(PASS\|FAIL\)" $(RESET_DIR)/sim.log || echo "reset-sim $(LEVEL): FAIL, no verdict from the simulation"
	@grep -q "^reset-sim $(LEVEL): PASS" $(RESET_DIR)/sim.log && grep -q "exit status 0$$" $(RESET_DIR)/sim.log

# Pass only when the run on the broken copy fails and names the broken flip-flop
reset-sim-fault: $(RESET_MODEL_FILES)
	@test -n "$(RESET_FAULT_REGISTER)" || { echo "reset-sim: no fault register for $(LEVEL)"; exit 1; }
	$(call reset_run,$(RESET_DIR).fault,tclsh tb/reset/break_reset.tcl $(RESET_DIR).fault/netlist.v $(RESET_DIR).fault/netlist.v '$(RESET_FAULT_REGISTER)')
	@if grep -q "^reset-sim $(LEVEL): FAIL" $(RESET_DIR).fault/sim.log \
	  && ! grep -q "exit status 0$$" $(RESET_DIR).fault/sim.log \
	  && grep -qF "unknown $(RESET_FAULT_REGISTER) " $(RESET_DIR).fault/sim.log; then \
	  echo "reset-sim-fault $(LEVEL): PASS, the run reports $(RESET_FAULT_REGISTER) unknown and fails"; \
	else \
	  echo "reset-sim-fault $(LEVEL): FAIL, the run on the broken netlist did not report $(RESET_FAULT_REGISTER)"; \
	  exit 1; \
	fi
