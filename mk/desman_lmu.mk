# desman_lmu top-level flow

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK := $(BUILD)/desman_lmu
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/desman_lmu/base
TOP_CONFIG ?= $(CURDIR)/flow/desman_lmu/config.mk

# The top's flow keeps to four threads up to placement, eight for the
# clock tree and global routing, and twelve from detailed routing on. Each
# stage repeats at its own count.
TOP_FLOW_AT = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(abspath $(TOP_WORK)) TOP_BUILD=$(abspath $(BUILD)) NUM_CORES=$(1) OMP_NUM_THREADS=$(1)
TOP_FLOW = $(call TOP_FLOW_AT,4)
TOP_FLOW_BACK = $(call TOP_FLOW_AT,8)
TOP_FLOW_ROUTE = $(call TOP_FLOW_AT,12)

# Copy the partition's latest abstract, so that every stage of a run of the
# top reads the same views while the partition is rebuilt.
TOP_QUAD_SOURCE ?= $(BUILD)/lmu_quad/views
TOP_QUAD_VIEWS := lmu_quad.lef lmu_quad_slow.lib lmu_quad_fast.lib lmu_quad_typ.lib
.PHONY: desman_lmu-quad-views
desman_lmu-quad-views:
	mkdir -p $(TOP_WORK)/quad_views
	cp $(addprefix $(TOP_QUAD_SOURCE)/,$(TOP_QUAD_VIEWS)) $(TOP_WORK)/quad_views/

# flow stages
.PHONY: desman_lmu-synth desman_lmu-floorplan desman_lmu-place
desman_lmu-synth: tech
	$(TOP_FLOW) synth

desman_lmu-floorplan: tech
	$(TOP_FLOW) floorplan

desman_lmu-place: tech
	$(TOP_FLOW) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc

# clock tree, routing and finishing, from the placed database
.PHONY: desman_lmu-cts desman_lmu-route desman_lmu-final
desman_lmu-cts: desman_lmu-place
	$(TOP_FLOW_BACK) cts

desman_lmu-route: desman_lmu-cts
	$(TOP_FLOW_BACK) grt
	$(TOP_FLOW_ROUTE) route

# As in the partition, the merged GDS is made without the flow's phony
# KLayout check, which would stream it again on every call.
desman_lmu-final: desman_lmu-route
	$(TOP_FLOW_ROUTE) finish -o check-klayout

# hand-off views from the final layout, one corner a session, each from that
# corner's sign-off extraction, so the top's sign-off must have run
TOP_VIEWS := $(TOP_WORK)/views
TOP_SIGNOFF_OUT := $(BUILD)/signoff/desman_lmu
top_view_spef_fast := fast_1p32V_m40C
top_view_spef_typ := typ_1p20V_25C
top_view_spef_slow := slow_1p08V_125C
.PHONY: desman_lmu-views
desman_lmu-views: desman_lmu-final
	mkdir -p $(TOP_VIEWS)
	$(foreach corner,fast typ slow,$(TOP_FLOW_BACK) run RUN_SCRIPT=$(CURDIR)/flow/desman_lmu/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) TOP_VIEWS=$(abspath $(TOP_VIEWS)) \
		TOP_VIEW_SPEF=$(abspath $(TOP_SIGNOFF_OUT)/parasitics/$(top_view_spef_$(corner)).spef) &&) true
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(TOP_VIEWS)/

# restart from a stage whose hooks or settings changed
.PHONY: desman_lmu-redo-cts desman_lmu-redo-route
desman_lmu-redo-cts: tech
	$(TOP_FLOW_BACK) clean_cts clean_route clean_finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) desman_lmu-cts

desman_lmu-redo-route: tech
	$(TOP_FLOW_BACK) clean_route clean_finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) desman_lmu-route

# early sign-off on the synthesized netlist
.PHONY: desman_lmu-early
desman_lmu-early: desman_lmu-synth
	signoff run signoff/desman_lmu.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_WORK)/early

# layout pictures of a stage, for example make desman_lmu-picture TOP_STAGE=2_floorplan
TOP_STAGE ?= 3_place
.PHONY: desman_lmu-picture
desman_lmu-picture:
	mkdir -p $(TOP_WORK)/pictures
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/desman_lmu/picture.tcl RUN_LOG_NAME_STEM=picture_$(TOP_STAGE) \
		TOP_PICTURE_ODB=$(abspath $(TOP_RESULTS)/$(TOP_STAGE).odb) \
		TOP_PICTURE=$(abspath $(TOP_WORK)/pictures/desman_lmu_$(TOP_STAGE).png)

# placed review: slow-corner timing of the review paths, global-route congestion and pictures
.PHONY: desman_lmu-review
desman_lmu-review:
	mkdir -p $(TOP_WORK)/pictures
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/desman_lmu/review.tcl RUN_LOG_NAME_STEM=review \
		TOP_REVIEW_ODB=$(abspath $(TOP_RESULTS)/3_place.odb) \
		TOP_REVIEW_REPORT=$(abspath $(TOP_WORK)/reports/desman_lmu_placed_review.rpt) \
		TOP_REVIEW_PICTURES=$(abspath $(TOP_WORK)/pictures/desman_lmu_placed)
