# Rate of new atomics in one bank

# The requirement's depth/64 at the in-flight depth of 32
RATE_TARGET ?= 0.50
RATE_OUT := $(BUILD)/rate
RATE_JOBS := 4

# Top design files and bench files, as sign-off reads them
RATE_SOURCES = $(shell python3 -c 'import json; design = json.load(open("designs/arc_top.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
RATE_MODELS = $(RATE_OUT)/models/fakeram_256x64.v $(RATE_OUT)/models/fakeram7_256x34.v \
	rtl/models/fakeregfile_128x64.v $(SCAN_CELLS)/clock_gates.v tb/scan/scan_clock_gate.sv

.PHONY: bank-rate

# Copy the kit's SRAM models with plain writes
# The kit's models OR the write data into the old word, which would turn every
# rewritten way into a wrong replay.
$(RATE_OUT)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	@sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
	  -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.partial
	@if grep -q '| (mem\[addr_in\])' $@.partial; then echo "bank-rate: the write of $< was not corrected"; exit 1; fi
	@mv $@.partial $@

# Build the bench as sign-off does
# The bench's tests form one long process, which the C++ compiler takes many
# minutes to optimize, so the model is compiled without optimization.
$(RATE_OUT)/obj/bench: $$(RATE_MODELS) $$(RATE_SOURCES) designs/arc_top.json
	@mkdir -p $(RATE_OUT)
	@echo "bank-rate: building the bench at $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	verilator --binary --timing -j $(RATE_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module arc_tb -Irtl -Itb -Mdir $(RATE_OUT)/obj -o bench -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
	  $(RATE_MODELS) $(RATE_SOURCES) > $(RATE_OUT)/build.log 2>&1 || { tail -20 $(RATE_OUT)/build.log; exit 1; }; \
	echo "bank-rate: built in $$(( $$(date +%s) - start )) s"

# Run the test and hold its figure to the target
bank-rate: $(RATE_OUT)/obj/bench
	@echo "bank-rate: running +test=bank_rate at $$(date -u +%H:%M:%S)"
	@set -o pipefail; start=$$(date +%s); \
	$(RATE_OUT)/obj/bench +verilator+seed+1 +test=bank_rate +period_ns=1.0 2>&1 | tee $(RATE_OUT)/bank_rate.log; \
	status=$$?; \
	echo "bank-rate: the run took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	rate=$$(awk '$$1 == "FIGURE" && $$2 == "bank_rate" { print $$3 }' $(RATE_OUT)/bank_rate.log); \
	if [ $$status -ne 0 ] || [ -z "$$rate" ] || ! grep -q '^BENCH PASS$$' $(RATE_OUT)/bank_rate.log \
	  || grep -q 'BENCH FAIL\|%Error' $(RATE_OUT)/bank_rate.log; then \
	  echo "bank-rate: FAIL, the bench run did not pass"; exit 1; \
	fi; \
	if awk -v rate=$$rate -v target=$(RATE_TARGET) 'BEGIN { exit !(rate >= target) }'; then \
	  echo "bank-rate: PASS, one bank takes $$rate new atomics a cycle, target $(RATE_TARGET)"; \
	else \
	  echo "bank-rate: FAIL, one bank takes $$rate new atomics a cycle, below the target $(RATE_TARGET)"; exit 1; \
	fi
