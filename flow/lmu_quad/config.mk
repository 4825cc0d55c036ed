# lmu_quad flow settings

LMU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LMU_BUILD ?= $(LMU_ROOT)/build
LMU_TECH := $(LMU_BUILD)/tech/lmu_quad

# The flow reads the RTL, constraints and hooks from the mirror that mk/lmu_quad.mk keeps by content,
# since ORFS takes several of them as make prerequisites and judges those by date.
LMU_SOURCE := $(LMU_BUILD)/lmu_quad/src
LMU_HOOKS := $(LMU_SOURCE)/flow/lmu_quad
export LMU_ROOT LMU_TECH LMU_SOURCE LMU_HOOKS

export DESIGN_NAME = lmu_quad
export DESIGN_NICKNAME = lmu_quad
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(LMU_TECH)/platform/ihp-sg13g2

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
export TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds
export GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# Synthesis maps at the slow corner, since that is where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# technology set-up
export DONT_USE_CELLS := $(shell grep -v '^\#' $(LMU_TECH)/dont_use.txt)
export LAYER_PARASITICS_FILE = $(LMU_TECH)/setRC.tcl
LMU_CLOCK_CELLS := $(shell grep -v '^\#' $(LMU_TECH)/clock_cells.txt)

# synthesis
export VERILOG_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join("$(LMU_SOURCE)/" + f for f in json.load(open("$(LMU_ROOT)/designs/lmu_quad.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LMU_SOURCE)/flow/constraints/lmu_quad.func.sdc
LMU_PERIOD_NS := 7.142
LMU_SYNTH_MARGIN_NS := $(shell awk '$$1 == "synthesis" { print $$2 }' $(LMU_TECH)/margins.tsv)
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk 'BEGIN { printf "%d", ($(LMU_PERIOD_NS) - $(LMU_SYNTH_MARGIN_NS)) * 1000 }')
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export LMU_UTILIZATION = 52
export LMU_UTILIZATION_TOLERANCE = 2
export LMU_CLOCK_PIN_TOLERANCE = 5
export LMU_DIE_HEIGHT = 900
export PRE_FLOORPLAN_TCL = $(LMU_HOOKS)/floorplan.tcl
export MAKE_TRACKS = $(LMU_HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(LMU_HOOKS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LMU_HOOKS)/scan.tcl
export IO_CONSTRAINTS = $(LMU_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LMU_HOOKS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LMU_HOOKS)/keepouts.tcl
export TAPCELL_TCL = $(LMU_HOOKS)/rows.tcl
# The SRAMs are placed by script and keep their own halo, so the stock macro placer gets none.
export MACRO_PLACE_HALO = 0 0
export LMU_MACRO_HALO = 10
export PDN_TCL = $(LMU_HOOKS)/pdn.tcl

# scan
# Synchronizer flops stay plain flops, matched by instance name.
export LMU_SCAN_EXCLUDE = \.stage[12]\y
export LMU_SCAN_CHAINS = 4
export LMU_SCAN_STITCHED = 1
export LMU_SCAN_ORDER = $(LMU_BUILD)/lmu_quad/scan_chains.tsv
export LMU_SCAN_ENABLE_BUFFER = sg13g2_buf_4
export LMU_SCAN_PORT_BUFFER = sg13g2_buf_4
export LMU_FANOUT_LIMIT = $(CTS_CLUSTER_SIZE)

# placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LMU_HOOKS)/chains.tcl
export POST_RESIZE_TCL = $(LMU_HOOKS)/place_repair.tcl
# Drivers of nets longer than this (pin span in um) are sized to at least
# this strength ahead of the timing repair (set-up, weak drivers).
export LMU_STRONG_LENGTH = 100
export LMU_STRONG_STRENGTH = 8

# Keep a fifth of the slew and capacitance limits in hand at placement and global route, since routed
# wires come out longer than estimated.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# clock tree
# The kit's Liberty limits every net to a fanout of 8, the clock included.
export CTS_BUF_LIST = $(filter sg13g2_buf_%,$(LMU_CLOCK_CELLS))
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export LMU_CLOCK_LEAF_BUFFER = $(filter sg13g2_buf_8,$(CTS_BUF_LIST))
export LMU_CLOCK_TREE_BUFFER = $(filter sg13g2_buf_16,$(CTS_BUF_LIST))
export LMU_CLOCK_DIRECT_LEVELS = 3
export PRE_CTS_TCL = $(LMU_HOOKS)/clock.tcl

# clock.tcl builds the whole tree below clk, so the tree builder gets only the root net, which drives
# the root gate alone and is left as it is. Its settings still bound any clock net that is added later.
export CTS_ARGS = -clk_nets clk -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_BUF_LIST)}

# SDC_FILE is no longer set when the repair after the tree reads the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LMU_HOOKS)/cts_repair.tcl
export LMU_FUNC_SDC = $(SDC_FILE)
export LMU_SHIFT_SDC = $(LMU_SOURCE)/flow/constraints/lmu_quad.shift.sdc

# Hold is repaired after the tree with delay cells to 0.12 ns, because routing takes 0.03 to 0.05 ns
# back on the SRAM inputs and flat timing with the top a few ps more. Global route keeps 0.05 ns, so
# that its repair, which can only buffer, seldom acts on hold.
export LMU_HOLD_MARGIN = 0.12
export HOLD_SLACK_MARGIN = 0.05
export LMU_SRAM_INPUT_BUFFER = sg13g2_buf_2

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# route_margin.tcl sets the repair margin of global routing and puts a diode
# beside each gate that a partition input drives and each SRAM input
# (diodes.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(LMU_HOOKS)/route_margin.tcl
export LMU_ANTENNA_DIODE = sg13g2_antennanp

# Antennas are repaired after global routing by antennas.tcl with a ratio margin, in place of the
# stock repair without one, once any gate that the route's repair added on a partition or SRAM input
# has its diode.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LMU_HOOKS)/antennas.tcl

# finishing
# Decap cells next to some cells break M1.b in the kit's deck, so fill uses plain fillers.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

