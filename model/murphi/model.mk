# MURPHI MODELS

MODEL_DIR    := build/model
MODEL_NAMES  := rc_message slice_pipeline
RUMUR_FLAGS  := --threads 4 --deadlock-detection stuck --pack-state off --colour off

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on any error, and timeout fails a run that
# overstays its five minutes.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout 300 $< > $@.run || { tail -60 $@.run; exit 1; }
	mv $@.run $@
	@tail -4 $@
