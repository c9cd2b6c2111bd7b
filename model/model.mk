MODEL_DIR := build/model
MODEL_SRC := model/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-seeded
.PRECIOUS: $(MODEL_DIR)/%

# the model checker comes from Debian's packages
$(MODEL_DIR)/rumur.ok:
	mkdir -p $(MODEL_DIR)
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur --version > $@

model: $(MODEL_DIR)/rumur.ok $(MODEL_DIR)/messages.ok $(MODEL_DIR)/pipeline.ok $(MODEL_DIR)/pipeline_depth1.ok

model-seeded: $(MODEL_DIR)/messages_no_hold.failed $(MODEL_DIR)/pipeline_shared_queue.failed

# variants are written into the build directory by sed
$(MODEL_DIR)/pipeline_depth1.m: $(MODEL_SRC)/pipeline.m
	mkdir -p $(MODEL_DIR)
	sed 's/  RECALL_DEPTH: 2;/  RECALL_DEPTH: 1;/' $< > $@

$(MODEL_DIR)/messages_no_hold.m: $(MODEL_SRC)/messages.m
	mkdir -p $(MODEL_DIR)
	sed 's/  HOLD_RECALL: true;/  HOLD_RECALL: false;/' $< > $@

$(MODEL_DIR)/pipeline_shared_queue.m: $(MODEL_DIR)/pipeline_depth1.m
	sed 's/  WRITEBACK_QUEUE: true;/  WRITEBACK_QUEUE: false;/' $< > $@

$(MODEL_DIR)/%.m: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@.c $<
	cc $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# a run that times out or finds an error fails
$(MODEL_DIR)/%.ok: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || (tail -n 20 $(MODEL_DIR)/$*.log; exit 1)
	grep -q "No error found" $(MODEL_DIR)/$*.log
	tail -n 3 $(MODEL_DIR)/$*.log
	touch $@

# a seeded fault must be found within the time limit
$(MODEL_DIR)/%.failed: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; test $$? -ne 124
	grep "error(s) found" $(MODEL_DIR)/$*.log
	grep -v "thread\|further liveness" $(MODEL_DIR)/$*.log | grep -A1 "error trace for\|violated"
	touch $@
