# Murphi models

BUILD ?= build
MODEL_SOURCE := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := lmu_pipeline lmu_regport
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

.PHONY: model model-tools

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# install the checker from the Debian archive when it is missing
model-tools:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run past the time limit fails like an error found.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@timeout $(MODEL_SECONDS) ./$< > $@.part 2>&1; status=$$?; \
	  grep -v 'states explored\|liveness constraints proved' $@.part | tail -8; \
	  if [ $$status -ne 0 ]; then echo "model: $* FAILED (exit $$status)"; exit 1; fi
	@mv $@.part $@
	@echo "model: $* passed"
