# lmu_quad partition flow

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
QUAD_WORK := $(BUILD)/lmu_quad
QUAD_RESULTS := $(QUAD_WORK)/results/ihp-sg13g2/lmu_quad/base
QUAD_CONFIG ?= $(CURDIR)/flow/lmu_quad/config.mk

# Every run of the flow keeps to eight threads.
QUAD_THREADS := 8
QUAD_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(QUAD_CONFIG) \
	WORK_HOME=$(abspath $(QUAD_WORK)) LMU_BUILD=$(abspath $(BUILD)) \
	NUM_CORES=$(QUAD_THREADS) OMP_NUM_THREADS=$(QUAD_THREADS)

# Mirror the RTL, constraints and hooks into the build folder, copying only a file whose content
# differs. ORFS decides by date whether a stage is out of date, and a checkout or touch that leaves a
# file as it was must not redo synthesis or the floorplan.
QUAD_SOURCE := $(QUAD_WORK)/src
QUAD_RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/lmu_quad.json"))["files"]))')
QUAD_MIRRORED = $(QUAD_RTL) $(wildcard flow/constraints/lmu_quad.*.sdc) $(wildcard flow/lmu_quad/*.tcl) $(wildcard flow/common/*.tcl)

.PHONY: lmu_quad-source
lmu_quad-source:
	@mkdir -p $(QUAD_SOURCE)
	@rsync --recursive --relative --checksum --out-format='mirror: updated %n' $(QUAD_MIRRORED) $(QUAD_SOURCE)/

# flow stages
.PHONY: lmu_quad-synth lmu_quad-floorplan lmu_quad-global-place lmu_quad-place
lmu_quad-synth: tech lmu_quad-source
	$(QUAD_FLOW) synth

lmu_quad-floorplan: tech lmu_quad-source
	$(QUAD_FLOW) floorplan

lmu_quad-global-place: tech lmu_quad-source
	$(QUAD_FLOW) 3_3_place_gp

lmu_quad-place: tech lmu_quad-source
	$(QUAD_FLOW) place
	cp $(QUAD_RESULTS)/3_place.odb $(QUAD_WORK)/placed.odb
	cp $(QUAD_RESULTS)/3_place.sdc $(QUAD_WORK)/placed.sdc

.PHONY: lmu_quad-cts lmu_quad-route lmu_quad-final
lmu_quad-cts: lmu_quad-place
	$(QUAD_FLOW) cts

lmu_quad-route: lmu_quad-cts
	$(QUAD_FLOW) route

# ORFS makes the merged GDS depend on its phony KLayout check, so every call would stream the GDS
# again with new timestamps, and its hash would no longer be the one that sign-off read. Treat the
# check as done; the merge still follows the routed DEF.
lmu_quad-final: lmu_quad-route
	$(QUAD_FLOW) finish -o check-klayout

# restart from a stage whose hooks or settings changed
.PHONY: lmu_quad-redo-floorplan lmu_quad-redo-place lmu_quad-redo-cts lmu_quad-redo-route
lmu_quad-redo-floorplan: tech lmu_quad-source
	$(QUAD_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lmu_quad-place

lmu_quad-redo-place: tech lmu_quad-source
	$(QUAD_FLOW) clean_place clean_cts clean_route clean_finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lmu_quad-place

lmu_quad-redo-cts: tech lmu_quad-source
	$(QUAD_FLOW) clean_cts clean_route clean_finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lmu_quad-cts

lmu_quad-redo-route: tech lmu_quad-source
	$(QUAD_FLOW) clean_route clean_finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) lmu_quad-route

# own checks on the placed design
.PHONY: lmu_quad-gate lmu_quad-targets
lmu_quad-gate: lmu_quad-global-place
	$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check/gate.tcl RUN_LOG_NAME_STEM=gate

lmu_quad-targets: lmu_quad-place
	$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check/targets.tcl RUN_LOG_NAME_STEM=targets

# The partition's sign-off, which extracts the routed partition once for each corner. The views below
# read that extraction, so it runs before them and before the top.
QUAD_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
QUAD_SIGNOFF_OUT := $(BUILD)/signoff/lmu_quad
.PHONY: lmu_quad-signoff
lmu_quad-signoff: lmu_quad-final
	signoff run signoff/lmu_quad.toml $(QUAD_SIGNOFF_ARGS) --out $(QUAD_SIGNOFF_OUT)

# hand-off views for the top from the routed design, one corner a session, each from that corner's
# extraction (the sign-off run's parasitics, whose capacitance is scaled for the corner)
QUAD_VIEWS := $(QUAD_WORK)/views
quad_view_spef_fast := fast_1p32V_m40C
quad_view_spef_typ := typ_1p20V_25C
quad_view_spef_slow := slow_1p08V_125C
.PHONY: lmu_quad-views lmu_quad-abstract
lmu_quad-views: lmu_quad-final
	mkdir -p $(QUAD_VIEWS)
	$(foreach corner,fast typ slow,$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lmu_quad/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) LMU_ABSTRACT_SOURCE=6_final \
		LMU_VIEW_SPEF=$(abspath $(QUAD_SIGNOFF_OUT)/parasitics/$(quad_view_spef_$(corner)).spef) \
		LMU_VIEWS=$(abspath $(QUAD_VIEWS)) &&) true
	cp $(QUAD_RESULTS)/6_final.gds $(QUAD_RESULTS)/6_final.v $(QUAD_RESULTS)/6_final.sdc $(QUAD_VIEWS)/

# early views from the placed design, for the top's floorplan before the quad is routed
lmu_quad-abstract: lmu_quad-place
	mkdir -p $(QUAD_VIEWS)
	$(foreach corner,fast typ slow,$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lmu_quad/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) LMU_ABSTRACT_SOURCE=3_place \
		LMU_VIEWS=$(abspath $(QUAD_VIEWS)) &&) true

# placed timing, layout picture and early sign-off
.PHONY: lmu_quad-timing lmu_quad-timing-routed lmu_quad-picture lmu_quad-picture-routed lmu_quad-early
lmu_quad-timing: lmu_quad-place
	$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

lmu_quad-picture: lmu_quad-place
	mkdir -p $(QUAD_WORK)/pictures
	$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check/picture.tcl RUN_LOG_NAME_STEM=picture \
		LMU_PICTURE=$(abspath $(QUAD_WORK)/pictures/lmu_quad_placed.png)

lmu_quad-picture-routed: lmu_quad-final
	mkdir -p $(QUAD_WORK)/pictures
	$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check/picture.tcl RUN_LOG_NAME_STEM=picture_routed \
		LMU_CHECK_ODB=$(abspath $(QUAD_RESULTS)/6_final.odb) \
		LMU_PICTURE=$(abspath $(QUAD_WORK)/pictures/lmu_quad_routed.png)

lmu_quad-timing-routed: lmu_quad-final
	$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check/routed_timing.tcl RUN_LOG_NAME_STEM=routed_timing

# floorplan and scan targets again on the routed design
.PHONY: lmu_quad-targets-final
lmu_quad-targets-final: lmu_quad-final
	$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check/targets.tcl RUN_LOG_NAME_STEM=targets_final \
		LMU_CHECK_ODB=$(abspath $(QUAD_RESULTS)/6_final.odb) LMU_CHECK_ROUTED=1

lmu_quad-early: lmu_quad-place
	signoff run signoff/lmu_quad.toml --early $(QUAD_WORK)/placed.odb --out $(QUAD_WORK)/early

# Each own check must fail on its bad input in tests/cases, with the finding that the case is about.
QUAD_LOGS := $(QUAD_WORK)/logs/ihp-sg13g2/lmu_quad/base
case_gate_unmatched := LMU_CHECK_SDC=$(CURDIR)/tests/cases/gate_unmatched.sdc
case_gate_unconstrained := LMU_CHECK_SDC=$(CURDIR)/tests/cases/gate_unconstrained.sdc
case_gate_macro_overlap := LMU_CHECK_EDIT=$(CURDIR)/tests/cases/gate_macro_overlap.tcl
case_gate_open_supply := LMU_CHECK_EDIT=$(CURDIR)/tests/cases/gate_open_supply.tcl
case_gate_sram_shifted := LMU_CHECK_EDIT=$(CURDIR)/tests/cases/gate_sram_shifted.tcl
finding_gate_unmatched := gate: FAIL sdc
finding_gate_unconstrained := gate: FAIL constraints
finding_gate_macro_overlap := gate: FAIL macros
finding_gate_open_supply := gate: FAIL supply
finding_gate_sram_shifted := gate: FAIL supply
GATE_CASES := gate_unmatched gate_unconstrained gate_macro_overlap gate_open_supply gate_sram_shifted
case_targets_wrong_layers := DESIGN_CONFIG=$(CURDIR)/tests/cases/targets_wrong_layers.mk
case_targets_stitched := DESIGN_CONFIG=$(CURDIR)/tests/cases/targets_stitched.mk
case_targets_utilization := DESIGN_CONFIG=$(CURDIR)/tests/cases/targets_utilization.mk
case_targets_clock_pin := LMU_CHECK_EDIT=$(CURDIR)/tests/cases/targets_clock_pin.tcl
case_targets_macro_flip := LMU_CHECK_EDIT=$(CURDIR)/tests/cases/targets_macro_flip.tcl
case_targets_halo := LMU_CHECK_EDIT=$(CURDIR)/tests/cases/targets_halo.tcl
case_targets_broken_chain := LMU_CHECK_EDIT=$(CURDIR)/tests/cases/targets_broken_chain.tcl
finding_targets_wrong_layers := targets: FAIL layers
finding_targets_stitched := targets: FAIL chains
finding_targets_utilization := targets: FAIL utilization
finding_targets_clock_pin := targets: FAIL pins
finding_targets_macro_flip := targets: FAIL orientation
finding_targets_halo := targets: FAIL keep-out
finding_targets_broken_chain := targets: FAIL chains
TARGET_CASES := targets_wrong_layers targets_stitched targets_utilization targets_clock_pin targets_macro_flip targets_halo \
	targets_broken_chain

.PHONY: lmu_quad-check-cases $(addprefix lmu_quad-case-,$(GATE_CASES) $(TARGET_CASES))
lmu_quad-check-cases: $(addprefix lmu_quad-case-,$(GATE_CASES) $(TARGET_CASES))

$(addprefix lmu_quad-case-,$(GATE_CASES)): lmu_quad-case-%: lmu_quad-global-place
	@echo "case $*: the gate must report '$(finding_$*)'"
	-$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check/gate.tcl RUN_LOG_NAME_STEM=case_$* $(case_$*)
	@grep -q "^gate: FAILED" $(QUAD_LOGS)/case_$*.log || { echo "case $*: the gate did not fail"; exit 1; }
	@grep -q "^$(finding_$*)" $(QUAD_LOGS)/case_$*.log || { echo "case $*: the gate failed without '$(finding_$*)'"; exit 1; }
	@echo "case $*: failed as it must"

$(addprefix lmu_quad-case-,$(TARGET_CASES)): lmu_quad-case-%: lmu_quad-place
	@echo "case $*: the target check must report '$(finding_$*)'"
	-$(QUAD_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check/targets.tcl RUN_LOG_NAME_STEM=case_$* $(case_$*)
	@grep -q "^targets: FAILED" $(QUAD_LOGS)/case_$*.log || { echo "case $*: the target check did not fail"; exit 1; }
	@grep -q "^$(finding_$*)" $(QUAD_LOGS)/case_$*.log || { echo "case $*: the target check failed without '$(finding_$*)'"; exit 1; }
	@echo "case $*: failed as it must"
