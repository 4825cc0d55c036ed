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
include mk/eco1.mk

# RTL, bench and mutants through the sign-off command
function:
	signoff run signoff/desman_lmu.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function
	signoff run signoff/lmu_quad.toml --only lock,design --out $(SIGNOFF_OUT)/ci-quad-design

# checks of every landing
# The top's synthesis reads the partition's Liberty, so CI writes early views
# from the placed partition first.
ci: function check-antenna-gds-case check-power-up check-power-up-case check-reset-race check-reset-settle check-reset-crossing eco1-function check-reset-race-eco1 check-reset-settle-eco1 check-reset-crossing-eco1 lmu_quad-gate lmu_quad-targets lmu_quad-early lmu_quad-abstract desman_lmu-quad-views desman_lmu-early

# Every level to GDS, the sign-off command at each level and the own checks.
# The partition's sign-off comes first: its extraction at each corner gives
# the partition's timing views, which the top is built and timed with, and
# the top's levels check reads its result. ECO 1's layout (mk/eco1.mk) is not
# part of it.
# SIGNOFF_ARGS passes options such as --record or -j to both sign-off runs.
SIGNOFF_ARGS ?=
signoff: lmu_quad-final
	@status=0; \
	signoff run signoff/lmu_quad.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/lmu_quad || status=1; \
	$(MAKE) lmu_quad-views desman_lmu-quad-views desman_lmu-final || exit 1; \
	signoff run signoff/desman_lmu.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/desman_lmu || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF
# of the sign-off extraction per corner, and SDC by mode. The netlist is
# written again from the final database with the antenna diodes kept
# (flow/check/handoff_netlist.tcl). The SPEF comes from
# the sign-off runs of make signoff, which must have run on the same layouts.
# The partition's own 6_final.spef is left out, since it has the typical
# corner's capacitance and no corner of its own.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
handoff_views = $(1).lef $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib 6_final.gds 6_final.v 6_final.sdc
.PHONY: handoff
handoff: lmu_quad-views desman_lmu-views
	rm -rf $(HANDOFF)/lmu_quad $(HANDOFF)/desman_lmu
	mkdir -p $(HANDOFF)/lmu_quad $(HANDOFF)/desman_lmu
	$(foreach level,lmu_quad desman_lmu,\
	  cp $(addprefix $(BUILD)/$(level)/views/,$(call handoff_views,$(level))) $(HANDOFF)/$(level)/ && \
	  cp flow/constraints/$(level).func.sdc flow/constraints/$(level).shift.sdc $(HANDOFF)/$(level)/ && \
	  cp $(HANDOFF_CORNERS:%=$(SIGNOFF_OUT)/$(level)/parasitics/%.spef) $(HANDOFF)/$(level)/ && \
	  NETLIST_ODB=$(BUILD)/$(level)/results/ihp-sg13g2/$(level)/base/6_final.odb NETLIST_OUT=$(HANDOFF)/$(level)/6_final.v \
	  NETLIST_LIBS="$(if $(filter desman_lmu,$(level)),$(BUILD)/lmu_quad/views/lmu_quad_typ.lib)" \
	  openroad -no_init -exit -threads 2 flow/check/handoff_netlist.tcl > $(HANDOFF)/$(level)_netlist.log 2>&1 && \
	  grep '^netlist: ' $(HANDOFF)/$(level)_netlist.log &&) true

# Read every hand-off view back once with the installed tools, after make handoff.
# READBACK_FOLDER names another hand-off folder.
READBACK_FOLDER ?= $(HANDOFF)
READBACK_CASE := $(BUILD)/checks/cases/readback
.PHONY: handoff-readback handoff-readback-case
handoff-readback:
	THREADS=2 tests/handoff_readback.sh $(READBACK_FOLDER) $(BUILD)/checks/readback

# The partition's LEF cut off halfway, beside links to its other views, must fail.
handoff-readback-case:
	rm -rf $(READBACK_CASE) && mkdir -p $(READBACK_CASE)/views/lmu_quad
	ln -s $(abspath $(wildcard $(READBACK_FOLDER)/lmu_quad/*)) $(READBACK_CASE)/views/lmu_quad/
	rm $(READBACK_CASE)/views/lmu_quad/lmu_quad.lef
	lines=$$(wc -l < $(READBACK_FOLDER)/lmu_quad/lmu_quad.lef); \
	  head -n $$((lines / 2)) $(READBACK_FOLDER)/lmu_quad/lmu_quad.lef > $(READBACK_CASE)/views/lmu_quad/lmu_quad.lef
	LEVELS=lmu_quad THREADS=2 tests/expect_failure.sh handoff-readback-case "reads failed" $(READBACK_CASE)/check.log \
	  tests/handoff_readback.sh $(READBACK_CASE)/views $(READBACK_CASE)/work

# The flow's own netlist of the top, without its antenna diodes, beside the other hand-off views, must fail.
READBACK_DIODE_CASE := $(BUILD)/checks/cases/readback_diodes
.PHONY: handoff-readback-diodes-case
handoff-readback-diodes-case:
	rm -rf $(READBACK_DIODE_CASE) && mkdir -p $(READBACK_DIODE_CASE)/views/desman_lmu
	ln -s $(abspath $(READBACK_FOLDER)/lmu_quad) $(READBACK_DIODE_CASE)/views/lmu_quad
	ln -s $(abspath $(wildcard $(READBACK_FOLDER)/desman_lmu/*)) $(READBACK_DIODE_CASE)/views/desman_lmu/
	rm $(READBACK_DIODE_CASE)/views/desman_lmu/6_final.v
	cp $(TOP_RESULTS)/6_final.v $(READBACK_DIODE_CASE)/views/desman_lmu/6_final.v
	LEVELS=desman_lmu THREADS=2 tests/expect_failure.sh handoff-readback-diodes-case "reads failed" \
	  $(READBACK_DIODE_CASE)/check.log tests/handoff_readback.sh $(READBACK_DIODE_CASE)/views $(READBACK_DIODE_CASE)/work
	grep -q "partially unannotated by" $(READBACK_DIODE_CASE)/check.log || \
	  { echo "case handoff-readback-diodes-case: failed without naming the partially unannotated drivers"; exit 1; }

clean:
	rm -rf $(BUILD)/*
