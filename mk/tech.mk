# Technology set-up

BUILD ?= build
TECH_DIR := $(BUILD)/tech
TECH_LEVELS := lmu_quad desman_lmu

# Each level gets a set-up of its own, from its own RC and margin tables.
.PHONY: tech
tech: $(foreach level,$(TECH_LEVELS),$(TECH_DIR)/$(level)/setRC.tcl)

# Keep copies of the generator and its tables that change only with their content, so that a checkout or
# touch of flow/tech does not rewrite the set-up.
$(TECH_DIR)/src/%: flow/tech/% FORCE
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || { cp $< $@ && echo "mirror: updated $<"; }

# Keep them although only pattern rules name them.
.SECONDARY: $(foreach level,$(TECH_LEVELS),$(TECH_DIR)/src/$(level)/rc_fit.tsv $(TECH_DIR)/src/$(level)/stage_margins.tsv)

$(TECH_DIR)/%/setRC.tcl: $(TECH_DIR)/src/generate.tcl $(TECH_DIR)/src/%/rc_fit.tsv $(TECH_DIR)/src/%/stage_margins.tsv
	tclsh flow/tech/generate.tcl $* $(TECH_DIR)/$*

# Fit each level's RC table to its final database and its sign-off extraction at the slow corner
# Name the run and the commit that built it, since the table records them (RC_FIT_RUN=o4 RC_FIT_COMMIT=63e3b79).
# RC_FIT_NOTE_<level> adds a line to that level's table.
RC_FIT_LEVELS ?= $(TECH_LEVELS)
RC_FIT_THREADS ?= 3
QUAD_SLOW_LIB ?= $(BUILD)/desman_lmu/quad_views/lmu_quad_slow.lib
.PHONY: rc-fit
rc-fit: $(addprefix rc-fit-,$(RC_FIT_LEVELS))

rc-fit-%:
	@test -n "$(RC_FIT_RUN)" -a -n "$(RC_FIT_COMMIT)" || { echo "rc-fit: set RC_FIT_RUN and RC_FIT_COMMIT"; exit 1; }
	openroad -python -exit -threads $(RC_FIT_THREADS) flow/tech/fit_rc.py --level $* \
	  --odb $(BUILD)/$*/results/ihp-sg13g2/$*/base/6_final.odb --spef $(BUILD)/signoff/$*/parasitics/slow_1p08V_125C.spef \
	  --sdc flow/constraints/$*.func.sdc $(if $(filter desman_lmu,$*),--lib $(QUAD_SLOW_LIB)) \
	  --platform-rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --run $(RC_FIT_RUN) --commit $(RC_FIT_COMMIT) \
	  --note "$(RC_FIT_NOTE_$*)" --work $(BUILD)/rc_fit/$* --out flow/tech/$*/rc_fit.tsv

# Fit a level's stage margins on the stage databases of one run, timed with that level's set-up
# Synthesis and the floorplan keep the margins given here, since their figures measure no margin.
MARGIN_FIT_THREADS ?= 3
# At the top, the 500 worst endpoints of g3's placement spanned 0 to 0.095 ns of slack, while its routed
# misses had up to 0.61 ns there: 4,000 reach 1.5 ns.
MARGIN_FIT_COUNT_lmu_quad ?= 500
MARGIN_FIT_COUNT_desman_lmu ?= 4000
MARGIN_FIT_KEEP ?= synthesis 1.10 floorplan 0.50
.PHONY: margin-fit-lmu_quad margin-fit-desman_lmu
margin-fit-lmu_quad margin-fit-desman_lmu: margin-fit-%: tech
	@test -n "$(MARGIN_FIT_RUN)" -a -n "$(MARGIN_FIT_COMMIT)" || { echo "margin-fit: set MARGIN_FIT_RUN and MARGIN_FIT_COMMIT"; exit 1; }
	THREADS=$(MARGIN_FIT_THREADS) COUNT=$(MARGIN_FIT_COUNT_$*) KEEP="$(MARGIN_FIT_KEEP)" RUN=$(MARGIN_FIT_RUN) \
	  COMMIT=$(MARGIN_FIT_COMMIT) QUAD_LIB=$(QUAD_SLOW_LIB) flow/tech/fit_margins.sh $* $(BUILD)/margin_fit/$*

.PHONY: FORCE
FORCE:
