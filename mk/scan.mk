# Scan shift flush

.PHONY: scan-chains scan-flush scan-flush-fault

SCAN_OUT = $(BUILD)/scan/$(LEVEL)
SCAN_NETLIST ?= $(BUILD)/$(LEVEL)/final.v
SCAN_BANK_NETLIST ?= $(BUILD)/arc_bank/final.v
SCAN_SIMULATOR ?= verilator
SCAN_FAULT ?= skip
SCAN_THREADS := 2

# The top instantiates the bank, whose own netlist defines it
SCAN_NETLISTS = $(SCAN_NETLIST) $(if $(filter arc_top,$(LEVEL)),$(SCAN_BANK_NETLIST))

# Cell models from the kit's typical Liberty, and the clock gates that
# read_liberty leaves out
SCAN_CELLS := $(BUILD)/scan/cells
SCAN_LIBERTY = $(shell echo 'source flow/tech/libraries.tcl; puts $$tech(libs,TT)' | tclsh)
SCAN_MODELS = $(SCAN_CELLS)/cells.v $(SCAN_CELLS)/clock_gates.v tb/scan/scan_clock_gate.sv tb/scan/scan_macros.sv
SCAN_BENCH = tb/scan/scan_tb.sv $(SCAN_MODELS)
SCAN_TRACE = python3 tb/scan/scan_chains.py trace --top $(LEVEL) \
	$(addprefix --library ,$(SCAN_CELLS)/cells.v $(SCAN_CELLS)/clock_gates.v tb/scan/scan_macros.sv)

$(SCAN_CELLS)/cells.v: flow/tech/libraries.tcl
	@mkdir -p $(@D)
	@echo "scan: cell models from the kit's typical Liberty"
	@yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $@"

$(SCAN_CELLS)/clock_gates.v: flow/tech/libraries.tcl tb/scan/scan_chains.py
	@mkdir -p $(@D)
	@python3 tb/scan/scan_chains.py gates $(addprefix --liberty ,$(SCAN_LIBERTY)) --out $@

# Input hashes of the level's netlists
$(SCAN_OUT)/stamps/netlist: FORCE
	@for netlist in $(SCAN_NETLISTS); do \
	  test -s $$netlist || { echo "scan: $$netlist is missing"; exit 1; }; \
	done
	$(call hash_inputs,$(SCAN_NETLISTS) tb/scan/scan_chains.py,$(LEVEL))

# Trace the chains
$(SCAN_OUT)/chains.txt: $(SCAN_OUT)/stamps/netlist $(SCAN_MODELS)
	@set -o pipefail; $(SCAN_TRACE) $(addprefix --netlist ,$(SCAN_NETLISTS)) --out $(@D) \
	  | tee $(@D)/chains.log

scan-chains: $(SCAN_OUT)/chains.txt

# Compile the bench against a netlist: output folder, chain folder, netlists
# Verilator starts every flop at a random value (--x-initial unique), and only
# bits that were shifted in are checked. Icarus starts them unknown, and is the
# simulator that sees an X reach a scan output.
define scan_compile
	@mkdir -p $(1)
	@echo "scan: compiling $(3) with $(SCAN_SIMULATOR) at $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); set -o pipefail; \
	$(if $(filter verilator,$(SCAN_SIMULATOR)), \
	  verilator --binary --timing -j $(SCAN_THREADS) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-ZERODLY \
	    --x-initial unique --x-assign unique --top-module scan_tb -I$(2) \
	    -Mdir $(1)/obj -o ../scan_sim $(SCAN_BENCH) $(3), \
	  iverilog -g2012 -s scan_tb -I$(2) -o $(1)/scan_sim $(SCAN_BENCH) $(3)) \
	  > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }; \
	echo "scan: compiled in $$(( $$(date +%s) - start )) s"
endef

# Run the bench: output folder
define scan_run
	@echo "scan: flush of $(LEVEL) started at $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	$(if $(filter verilator,$(SCAN_SIMULATOR)), \
	  $(1)/scan_sim +verilator+rand+reset+2 +verilator+seed+7, \
	  vvp -n $(1)/scan_sim) > $(1)/flush.log 2>&1; \
	echo $$? > $(1)/flush.status; \
	echo "scan: flush took $$(( $$(date +%s) - start )) s, exit status $$(cat $(1)/flush.status)" \
	  | tee -a $(1)/flush.log
endef

$(SCAN_OUT)/$(SCAN_SIMULATOR)/scan_sim: $(SCAN_OUT)/chains.txt $(SCAN_BENCH)
	$(call scan_compile,$(@D),$(SCAN_OUT),$(SCAN_NETLISTS))

# Flush every chain of the level's netlist
scan-flush: $(SCAN_OUT)/$(SCAN_SIMULATOR)/scan_sim
	$(call scan_run,$(SCAN_OUT)/$(SCAN_SIMULATOR))
	@grep -E '^scan: chain|^SCAN FLUSH' $(SCAN_OUT)/$(SCAN_SIMULATOR)/flush.log
	@test "$$(cat $(SCAN_OUT)/$(SCAN_SIMULATOR)/flush.status)" = 0
	@grep -q '^SCAN FLUSH PASS' $(SCAN_OUT)/$(SCAN_SIMULATOR)/flush.log

# Break one link in a copy of the netlist, then expect the tracer to reject it
# and the flush, which still expects the intact chains, to fail on mismatches
SCAN_FAULT_OUT = $(SCAN_OUT)/fault_$(SCAN_FAULT)
SCAN_FAULT_NETLISTS = $(SCAN_FAULT_OUT)/netlist.v $(if $(filter arc_top,$(LEVEL)),$(SCAN_BANK_NETLIST))

$(SCAN_FAULT_OUT)/netlist.v: $(SCAN_OUT)/chains.txt
	@mkdir -p $(@D)
	python3 tb/scan/scan_chains.py break --mode $(SCAN_FAULT) --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_OUT)/chains.json --out $@

$(SCAN_FAULT_OUT)/$(SCAN_SIMULATOR)/scan_sim: $(SCAN_FAULT_OUT)/netlist.v $(SCAN_BENCH)
	$(call scan_compile,$(@D),$(SCAN_OUT),$(SCAN_FAULT_NETLISTS))

scan-flush-fault: $(SCAN_FAULT_OUT)/$(SCAN_SIMULATOR)/scan_sim
	@echo "scan: tracing the broken netlist, which must fail"
	@if $(SCAN_TRACE) $(addprefix --netlist ,$(SCAN_FAULT_NETLISTS)) --out $(SCAN_FAULT_OUT)/trace \
	  > $(SCAN_FAULT_OUT)/chains.log 2>&1; then \
	  echo "scan: the tracer passed the broken netlist"; exit 1; fi
	@grep 'ERROR' $(SCAN_FAULT_OUT)/chains.log | head -5
	$(call scan_run,$(SCAN_FAULT_OUT)/$(SCAN_SIMULATOR))
	@grep -E '^scan: chain|^SCAN FLUSH' $(SCAN_FAULT_OUT)/$(SCAN_SIMULATOR)/flush.log
	@if [ "$$(cat $(SCAN_FAULT_OUT)/$(SCAN_SIMULATOR)/flush.status)" = 0 ] \
	  || ! grep -q '^SCAN FLUSH FAIL: [0-9]* of' $(SCAN_FAULT_OUT)/$(SCAN_SIMULATOR)/flush.log \
	  || ! grep -q '^scan: chain [0-9]* FAIL, [1-9][0-9]* of' $(SCAN_FAULT_OUT)/$(SCAN_SIMULATOR)/flush.log; then \
	  echo "scan: the flush did not catch the broken link"; exit 1; fi
	@echo "scan: the flush caught the broken link"
