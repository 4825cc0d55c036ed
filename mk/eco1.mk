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
# top's sign-off extraction, then the final report and GDS of the variant
ECO1_SIGNOFF_SPEF := $(BUILD)/signoff/desman_lmu/parasitics
ECO1_SETTINGS := TOP_ECO1_START=$(abspath $(BUILD)/desman_lmu/results/ihp-sg13g2/desman_lmu/base/6_final.odb) \
	TOP_ECO1_PATCH=$(abspath $(ECO1_PATCH)) \
	TOP_ECO1_SPEF="slow $(abspath $(ECO1_SIGNOFF_SPEF))/slow_1p08V_125C.spef fast $(abspath $(ECO1_SIGNOFF_SPEF))/fast_1p32V_m40C.spef" \
	TOP_ECO1_FANOUT=8 TOP_ECO1_CLOCK_LEAF=sg13g2_buf_4 TOP_ECO1_CLOCK_GROUP=8 TOP_ECO1_SETUP_MARGIN=0.3 TOP_ECO1_ROUNDS=2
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
