# Technology set-up

BUILD ?= build
TECH_DIR := $(BUILD)/tech
TECH_INPUTS := generate.tcl rc_fit.tsv stage_margins.tsv

.PHONY: tech
tech: $(TECH_DIR)/setRC.tcl

# Keep copies of the generator and its tables that change only with their content, so that a checkout or
# touch of flow/tech does not rewrite the set-up.
$(TECH_DIR)/src/%: flow/tech/% FORCE
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || { cp $< $@ && echo "mirror: updated $<"; }

$(TECH_DIR)/setRC.tcl: $(addprefix $(TECH_DIR)/src/,$(TECH_INPUTS))
	tclsh flow/tech/generate.tcl $(TECH_DIR)

# Fit the RC table to a final partition and its sign-off extraction at the slow corner
# Name the run and the commit that built it, since the table records them (RC_FIT_RUN=q11 RC_FIT_COMMIT=4c6a952).
RC_FIT_ODB ?= $(BUILD)/lmu_quad/results/ihp-sg13g2/lmu_quad/base/6_final.odb
RC_FIT_SPEF ?= $(BUILD)/signoff/lmu_quad/parasitics/slow_1p08V_125C.spef
RC_FIT_THREADS ?= 3
.PHONY: rc-fit
rc-fit:
	@test -n "$(RC_FIT_RUN)" -a -n "$(RC_FIT_COMMIT)" || { echo "rc-fit: set RC_FIT_RUN and RC_FIT_COMMIT"; exit 1; }
	openroad -python -exit -threads $(RC_FIT_THREADS) flow/tech/fit_rc.py --odb $(RC_FIT_ODB) --spef $(RC_FIT_SPEF) \
	  --sdc flow/constraints/lmu_quad.func.sdc --platform-rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  --run $(RC_FIT_RUN) --commit $(RC_FIT_COMMIT) --work $(BUILD)/rc_fit --out flow/tech/rc_fit.tsv

.PHONY: FORCE
FORCE:
