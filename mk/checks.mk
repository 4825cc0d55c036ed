# Own checks of targets that sign-off does not measure

BUILD ?= build
CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 3
QUAD_BASE := $(BUILD)/lmu_quad/results/ihp-sg13g2/lmu_quad/base
TOP_BASE := $(BUILD)/desman_lmu/results/ihp-sg13g2/desman_lmu/base

.PHONY: checks check-cases

# four-state reset simulation of the RTL and of the synthesized netlists (quad, top or both as gates);
# TOP_NETLIST and QUAD_NETLIST name other netlists
RESET_SOURCES ?= rtl top quad gates
.PHONY: check-reset check-reset-case
check-reset:
	@status=0; for sources in $(RESET_SOURCES); do \
	  tests/reset_sim.sh $$sources $(CHECKS)/reset/$$sources || status=1; \
	done; exit $$status

check-reset-case:
	rm -rf $(CHECKS)/cases/reset && mkdir -p $(CHECKS)/cases/reset
	cp -r rtl $(CHECKS)/cases/reset/rtl
	patch -d $(CHECKS)/cases/reset -p1 < tests/cases/reset_stall_unreset.patch
	RTL_DIR=$(CHECKS)/cases/reset/rtl tests/expect_failure.sh reset-case "status_stall in" \
	  $(CHECKS)/cases/reset/check.log tests/reset_sim.sh rtl $(CHECKS)/cases/reset/work

# A core reset that changes read_hold at the register port's done edge must clear the engine before
# ack_taken samples it, and no clear pin may reach the acknowledge level's input, at each corner on the
# routed top; the case times release 1.3's port, whose acknowledge sampled the done edge itself.
DONE_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
DONE_ACK_EDGES ?= 1
.PHONY: check-reset-done check-reset-done-case
check-reset-done:
	@mkdir -p $(CHECKS)/reset_done; status=0; for pair in $(DONE_CORNERS); do \
	  corner=$${pair%%:*}; \
	  DONE_CORNER=$$corner DONE_ODB=$(TOP_BASE)/6_final.odb DONE_SPEF=$(SIGNOFF_OUT)/desman_lmu/parasitics/$${pair#*:}.spef \
	  DONE_QUAD_LIB=$(BUILD)/lmu_quad/views/lmu_quad_$$corner.lib DONE_PERIOD=7.142 \
	  DONE_ACK_EDGES=$(DONE_ACK_EDGES) openroad -no_init -exit -threads $(CHECK_THREADS) tests/reset_done.tcl \
	    > $(CHECKS)/reset_done/$$corner.log 2>&1; \
	  grep '^reset-done: \|^CHECK \|^Error' $(CHECKS)/reset_done/$$corner.log; \
	  grep -q '^CHECK reset-done-' $(CHECKS)/reset_done/$$corner.log || \
	    echo "CHECK reset-done-$$corner: FAIL no verdict, see $(CHECKS)/reset_done/$$corner.log"; \
	  grep -q "^CHECK reset-done-$$corner: PASS" $(CHECKS)/reset_done/$$corner.log || status=1; \
	done; exit $$status

check-reset-done-case:
	tests/expect_failure.sh reset-done-case "can change read_hold" $(CHECKS)/cases/reset_done/check.log \
	  $(MAKE) --no-print-directory check-reset-done DONE_ACK_EDGES=0 CHECKS=$(CHECKS)/cases/reset_done/work

# the register port alone, synthesized, under a core reset inside the done edge's window; the case puts
# the acknowledge back on the done edge
RACE_CASE := $(CHECKS)/cases/reset_race
.PHONY: check-reset-race check-reset-race-case
check-reset-race:
	RTL_DIR=rtl tests/reset_race.sh $(CHECKS)/reset_race

check-reset-race-case:
	rm -rf $(RACE_CASE) && mkdir -p $(RACE_CASE)
	cp -r rtl $(RACE_CASE)/rtl
	patch -d $(RACE_CASE) -p1 < tests/cases/reset_race_ack_at_finish.patch
	RTL_DIR=$(RACE_CASE)/rtl tests/expect_failure.sh reset-race-case "pattern-done (reg_ack is x" \
	  $(RACE_CASE)/check.log tests/reset_race.sh $(RACE_CASE)/work

# the register port alone, synthesized, with flops that settle late, under a core reset inside the window of
# the edge that ends DONE; the case takes the acknowledge level from DONE again
SETTLE_CASE := $(CHECKS)/cases/reset_settle
.PHONY: check-reset-settle check-reset-settle-case
check-reset-settle:
	RTL_DIR=rtl tests/reset_settle.sh $(CHECKS)/reset_settle

check-reset-settle-case:
	rm -rf $(SETTLE_CASE) && mkdir -p $(SETTLE_CASE)
	cp -r rtl $(SETTLE_CASE)/rtl
	patch -d $(SETTLE_CASE) -p1 < tests/cases/reset_settle_ack_from_done.patch
	RTL_DIR=$(SETTLE_CASE)/rtl tests/expect_failure.sh reset-settle-case "double acknowledge" \
	  $(SETTLE_CASE)/check.log tests/reset_settle.sh $(SETTLE_CASE)/work

# registers of clk without the core reset that load from it, on the flattened RTL of the whole design; the
# case loads the acknowledge level straight from the engine's DONE state
CROSSING_CASE := $(CHECKS)/cases/reset_crossing
.PHONY: check-reset-crossing check-reset-crossing-case
check-reset-crossing:
	RTL_DIR=rtl tests/reset_crossing.sh $(CHECKS)/reset_crossing

check-reset-crossing-case:
	rm -rf $(CROSSING_CASE) && mkdir -p $(CROSSING_CASE)
	cp -r rtl $(CROSSING_CASE)/rtl
	patch -d $(CROSSING_CASE) -p1 < tests/cases/reset_crossing_ack_from_done.patch
	RTL_DIR=$(CROSSING_CASE)/rtl tests/expect_failure.sh reset-crossing-case "u_reg_port.ack_level (reg_clk register" \
	  $(CROSSING_CASE)/check.log tests/reset_crossing.sh $(CROSSING_CASE)/work

# flat timing across both levels; check-flat-timing-dry runs on the placed databases
FLAT_CASE := $(CHECKS)/cases/flat
SLOW_SPEF := parasitics/slow_1p08V_125C.spef
FAST_SPEF := parasitics/fast_1p32V_m40C.spef
.PHONY: check-flat-timing check-flat-timing-dry check-flat-timing-case
check-flat-timing:
	THREADS=$(CHECK_THREADS) tests/flat_timing.sh final $(CHECKS)/flat/final

check-flat-timing-dry:
	THREADS=$(CHECK_THREADS) tests/flat_timing.sh dry $(CHECKS)/flat/dry

# Every twentieth net of the partition's parasitics is dropped, on copies of the dry run's views.
check-flat-timing-case:
	@test -f $(CHECKS)/flat/dry/quad.spef || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-flat-timing-dry || true
	rm -rf $(FLAT_CASE) && mkdir -p $(FLAT_CASE)/top/layout $(FLAT_CASE)/top/parasitics \
	  $(FLAT_CASE)/quad/layout $(FLAT_CASE)/quad/parasitics
	cp $(CHECKS)/flat/dry/top.v $(FLAT_CASE)/top/layout/final.v
	cp $(CHECKS)/flat/dry/quad.v $(FLAT_CASE)/quad/layout/final.v
	for spef in $(SLOW_SPEF) $(FAST_SPEF); do \
	  cp $(CHECKS)/flat/dry/top.spef $(FLAT_CASE)/top/$$spef && \
	  awk -f tests/cases/flat_drop_nets.awk $(CHECKS)/flat/dry/quad.spef > $(FLAT_CASE)/quad/$$spef || exit 1; \
	done
	TOP_OUT=$(FLAT_CASE)/top QUAD_OUT=$(FLAT_CASE)/quad THREADS=$(CHECK_THREADS) \
	  tests/expect_failure.sh flat-timing-case "drivers without parasitics" $(FLAT_CASE)/check.log \
	  tests/flat_timing.sh final $(FLAT_CASE)/work

# partition utilization at the floorplan and top channels; the partition's target, tolerance and growth
# allowance are the flow's
SIZES_UTILIZATION := $(shell sed -n 's/^export LMU_UTILIZATION *= *//p' flow/lmu_quad/config.mk)
SIZES_TOLERANCE := $(shell sed -n 's/^export LMU_UTILIZATION_TOLERANCE *= *//p' flow/lmu_quad/config.mk)
SIZES_GROWTH := $(shell sed -n 's/^set growth *//p' flow/lmu_quad/floorplan.tcl)
CHANNEL_LIMIT_UM := 25
SIZES = env SIZES_UTILIZATION=$(SIZES_UTILIZATION) SIZES_TOLERANCE=$(SIZES_TOLERANCE) SIZES_GROWTH=$(SIZES_GROWTH) \
	SIZES_CHANNEL=$(CHANNEL_LIMIT_UM) SIZES_SYNTH_ODB=$(QUAD_BASE)/1_synth.odb SIZES_FLOORPLAN_ODB=$(QUAD_BASE)/2_floorplan.odb \
	openroad -no_init -exit -threads 1
SIZES_PLACED = SIZES_QUAD_ODB=$(BUILD)/lmu_quad/placed.odb SIZES_QUAD_STAGE=placed SIZES_TOP_ODB=$(BUILD)/desman_lmu/placed.odb
.PHONY: check-floorplan-sizes check-floorplan-sizes-dry check-floorplan-sizes-case
check-floorplan-sizes:
	SIZES_QUAD_ODB=$(QUAD_BASE)/6_final.odb SIZES_QUAD_STAGE=routed SIZES_TOP_ODB=$(TOP_BASE)/6_final.odb SIZES_NOTE= \
	  $(SIZES) tests/floorplan_sizes.tcl

check-floorplan-sizes-dry:
	$(SIZES_PLACED) SIZES_NOTE="dry run on the placed databases, not the final ones" $(SIZES) tests/floorplan_sizes.tcl

# A channel widened by 10 um, a synthesized netlist grown by 2,000 buffers and a missing routed database
# must each fail.
check-floorplan-sizes-case:
	$(SIZES_PLACED) SIZES_NOTE= SIZES_TOP_EDIT=tests/cases/sizes_channel.tcl \
	  tests/expect_failure.sh floorplan-sizes-channel "u_quad3 north gap to the u_quad2" \
	  $(CHECKS)/cases/floorplan_sizes_channel.log $(SIZES) tests/floorplan_sizes.tcl
	$(SIZES_PLACED) SIZES_NOTE= SIZES_SYNTH_EDIT=tests/cases/sizes_grown_netlist.tcl \
	  tests/expect_failure.sh floorplan-sizes-growth "floorplan utilization" \
	  $(CHECKS)/cases/floorplan_sizes_growth.log $(SIZES) tests/floorplan_sizes.tcl
	$(SIZES_PLACED) SIZES_QUAD_ODB=$(CHECKS)/cases/missing.odb SIZES_NOTE= \
	  tests/expect_failure.sh floorplan-sizes-missing "missing" \
	  $(CHECKS)/cases/floorplan_sizes_missing.log $(SIZES) tests/floorplan_sizes.tcl

# placement-estimated against extracted delay of the 500 worst setup paths of each level
CORRELATION_LEVELS ?= lmu_quad desman_lmu
CORRELATION_CASE := $(CHECKS)/cases/correlation
.PHONY: check-correlation check-correlation-dry check-correlation-case
check-correlation:
	@status=0; for level in $(CORRELATION_LEVELS); do \
	  THREADS=$(CHECK_THREADS) tests/correlation.sh $$level final $(CHECKS)/correlation/$$level || status=1; \
	done; exit $$status

check-correlation-dry:
	THREADS=$(CHECK_THREADS) tests/correlation.sh lmu_quad dry $(CHECKS)/correlation/lmu_quad-dry

# The placed partition is timed against its own placement estimate written as SPEF, which must pass, and
# then against a copy with every wire's resistance and capacitance tripled, which must fail.
check-correlation-case:
	rm -rf $(CORRELATION_CASE) && mkdir -p $(CORRELATION_CASE)/same/parasitics $(CORRELATION_CASE)/heavy/parasitics
	cp $(BUILD)/lmu_quad/placed.odb $(CORRELATION_CASE)/placed.odb
	VIEW_ODB=$(CORRELATION_CASE)/placed.odb VIEW_RC=$(BUILD)/tech/lmu_quad/setRC.tcl VIEW_LIBS= \
	  VIEW_SPEF=$(CORRELATION_CASE)/same/$(SLOW_SPEF) VIEW_NETLIST=$(CORRELATION_CASE)/placed.v \
	  openroad -no_init -exit -threads 1 tests/estimated_views.tcl > $(CORRELATION_CASE)/views.log 2>&1
	awk -f tests/cases/correlation_heavy_wires.awk $(CORRELATION_CASE)/same/$(SLOW_SPEF) \
	  > $(CORRELATION_CASE)/heavy/$(SLOW_SPEF)
	TREE_BUILT=0 ODB=$(CORRELATION_CASE)/placed.odb OUT=$(CORRELATION_CASE)/same THREADS=$(CHECK_THREADS) \
	  tests/correlation.sh lmu_quad final $(CORRELATION_CASE)/same/work
	TREE_BUILT=0 ODB=$(CORRELATION_CASE)/placed.odb OUT=$(CORRELATION_CASE)/heavy THREADS=$(CHECK_THREADS) \
	  tests/expect_failure.sh correlation-case "paths outside 5%" $(CORRELATION_CASE)/heavy/check.log \
	  tests/correlation.sh lmu_quad final $(CORRELATION_CASE)/heavy/work

# Both checks must fail on a sign-off folder without the slow SPEF, and never time against the flow's own
# typical SPEF of the final netlist instead.
SPEF_CASE := $(CHECKS)/cases/no_slow_spef
.PHONY: check-slow-spef-case
check-slow-spef-case:
	rm -rf $(SPEF_CASE) && mkdir -p $(SPEF_CASE)/signoff/parasitics
	cp $(BUILD)/lmu_quad/placed.odb $(SPEF_CASE)/placed.odb
	ODB=$(SPEF_CASE)/placed.odb OUT=$(SPEF_CASE)/signoff THREADS=$(CHECK_THREADS) \
	  tests/expect_failure.sh correlation-spef-case "no sign-off extraction" $(SPEF_CASE)/correlation.log \
	  tests/correlation.sh lmu_quad final $(SPEF_CASE)/correlation
	PLACED_ODB=$(SPEF_CASE)/placed.odb ROUTED_ODB=$(SPEF_CASE)/placed.odb OUT=$(SPEF_CASE)/signoff \
	  THREADS=$(CHECK_THREADS) tests/expect_failure.sh margin-spef-case "no sign-off extraction" \
	  $(SPEF_CASE)/margin.log tests/margin_endpoints.sh lmu_quad final $(SPEF_CASE)/margin

# endpoints that met the placement margin but fail routed setup before repair
MARGIN_LEVELS ?= lmu_quad desman_lmu
MARGIN_CASE := $(CHECKS)/cases/margin
.PHONY: check-margin-endpoints check-margin-endpoints-dry check-margin-endpoints-case
check-margin-endpoints:
	@status=0; for level in $(MARGIN_LEVELS); do \
	  THREADS=$(CHECK_THREADS) tests/margin_endpoints.sh $$level final $(CHECKS)/margin/$$level || status=1; \
	done; exit $$status

check-margin-endpoints-dry:
	THREADS=$(CHECK_THREADS) tests/margin_endpoints.sh lmu_quad dry $(CHECKS)/margin/lmu_quad-dry

# The placed partition stands for both stages: alone it must pass, and with its cells slowed after
# placement it must fail.
check-margin-endpoints-case:
	rm -rf $(MARGIN_CASE) && mkdir -p $(MARGIN_CASE)
	cp $(BUILD)/lmu_quad/placed.odb $(MARGIN_CASE)/placed.odb
	PLACED_ODB=$(MARGIN_CASE)/placed.odb ROUTED_ODB=$(MARGIN_CASE)/placed.odb ROUTED_PARASITICS=placement \
	  ROUTED_TREE_BUILT=0 THREADS=$(CHECK_THREADS) tests/margin_endpoints.sh lmu_quad final $(MARGIN_CASE)/same
	PLACED_ODB=$(MARGIN_CASE)/placed.odb ROUTED_ODB=$(MARGIN_CASE)/placed.odb ROUTED_PARASITICS=placement \
	  ROUTED_TREE_BUILT=0 MARGIN_ROUTED_EDIT=tests/cases/margin_slow_route.tcl THREADS=$(CHECK_THREADS) \
	  tests/expect_failure.sh margin-endpoints-case "met the placement margin" $(MARGIN_CASE)/slow/check.log \
	  tests/margin_endpoints.sh lmu_quad final $(MARGIN_CASE)/slow

# scan shift through every chain: four in the partition, seventeen at the top
SCAN_LEVELS ?= quad top
.PHONY: check-scan check-scan-dry check-scan-case
check-scan:
	@status=0; for level in $(SCAN_LEVELS); do \
	  tests/scan_shift.sh $$level final $(CHECKS)/scan/$$level || status=1; \
	done; exit $$status

check-scan-dry:
	@status=0; for level in $(SCAN_LEVELS); do \
	  tests/scan_shift.sh $$level dry $(CHECKS)/scan/$$level-dry || status=1; \
	done; exit $$status

check-scan-case:
	SCAN_QUAD_EDIT=tests/cases/scan_enable_miswired.tcl tests/expect_failure.sh scan-case \
	  "chains do not shift: 2" $(CHECKS)/cases/scan.log tests/scan_shift.sh quad dry $(CHECKS)/cases/scan

# idle power against the workload on the netlists of both levels
.PHONY: check-idle-power check-idle-power-dry check-idle-power-case
check-idle-power:
	THREADS=$(CHECK_THREADS) tests/idle_power.sh final $(CHECKS)/power/final

check-idle-power-dry:
	THREADS=$(CHECK_THREADS) tests/idle_power.sh dry $(CHECKS)/power/dry

# A case: the partition's root and queue-entry clock gates held open in a copy of its netlist must fail
# the idle limit. The workload keeps its queues bypassed, so it still passes.
check-idle-power-case:
	QUAD_EDIT=tests/cases/power_queue_gates_open.awk THREADS=$(CHECK_THREADS) tests/expect_failure.sh \
	  idle-power-case "of full load, above" $(CHECKS)/cases/power.log tests/idle_power.sh dry $(CHECKS)/cases/power

# clock skew and insertion delay at both levels and across the four partitions; check-clock-tree-dry times the
# top's clock tree database with placement parasitics
CLOCK_CASE := $(CHECKS)/cases/clock_tree
.PHONY: check-clock-tree check-clock-tree-dry check-clock-tree-case
check-clock-tree:
	THREADS=$(CHECK_THREADS) tests/clock_tree.sh final $(CHECKS)/clock/final

check-clock-tree-dry:
	THREADS=$(CHECK_THREADS) tests/clock_tree.sh dry $(CHECKS)/clock/dry

# Four delay cells ahead of the clock pin of u_quad2 in a copy of the top's clock tree database must fail.
check-clock-tree-case:
	LEVELS=desman_lmu TOP_EDIT=tests/cases/clock_tree_late_quad.tcl THREADS=$(CHECK_THREADS) \
	  tests/expect_failure.sh clock-tree-case "u_quad2 registers at" $(CLOCK_CASE)/check.log \
	  tests/clock_tree.sh dry $(CLOCK_CASE)/work

# Antenna ratios on each level's GDS, with the metal and gates inside every macro, which check_antennas
# does not see. The deck is derived from the kit's at run time (tests/antenna_gds.sh); the top's run can
# take over half an hour.
ANTENNA_THREADS ?= 8
ANTENNA_CASE := $(CHECKS)/cases/antenna
.PHONY: check-antenna-gds check-antenna-gds-lmu_quad check-antenna-gds-desman_lmu check-antenna-gds-case
check-antenna-gds: check-antenna-gds-lmu_quad check-antenna-gds-desman_lmu

check-antenna-gds-lmu_quad:
	THREADS=$(ANTENNA_THREADS) tests/antenna_gds.sh $(QUAD_BASE)/6_final.gds lmu_quad $(CHECKS)/antenna/lmu_quad

check-antenna-gds-desman_lmu:
	THREADS=$(ANTENNA_THREADS) tests/antenna_gds.sh $(TOP_BASE)/6_final.gds desman_lmu $(CHECKS)/antenna/desman_lmu

# An inverter with 400 um of Metal1 on its input must fail, and passes with a diode on that wire.
check-antenna-gds-case:
	mkdir -p $(ANTENNA_CASE)
	$(PYTHON_EXE) tests/antenna_case.py $(ANTENNA_CASE)/bare.gds
	THREADS=2 tests/expect_failure.sh antenna-gds-case "gates break the rules" $(ANTENNA_CASE)/bare.log \
	  tests/antenna_gds.sh $(ANTENNA_CASE)/bare.gds antenna_case $(ANTENNA_CASE)/bare
	$(PYTHON_EXE) tests/antenna_case.py $(ANTENNA_CASE)/diode.gds diode
	THREADS=2 tests/antenna_gds.sh $(ANTENNA_CASE)/diode.gds antenna_case $(ANTENNA_CASE)/diode

# The power-up test of the bench, with both resets asserted before the first clock edge, from random
# initial values in Verilator. Every quad register must take the first reset, although a quad's timed
# reset may never fall in simulation. The case copies the RTL without the partition clocks' enable in reset.
POWER_UP_CASE := $(CHECKS)/cases/power_up
.PHONY: check-power-up check-power-up-case
check-power-up:
	RTL_DIR=rtl THREADS=$(CHECK_THREADS) tests/power_up.sh $(CHECKS)/power_up

check-power-up-case:
	rm -rf $(POWER_UP_CASE) && mkdir -p $(POWER_UP_CASE)
	cp -r rtl $(POWER_UP_CASE)/rtl
	sed -i "s/^\( *\)ctl_clk_en <= '1;$$/\1;/" $(POWER_UP_CASE)/rtl/lmu_scheduler.sv
	! cmp -s rtl/lmu_scheduler.sv $(POWER_UP_CASE)/rtl/lmu_scheduler.sv || \
	  { echo "case power-up-case: the scheduler has no ctl_clk_en <= '1 line to remove"; exit 1; }
	RTL_DIR=$(POWER_UP_CASE)/rtl THREADS=$(CHECK_THREADS) tests/expect_failure.sh power-up-case \
	  "random starts failed" $(POWER_UP_CASE)/check.log tests/power_up.sh $(POWER_UP_CASE)/work

# every check on the final layouts, and every check's failure on its bad input
checks: check-reset check-reset-race check-reset-settle check-reset-crossing check-reset-done check-flat-timing check-idle-power check-correlation check-margin-endpoints \
	check-floorplan-sizes check-scan check-clock-tree check-antenna-gds check-power-up

check-cases: check-reset-case check-reset-race-case check-reset-settle-case check-reset-crossing-case check-reset-done-case check-flat-timing-case check-idle-power-case check-correlation-case \
	check-margin-endpoints-case check-slow-spef-case check-floorplan-sizes-case check-scan-case check-clock-tree-case \
	check-antenna-gds-case check-power-up-case
