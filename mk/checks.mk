# Own checks of targets that sign-off does not measure

BUILD ?= build
CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 3
QUAD_BASE := $(BUILD)/lmu_quad/results/ihp-sg13g2/lmu_quad/base
TOP_BASE := $(BUILD)/desman_lmu/results/ihp-sg13g2/desman_lmu/base

.PHONY: checks check-cases

# four-state reset simulation: rtl, quad, top or gates (netlists of the levels named)
RESET_SOURCES ?= rtl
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
