MODEL_DIR = $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_RUNS = messages_eco messages_reach messages_base pipeline_queue pipeline_rob

.PHONY: model

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.log)

# variants of one source differ only in a constant
$(MODEL_DIR)/messages_eco.m: model/xbar_messages.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/messages_reach.m: model/xbar_messages.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  LOSS_BOUND: 4 + PORTS - 2;/  LOSS_BOUND: 4 + PORTS - 3;/' $< > $@
	grep -q '^  LOSS_BOUND: 4 + PORTS - 3;' $@

$(MODEL_DIR)/messages_base.m: model/xbar_messages.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  ECO: true;/  ECO: false;/' $< > $@
	grep -q '^  ECO: false;' $@

$(MODEL_DIR)/pipeline_queue.m: model/xbar_pipeline.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline_rob.m: model/xbar_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  CHECK_QUEUE: true;/  CHECK_QUEUE: false;/' $< > $@
	grep -q '^  CHECK_QUEUE: false;' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The ECO's bound is reached, so a bound one less must end in the bound's assertion.
$(MODEL_DIR)/messages_reach.log: $(MODEL_DIR)/messages_reach.verifier
	timeout 300 ./$< > $@.tmp 2>&1; test $$? -eq 1 || { tail -12 $@.tmp; exit 1; }
	grep -q 'write waited past its bound' $@.tmp
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@ | tail -1

# the verifier exits nonzero on an error and timeout on a run past five minutes
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout 300 ./$< > $@.tmp 2>&1 || { sed -n '/error trace for/,+2p' $@.tmp; tail -12 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@ | tail -1
