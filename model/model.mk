# MURPHI MODELS
MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 2
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS = -O2 -mcx16

MODEL_RUNS = hdn_messages_depth2 hdn_messages_depth1 hdn_node_cycle_depth2

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))

# depth variants
$(MODEL_BUILD)/%_depth1.m: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FIFO_DEPTH: [0-9]*;/  FIFO_DEPTH: 1;/' $< > $@

$(MODEL_BUILD)/%_depth2.m: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FIFO_DEPTH: [0-9]*;/  FIFO_DEPTH: 2;/' $< > $@

# verifier build
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and timeout fails the run past the limit.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) ./$< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	grep -A2 'State Space Explored' $@
