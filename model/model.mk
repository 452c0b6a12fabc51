MODEL_DIR ?= build/model
MODELS := messages slot_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 2 --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run past five minutes counts as a failure
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 300 $< > $@.part 2>&1 || (tail -40 $@.part; exit 1)
	grep -q "No error found" $@.part
	mv $@.part $@
	grep -E "states,|liveness" $@ | tail -2
