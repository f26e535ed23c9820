BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

MODELS := cells pick

# Each faulted variant is the model with one constant changed.
CELLS_FAULTS := 1 2 3 4 5
PICK_FAULTS := 1 2 3 4 5 delay

.PHONY: model faults clean
.DELETE_ON_ERROR:

model: $(MODELS:%=$(BUILD)/%.pass)

faults: $(CELLS_FAULTS:%=$(BUILD)/cells_fault%.fail) $(PICK_FAULTS:%=$(BUILD)/pick_fault%.fail)

$(BUILD):
	mkdir -p $@

# VERIFIERS
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# CORRECT MODELS
# A run that times out or finds an error leaves no pass file, so make fails.
$(BUILD)/%.pass: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -A3 "State Space Explored" $(BUILD)/$*.log | tee $@

# FAULTED MODELS
# The one-cell link queue overflow needs a third cell, so that variant checks three slots.
$(BUILD)/cells_fault%.m: cells.m | $(BUILD)
	sed -e 's/^  FAULT: 0;/  FAULT: $*;/' $(if $(filter 5,$*),-e 's/^  SLOTS: 2;/  SLOTS: 3;/') $< > $@

$(BUILD)/pick_faultdelay.m: pick.m | $(BUILD)
	sed -e 's/^  RETURN_DELAY: 3;/  RETURN_DELAY: 2;/' $< > $@

$(BUILD)/pick_fault%.m: pick.m | $(BUILD)
	sed -e 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

# A faulted variant passes this target only when the checker reports an error.
$(BUILD)/%.fail: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q "error(s) found" $(BUILD)/$*.log
	grep -A2 "error trace for" $(BUILD)/$*.log | tail -n 1 | tee $@

clean:
	rm -rf $(BUILD)
