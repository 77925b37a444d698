# Link protocol models, run from the repository root with make -C model

BUILD := ../build/model
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --pack-state off --colour off
MODELS := ring link

.PHONY: all $(MODELS)
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that errs, misses a cover or passes five minutes fails
$(MODELS): %: $(BUILD)/%
	timeout 300 $< > $(BUILD)/$@.log 2>&1 || \
	  { grep -A 2 'error trace for\|not hit\|error(s) found' $(BUILD)/$@.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	@grep -A 2 'State Space Explored' $(BUILD)/$@.log | tail -n 1 | sed 's/^[[:space:]]*/$@: /'
