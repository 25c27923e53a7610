# Murphi models, run with rumur outside CI

MODEL_DIR := build/formal
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := envelope context

# The context model checks draining with an invariant, and its idle cycle
# repeats the drained state, which rumur would report as a deadlock.
RUMUR_FLAGS_envelope :=
RUMUR_FLAGS_context := --deadlock-detection off --pack-state off

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: formal/%.m | $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or a missing success line fails the target.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || { grep -v '^\s*$$' $@.run | tail -60; exit 1; }
	grep -q 'No error found' $@.run
	grep 'rules fired in' $@.run
	mv $@.run $@
