# ECO 1: conflict counters on the register port (release 1.4)
#
# Release 1.3's RTL, bench, model and flow scripts stay as tagged. The ECO's
# RTL, bench and model are patches in eco/eco1/, applied here to a copy under
# build/eco1/src, beside a design description that names the copy.

BUILD ?= build
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

# The copy is written afresh into a scratch folder and mirrored by content,
# so that an unchanged patch leaves the copy's dates, and with them the ECO's
# synthesis, as they were.
.PHONY: eco1-source
eco1-source:
	@rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new
	@cp -r rtl tb model design.json $(ECO1)/src.new/
	@set -e; for p in $(ECO1_PATCHES); do patch --quiet -p1 -d $(ECO1)/src.new < $$p; done
	@$(PYTHON_EXE) eco/eco1/design.py $(ECO1)/src.new/design.json $(ECO1_SOURCE) $(ECO1)/src.new/design.json
	@cp $(ECO1)/src.new/design.json $(ECO1)/design.json.new && { cmp -s $(ECO1)/design.json.new $(ECO1)/design.json || mv $(ECO1)/design.json.new $(ECO1)/design.json; } && rm -f $(ECO1)/design.json.new
	@mkdir -p $(ECO1_SOURCE)
	@rsync --recursive --checksum --delete --out-format='mirror: updated %n' $(ECO1)/src.new/ $(ECO1_SOURCE)/
	@rm -rf $(ECO1)/src.new

# RTL, bench, coverage and mutants of the patched copy through the sign-off command
.PHONY: eco1-function
eco1-function: eco1-source
	signoff run signoff/desman_lmu_eco1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-eco1-function

# The patched RTL through the release's own synthesis, in a flow variant of
# its own: the base's results stay as they are.
ECO1_RESULTS := $(BUILD)/desman_lmu/results/ihp-sg13g2/desman_lmu/eco1
ECO1_MODULES := lmu_pkg desman_lmu lmu_cmd_port lmu_scheduler lmu_pattern_table lmu_xbar_stage \
	lmu_return_port lmu_reg_port lmu_reset_sync lmu_sync lmu_clock_gate
ECO1_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/desman_lmu/config.mk \
	WORK_HOME=$(abspath $(BUILD)/desman_lmu) TOP_BUILD=$(abspath $(BUILD)) FLOW_VARIANT=eco1 \
	NUM_CORES=8 OMP_NUM_THREADS=8 \
	VERILOG_FILES="$(foreach module,$(ECO1_MODULES),$(abspath $(ECO1_SOURCE))/rtl/$(module).sv)"
.PHONY: eco1-synth
eco1-synth: eco1-source tech
	$(ECO1_FLOW) synth

# The patch: the cones of the new and changed registers, from the synthesized netlist
ECO1_PATCH := $(ECO1)/patch.tsv
.PHONY: eco1-patch
eco1-patch: eco1-synth
	printf 'read_liberty -lib %s\nread_liberty -lib %s\nread_verilog %s\nwrite_json %s\n' \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(BUILD)/desman_lmu/quad_views/lmu_quad_slow.lib $(ECO1_RESULTS)/1_2_yosys.v $(ECO1)/netlist.json > $(ECO1)/netlist.ys
	yosys -q -s $(ECO1)/netlist.ys
	$(PYTHON_EXE) flow/desman_lmu/eco1_cones.py $(ECO1)/netlist.json $(ECO1_PATCH) | tee $(ECO1)/patch.log

# The layout change on release 1.3's routed top, timed at the start with the
# top's sign-off extraction, then the final report and GDS of the variant.
# One round of repair and routing: after the first round's extraction the
# change's own timing read -24.4 ns on the whole top (trial c6), which no
# probe of the same database repeated, and a second round spent 135 cells
# and 20 routing passes on that reading and ended with violations.
ECO1_SIGNOFF_SPEF := $(BUILD)/signoff/desman_lmu/parasitics
ECO1_SETTINGS := TOP_ECO1_START=$(abspath $(BUILD)/desman_lmu/results/ihp-sg13g2/desman_lmu/base/6_final.odb) \
	TOP_ECO1_PATCH=$(abspath $(ECO1_PATCH)) \
	TOP_ECO1_SPEF="slow $(abspath $(ECO1_SIGNOFF_SPEF))/slow_1p08V_125C.spef fast $(abspath $(ECO1_SIGNOFF_SPEF))/fast_1p32V_m40C.spef" \
	TOP_ECO1_FANOUT=8 TOP_ECO1_CLOCK_LEAF=sg13g2_buf_4 TOP_ECO1_CLOCK_GROUP=8 TOP_ECO1_SETUP_MARGIN=0.3 TOP_ECO1_ROUNDS=1 TOP_ECO1_CLOCK_WIRE=0.25 TOP_ECO1_PADDING=2 TOP_ECO1_REROUTE_MARGIN=50
.PHONY: eco1-layout eco1-final
eco1-layout: eco1-patch
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/desman_lmu/eco1.tcl RUN_LOG_NAME_STEM=eco1 $(ECO1_SETTINGS)
	cp $(BUILD)/desman_lmu/results/ihp-sg13g2/desman_lmu/base/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(BUILD)/desman_lmu/results/ihp-sg13g2/desman_lmu/base/5_route.sdc $(ECO1_RESULTS)/5_route.sdc

eco1-final: eco1-layout
	$(ECO1_FLOW) do-6_final.sdc do-6_report do-gds

# hand-off views of the ECO's top, one corner a session, each from that
# corner's sign-off extraction of the ECO, so its sign-off must have run
ECO1_VIEWS := $(BUILD)/desman_lmu/eco1_views
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/desman_lmu_eco1
.PHONY: eco1-views
eco1-views: eco1-final
	mkdir -p $(ECO1_VIEWS)
	$(foreach corner,fast typ slow,$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/desman_lmu/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) TOP_VIEWS=$(abspath $(ECO1_VIEWS)) \
		TOP_VIEW_SPEF=$(abspath $(ECO1_SIGNOFF_OUT)/parasitics/$(top_view_spef_$(corner)).spef) &&) true
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.sdc $(ECO1_VIEWS)/

# Own checks on the ECO's top
# The ECO's top is timed, simulated and measured with release 1.3's partition, which the ECO leaves as it is.
# Run them as make -k checks-eco1, as for checks, so that every check runs.
ECO1_CHECKS := $(CHECKS)/eco1
ECO1_TOP := TOP_RESULTS=$(ECO1_RESULTS) TOP_OUT=$(ECO1_SIGNOFF_OUT)

# Demand the ECO's sign-off extraction at each corner, because the scripts otherwise fall back to the
# flow's own SPEF at the typical corner.
eco1_extraction = for corner in $(2); do \
	  test -s $(ECO1_SIGNOFF_OUT)/parasitics/$$corner.spef || \
	  { echo "CHECK $(1): FAIL no sign-off extraction at $(ECO1_SIGNOFF_OUT)/parasitics/$$corner.spef"; exit 1; }; \
	done

.PHONY: checks-eco1 check-reset-eco1 check-flat-timing-eco1 check-scan-eco1 check-idle-power-eco1 \
	check-clock-tree-eco1 check-correlation-eco1 check-floorplan-sizes-eco1 check-margin-endpoints-eco1

# four-state reset simulation of the patched RTL copy, of the ECO's synthesized top with the copy's partition
# RTL, and of both synthesized netlists; the bench reads both counters in the first accesses after reset
ECO1_RESET_SOURCES ?= rtl top gates
check-reset-eco1:
	@status=0; for sources in $(ECO1_RESET_SOURCES); do \
	  DESIGN=$(ECO1)/design.json TOP_NETLIST=$(ECO1_RESULTS)/1_2_yosys.v PLUSARGS=+read_counters \
	    tests/reset_sim.sh $$sources $(ECO1_CHECKS)/reset/$$sources || status=1; \
	done; exit $$status

# A copy of the patched RTL whose commands-accepted count has no reset must fail on reading it.
ECO1_RESET_CASE := $(CHECKS)/cases/eco1_reset
.PHONY: check-reset-eco1-case
check-reset-eco1-case:
	rm -rf $(ECO1_RESET_CASE) && mkdir -p $(ECO1_RESET_CASE)
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_RESET_CASE)/rtl
	patch -d $(ECO1_RESET_CASE) -p1 < tests/cases/reset_counter_unreset.patch
	RTL_DIR=$(ECO1_RESET_CASE)/rtl PLUSARGS=+read_counters tests/expect_failure.sh reset-eco1-case \
	  "reg_rdata of 0xc2" $(ECO1_RESET_CASE)/check.log tests/reset_sim.sh rtl $(ECO1_RESET_CASE)/work

# the patched register port under a core reset inside the done edge's window, 0xC2 included
.PHONY: check-reset-race-eco1
check-reset-race-eco1: eco1-source
	RTL_DIR=$(ECO1_SOURCE)/rtl tests/reset_race.sh $(CHECKS)/reset_race_eco1

# the patched register port with flops that settle late, under a core reset at the edge that ends DONE
.PHONY: check-reset-settle-eco1
check-reset-settle-eco1: eco1-source
	RTL_DIR=$(ECO1_SOURCE)/rtl tests/reset_settle.sh $(CHECKS)/reset_settle_eco1

# registers of the patched copy without the core reset that load from it, the counters included
.PHONY: check-reset-crossing-eco1
check-reset-crossing-eco1: eco1-source
	DESIGN=$(ECO1)/design.json tests/reset_crossing.sh $(CHECKS)/reset_crossing_eco1

# flat timing of the ECO's top with four partitions
check-flat-timing-eco1:
	@$(call eco1_extraction,flat-timing,slow_1p08V_125C fast_1p32V_m40C)
	$(ECO1_TOP) THREADS=$(CHECK_THREADS) tests/flat_timing.sh final $(ECO1_CHECKS)/flat

# scan shift through the top's seventeen chains
# The partition's own four chains are the release's; they are shifted here inside the top's chains, and
# the partition alone is not simulated again.
check-scan-eco1:
	$(ECO1_TOP) tests/scan_shift.sh top final $(ECO1_CHECKS)/scan

# idle power against the workload with the patched bench
check-idle-power-eco1:
	@$(call eco1_extraction,idle-power,typ_1p20V_25C)
	DESIGN=$(ECO1)/design.json $(ECO1_TOP) THREADS=$(CHECK_THREADS) tests/idle_power.sh final $(ECO1_CHECKS)/power

# clock skew and insertion delay of the ECO's top and across the four partitions
check-clock-tree-eco1:
	LEVELS=desman_lmu TOP_ODB=$(ECO1_RESULTS)/6_final.odb TOP_OUT=$(ECO1_SIGNOFF_OUT) THREADS=$(CHECK_THREADS) \
	  tests/clock_tree.sh final $(ECO1_CHECKS)/clock

# placement-estimated against extracted delay of the ECO's top
check-correlation-eco1:
	ODB=$(ECO1_RESULTS)/6_final.odb OUT=$(ECO1_SIGNOFF_OUT) THREADS=$(CHECK_THREADS) \
	  tests/correlation.sh desman_lmu final $(ECO1_CHECKS)/correlation

# partition utilization of the release's partition and the channels of the ECO's top
# The ECO keeps the outline and the partitions' placement, so the channels are measured again on its database.
check-floorplan-sizes-eco1:
	@mkdir -p $(ECO1_CHECKS)/floorplan_sizes
	@SIZES_QUAD_ODB=$(QUAD_BASE)/6_final.odb SIZES_QUAD_STAGE=routed SIZES_TOP_ODB=$(ECO1_RESULTS)/6_final.odb \
	  SIZES_NOTE="the partition is release 1.3's, the channels are those of ECO 1's top" \
	  $(SIZES) tests/floorplan_sizes.tcl > $(ECO1_CHECKS)/floorplan_sizes/check.log 2>&1; \
	  status=$$?; cat $(ECO1_CHECKS)/floorplan_sizes/check.log; exit $$status

# The margin check compares a level's placed database with its routed one before repair. The ECO places and
# routes its cells incrementally on release 1.3's routed top and has neither, so the check is not run on it.
check-margin-endpoints-eco1:
	@mkdir -p $(ECO1_CHECKS)/margin
	@echo "margin-endpoints: not applicable to ECO 1's top: it is placed and routed incrementally on release" \
	  "1.3's routed top, so it has no placed database and no routed database before repair of its own;" \
	  "release 1.3's own result for its top stands" | tee $(ECO1_CHECKS)/margin/check.log

checks-eco1: check-reset-eco1 check-reset-race-eco1 check-reset-settle-eco1 check-reset-crossing-eco1 check-flat-timing-eco1 check-scan-eco1 check-idle-power-eco1 \
	check-clock-tree-eco1 check-correlation-eco1 check-floorplan-sizes-eco1 check-margin-endpoints-eco1

# layout picture of the register port's neighbourhood, the patch highlighted
ECO1_PICTURE_AREA ?= 900 1100 1300 1700
.PHONY: eco1-picture
eco1-picture:
	mkdir -p $(BUILD)/desman_lmu/pictures
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/desman_lmu/eco1_picture.tcl RUN_LOG_NAME_STEM=picture_eco1 \
		ECO1_PICTURE_ODB=$(abspath $(ECO1_RESULTS)/6_final.odb) ECO1_PICTURE_AREA="$(ECO1_PICTURE_AREA)" \
		ECO1_PICTURE=$(abspath $(BUILD)/desman_lmu/pictures/desman_lmu_eco1_regport.png)

# The ECO's part of make signoff alone, on a build whose base stages and
# sign-off are done: the layout change, its sign-off and the own checks on
# its top
.PHONY: signoff-eco1
signoff-eco1:
	@status=0; \
	$(MAKE) eco1-final || status=1; \
	signoff run signoff/desman_lmu_eco1.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/desman_lmu_eco1 || status=1; \
	$(MAKE) -k checks-eco1 || status=1; \
	exit $$status
