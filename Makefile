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

# Every level to GDS, the sign-off command at each level and the own checks.
# The partition's sign-off comes first, since the top's levels check reads it.
# SIGNOFF_ARGS passes options such as --record or -j to both sign-off runs.
SIGNOFF_ARGS ?=
signoff: lmu_quad-final lmu_quad-views desman_lmu-quad-views desman_lmu-final
	@status=0; \
	signoff run signoff/lmu_quad.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/lmu_quad || status=1; \
	signoff run signoff/desman_lmu.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/desman_lmu || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF
# of the sign-off extraction per corner, and SDC by mode.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: lmu_quad-views desman_lmu-views
	mkdir -p $(HANDOFF)/lmu_quad $(HANDOFF)/desman_lmu
	cp $(BUILD)/lmu_quad/views/* $(HANDOFF)/lmu_quad/
	cp flow/constraints/lmu_quad.func.sdc flow/constraints/lmu_quad.shift.sdc $(HANDOFF)/lmu_quad/
	cp $(BUILD)/desman_lmu/views/* $(HANDOFF)/desman_lmu/
	cp flow/constraints/desman_lmu.func.sdc flow/constraints/desman_lmu.shift.sdc $(HANDOFF)/desman_lmu/
	cp $(SIGNOFF_OUT)/desman_lmu/parasitics/*.spef $(HANDOFF)/desman_lmu/

clean:
	rm -rf $(BUILD)/*
