# Murphi models of the replay rules

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/murphi

MODELS := arc_messages arc_pipeline

.PHONY: all model clean
.SECONDARY:

all: model

model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# Generate the verifier
$(BUILD)/%.c: %.m | $(BUILD)
	@echo "model $*: generating $@"
	$(RUMUR) --threads $(THREADS) --output $@ $<

# Compile the verifier
$(BUILD)/%.verifier: $(BUILD)/%.c
	@echo "model $*: compiling $@"
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run the verifier, showing the progress of one thread. A time-out, an
# error or a missing summary fails the target.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "model $*: checking, limit $(TIME_LIMIT) s"
	@rm -f $@
	@(timeout $(TIME_LIMIT) $<; echo "verifier exit $$?") > $(BUILD)/$*.log 2>&1 & \
	  tail -n +1 --pid=$$! -f $(BUILD)/$*.log | grep --line-buffered -E "thread 0: [0-9]*00000 |cover|Status|error|states,|verifier exit" || true
	@grep -q "^verifier exit 0$$" $(BUILD)/$*.log || { grep -A 2 "error trace for" $(BUILD)/$*.log; echo "model $*: FAIL (see $(BUILD)/$*.log)"; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log || { echo "model $*: FAIL (no summary)"; exit 1; }
	@grep "states," $(BUILD)/$*.log | tail -n 1 > $@
	@echo "model $*: PASS, $$(cat $@)"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
