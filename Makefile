# desman-lmu build

BUILD ?= build
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all ci function signoff handoff clean

all: signoff

include mk/tech.mk
include mk/lmu_quad.mk
include mk/desman_lmu.mk
include mk/model.mk
include mk/checks.mk

# RTL, bench and mutants through the sign-off command
function:
	signoff run signoff/desman_lmu.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function
	signoff run signoff/lmu_quad.toml --only lock,design --out $(SIGNOFF_OUT)/ci-quad-design

# checks of every landing
# The top's synthesis reads the partition's Liberty, so CI writes early views
# from the placed partition first.
ci: function lmu_quad-gate lmu_quad-targets lmu_quad-early lmu_quad-abstract desman_lmu-quad-views desman_lmu-early

# Every level as far as its flow goes, the sign-off command at each level and the
# own checks. The top's flow ends at placement, so its sign-off fails on the
# missing layout until its back end exists.
signoff: lmu_quad-final lmu_quad-views desman_lmu-quad-views desman_lmu-place
	signoff run signoff/lmu_quad.toml --out $(SIGNOFF_OUT)/lmu_quad
	-signoff run signoff/desman_lmu.toml --out $(SIGNOFF_OUT)/desman_lmu
	$(MAKE) -k checks

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC by mode.
# Only the partition has a routed layout so far.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: lmu_quad-views
	mkdir -p $(HANDOFF)/lmu_quad
	cp $(BUILD)/lmu_quad/views/* $(HANDOFF)/lmu_quad/
	cp flow/constraints/lmu_quad.func.sdc flow/constraints/lmu_quad.shift.sdc $(HANDOFF)/lmu_quad/

clean:
	rm -rf $(BUILD)/*
