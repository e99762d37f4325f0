# MURPHI MODELS
# Runs outside CI. Each verifier uses at most two threads and must finish within five minutes.
MODELS := lfs_protocol lfs_filter
MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 2

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: models/murphi/%.m | $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%.verifier)

# The log is kept only when the verifier reports no error, so a failed model runs again.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@echo "model $*"
	@/usr/bin/time -f "wall %e s, peak %M KB" $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	@grep -q "No error found" $@.run || { tail -n 60 $@.run; exit 1; }
	@grep -A 2 "State Space Explored" $@.run | tail -n 1
	@tail -n 1 $@.run
	@mv $@.run $@
