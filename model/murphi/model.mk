# -----------------------------------------------------------------------------
# model.mk : Murphi protocol models, checked with rumur
# -----------------------------------------------------------------------------

MODEL_SOURCE_DIR  := model/murphi
MODEL_BUILD_DIR   := build/model
MODEL_THREADS     := 4
MODEL_TIME_LIMIT  := 300
RUMUR             ?= rumur
MODEL_CC          ?= gcc
MODEL_CFLAGS      := -std=c11 -O2 -mcx16

# The scoreboard model ends in a final state with a self loop, so only a state
# without any enabled rule counts as a deadlock there.
RUMUR_FLAGS_scoreboard := --deadlock-detection stuck
RUMUR_FLAGS_pipeline   := --deadlock-detection stuttering --pack-state off

# -----------------------------------------------------------------------------
# Generate, compile and run one model
# -----------------------------------------------------------------------------
# A run passes only when the verifier exits cleanly, reports no error and prints
# its state count. A cover point that is never reached is an error in rumur.
define model_run
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout not found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD_DIR)
	$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$(1)) --output $(MODEL_BUILD_DIR)/$(1).c $(MODEL_SOURCE_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD_DIR)/$(1) $(MODEL_BUILD_DIR)/$(1).c -lpthread
	@echo "model: running $(1), limit $(MODEL_TIME_LIMIT) s"
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD_DIR)/$(1) > $(MODEL_BUILD_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) did not finish within $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD_DIR)/$(1).log \
	   || ! grep -q "states, .* rules fired" $(MODEL_BUILD_DIR)/$(1).log; then \
	  tail -n 60 $(MODEL_BUILD_DIR)/$(1).log >&2; \
	  echo "model: $(1) FAILED (exit $$status), full log in $(MODEL_BUILD_DIR)/$(1).log" >&2; exit 1; \
	fi; \
	echo "model: $(1) passed:$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD_DIR)/$(1).log)"
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: model model-scoreboard model-pipeline

model: model-scoreboard model-pipeline

model-scoreboard:
	$(call model_run,scoreboard)

# Runs after the scoreboard model so that the two never share the threads.
model-pipeline: model-scoreboard
	$(call model_run,pipeline)
