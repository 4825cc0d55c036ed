# desman-lmu build

BUILD ?= build
NUM_CORES ?= 6
export NUM_CORES

.PHONY: all ci bench signoff-function clean

all: ci

-include $(wildcard mk/*.mk)

# Run the bench through the sign-off command
bench:
	signoff run signoff/desman_lmu.toml --only design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*
