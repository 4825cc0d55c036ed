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
	@$(PYTHON_EXE) eco/eco1/design.py design.json $(ECO1_SOURCE) $(ECO1)/src.new/design.json
	@cp $(ECO1)/src.new/design.json $(ECO1)/design.json.new && { cmp -s $(ECO1)/design.json.new $(ECO1)/design.json || mv $(ECO1)/design.json.new $(ECO1)/design.json; } && rm -f $(ECO1)/design.json.new
	@mkdir -p $(ECO1_SOURCE)
	@rsync --recursive --checksum --delete --out-format='mirror: updated %n' $(ECO1)/src.new/ $(ECO1_SOURCE)/
	@rm -rf $(ECO1)/src.new

# Own checks on the ECO's top
# The ECO's top is timed, simulated and measured with release 1.3's partition, which the ECO leaves as it is.
# Run them as make -k checks-eco1, as for checks, so that every check runs.
ECO1_RESULTS := $(BUILD)/desman_lmu/results/ihp-sg13g2/desman_lmu/eco1
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/desman_lmu_eco1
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

checks-eco1: check-reset-eco1 check-flat-timing-eco1 check-scan-eco1 check-idle-power-eco1 \
	check-clock-tree-eco1 check-correlation-eco1 check-floorplan-sizes-eco1 check-margin-endpoints-eco1
