# desman_lmu flow settings

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build
TOP_TECH := $(TOP_BUILD)/tech/desman_lmu
TOP_HOOKS := $(TOP_ROOT)/flow/desman_lmu
export TOP_ROOT TOP_TECH TOP_HOOKS

export DESIGN_NAME = desman_lmu
export DESIGN_NICKNAME = desman_lmu
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(TOP_TECH)/platform/ihp-sg13g2

# kit and partition views
# QUAD_VIEWS holds lmu_quad.lef and lmu_quad_slow, _fast and _typ.lib, each written in a session of its own.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
QUAD_VIEWS ?= $(TOP_BUILD)/desman_lmu/quad_views
export TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(QUAD_VIEWS)/lmu_quad.lef
# The partition's merged GDS, its SRAMs included, is streamed with the
# cells: the GDS merge reads GDS_FILES alone.
export GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(TOP_BUILD)/lmu_quad/results/ihp-sg13g2/lmu_quad/base/6_final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(QUAD_VIEWS)/lmu_quad_slow.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(QUAD_VIEWS)/lmu_quad_fast.lib
export TYP_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(QUAD_VIEWS)/lmu_quad_typ.lib
export ADDITIONAL_LIBS = $(QUAD_VIEWS)/lmu_quad_slow.lib

# Synthesis maps at the slow corner, since that is where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# technology set-up
export DONT_USE_CELLS := $(shell grep -v '^\#' $(TOP_TECH)/dont_use.txt)
export LAYER_PARASITICS_FILE = $(TOP_TECH)/setRC.tcl
TOP_CLOCK_CELLS := $(shell grep -v '^\#' $(TOP_TECH)/clock_cells.txt)
TOP_SYNTH_MARGIN_NS := $(shell awk '$$1 == "synthesis" { print $$2 }' $(TOP_TECH)/margins.tsv)

# synthesis
# The top's own RTL alone: lmu_quad comes from its Liberty view as a macro.
# The units keep their hierarchy, so that the floorplan finds the north
# cluster by instance name.
TOP_MODULES := lmu_pkg desman_lmu lmu_cmd_port lmu_scheduler lmu_pattern_table lmu_xbar_stage \
               lmu_return_port lmu_reg_port lmu_reset_sync lmu_sync lmu_clock_gate
export VERILOG_FILES := $(foreach module,$(TOP_MODULES),$(TOP_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(TOP_HOOKS)/synth_keep.tcl
export SYNTH_HIERARCHICAL = 1
export SDC_FILE = $(TOP_ROOT)/flow/constraints/desman_lmu.func.sdc
TOP_PERIOD_NS := 7.142
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk 'BEGIN { printf "%d", ($(TOP_PERIOD_NS) - $(TOP_SYNTH_MARGIN_NS)) * 1000 }')
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The west pair mirrored, every gap to a neighbour or the die edge within 25 um:
# 10.08 um is 21 sites and 11.34 um three rows.
# The spine is 1,150 um wide, not the planned 850: at 850 um the routed
# spine (t16) kept 52,060 Metal2 shorts and spacing faults across its
# middle, where the buses to the south partitions cross about three times
# the planned logic. The plan derives the width.
export SPINE_WIDTH = 1150
export PARTITION_CHANNEL = 25
export PARTITION_EDGE_GAP_X = 10.08
export PARTITION_EDGE_GAP_Y = 11.34
export PARTITION_KEEPOUT = 5
# width of the north pin field in um, centred on the spine, at most the
# spine less 10 um at each side. At 830 um (design review row 18), t19's
# placement repair crowded the cluster fence under the field and left
# registers without a legal site (DPL-0017), even with the legalizer's
# window at 2,000 by 400 um: the field spans the whole spine.
export TOP_NORTH_FIELD = 1150
export PRE_FLOORPLAN_TCL = $(TOP_HOOKS)/floorplan.tcl
export MAKE_TRACKS = $(TOP_HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(TOP_HOOKS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/scan.tcl
export IO_CONSTRAINTS = $(TOP_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/partitions.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOP_HOOKS)/rows.tcl
export PDN_TCL = $(TOP_HOOKS)/power.tcl
export POST_PDN_TCL = $(TOP_HOOKS)/regions.tcl

# regions
# The north cluster and the west region are exclusive fences, each sized
# from its cells at the utilization given here.
export TOP_CLUSTER_UNITS = u_cmd_port u_scheduler u_pattern_table u_forward_high u_forward_low u_return_port
# cluster units in a band of their own along the north edge, so that the
# pattern table and the scheduler stand near the command pins and cmd_ready
export TOP_UPPER_UNITS = u_cmd_port u_pattern_table u_scheduler
export TOP_WEST_UNITS = u_reg_port u_core_reset
export TOP_CLUSTER_UTILIZATION = 45
export TOP_WEST_UTILIZATION = 45
export TOP_WEST_WIDTH = 100
# where the west region stands along the spine's west edge (regions.tcl):
# channel, at the west channel's mouth, or upper, beside the north band
export TOP_WEST_ALIGN = upper

# scan
# Synchronizer flops and the reset distribution register stay plain.
export TOP_SCAN_EXCLUDE = /(stage[12]|sync_out)\$$|^quad_rst_n

# placement
# Spread the spine's cells for pin access on Metal2, which the dense cluster
# of t16 had used up.
export PLACE_DENSITY = 0.55
# Timing-driven placement stops in its trial buffering (RSZ-2008 on a net of
# the register port), and the buffers that it keeps would join no fence.
export GPL_TIMING_DRIVEN = 0
# Routability-driven placement inflated the cluster's cells by half, beyond
# what the fence holds. The review judges congestion from the demand map and
# a global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/port_buffers.tcl
# cmd_ready's own cone, the south partitions' ctl_clk_en drivers and the
# reset registers beside their pins, then scan stitching
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_place.tcl
# 1: cmd_ready's cone is held in a square below its pin while global
# placement runs again around it (pin_cones.tcl); 0: it stays where global
# placement put it, about 800 um from the pin
export TOP_READY_CONE_MOVE = 0
export PRE_RESIZE_TCL = $(TOP_HOOKS)/scan_enable.tcl
# Hold the placement's slews to 1.0 ns, 60% under the kit's 2.5 ns. In g3,
# 1,295 nets had more, and gates of strength 1 or 2 on such nets lost up to
# 0.33 ns to their routed wires (nand2_1 into u_quad2/req_wdata[1]: 0.92 ns
# at placement, 1.26 ns routed). The global route sets its own margin.
export SLEW_MARGIN = 60
export PRE_DETAIL_PLACE_TCL = $(TOP_HOOKS)/place_legalize.tcl
# Repair timing on the legal placement and legalize again: repaired ahead of
# the first legalization, the sized-up cells left it unable to place some
# cells in the dense parts of the cluster fence (DPL-0017).
export POST_DETAIL_PLACE_TCL = $(TOP_HOOKS)/place_repair.tcl
# Drivers of nets longer than this (pin span in um) are sized to at least
# this strength ahead of the timing repair (set-up, weak drivers).
export TOP_STRONG_LENGTH = 400
export TOP_STRONG_STRENGTH = 8

# clock tree
# The kit's Liberty limits every net to a fanout of 8, the clock included.
export CTS_BUF_LIST = $(filter sg13g2_buf_%,$(TOP_CLOCK_CELLS))
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05
# The fences are released ahead of the tree (cts_prepare.tcl), and the
# repair after the tree reads the constraints again with the tree built
# (cts_repair.tcl): SDC_FILE is no longer set by then.
export PRE_CTS_TCL = $(TOP_HOOKS)/cts_prepare.tcl
# registers a clock gate clone drives at most, about
export TOP_GATE_CLUSTER = 48
# setup repair iterations after the tree, at most
export TOP_REPAIR_ITERATIONS = 3000
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_HOOKS)/cts_repair.tcl
# The four partition clock pins leave the builder's tree for one of their
# own (partition_clock.tcl): a centre buffer, one buffer for each pair on
# the spine's axis and a leaf buffer this many um from each pin, behind
# at most TOP_QUAD_CLOCK_DELAYS delay buffers that set its latency. The
# partitions' registers are aimed at TOP_QUAD_CLOCK_OFFSET ns from the
# mean of the top's registers at the slow corner, where the builder's own
# tree put them on average (0.10 to 0.20 ns early in d1) and the interface
# timing closed.
export TOP_QUAD_CLOCK_BUFFER = sg13g2_buf_16
export TOP_QUAD_CLOCK_INSET = 20
export TOP_QUAD_CLOCK_DELAYS = 12
export TOP_QUAD_CLOCK_OFFSET = -0.15
export TOP_FUNC_SDC = $(SDC_FILE)
export TOP_SHIFT_SDC = $(TOP_ROOT)/flow/constraints/desman_lmu.shift.sdc
export TOP_QUAD_VIEWS = $(QUAD_VIEWS)
# Hold is repaired after the tree with delay cells to 0.08 ns: routing took
# 0.02 ns back in the partition. At 0.12 ns the top took 2,076 delay cells
# (t13), in a spine whose routing is short already.
export TOP_HOLD_MARGIN = 0.08

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# route_prepare.tcl sets the repair margin of global routing and puts a
# diode at each net across a partition edge, whose abstract has no antenna
# values.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/route_prepare.tcl
# The stock arguments, with the overflow left for the report rather than
# stopping the stage, so that the congestion can be read and pictured.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export TOP_ANTENNA_DIODE = sg13g2_antennanp
# Design repair at global routing keeps room for the diodes' load and the
# detailed route's longer wires: t17 signed off with 37 pins over the slew
# limit, on nets with diodes, and 5 port buffers over the capacitance limit
# by up to 3.5%.
# They are set for global routing alone (route_prepare.tcl): set here, they
# acted at placement too, whose 141 more buffers in the cluster fence left
# a register without a legal site (DPL-0017, t19).
export TOP_ROUTE_SLEW_MARGIN = 50
export TOP_ROUTE_CAP_MARGIN = 20
# Antennas are repaired after global routing by antennas.tcl with a ratio
# margin, in place of the stock repair without one.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/antennas.tcl

# Bound detailed routing, so that a route that does not converge still
# reaches GDS and sign-off with its violations listed.
export DETAILED_ROUTE_END_ITERATION = 30
# The repair of antennas after detailed routing took the violations of
# t16 from 52,060 to 156,268: antennas are repaired after global routing
# alone.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# routed ECO, ahead of the filler cells
# eco.tcl repairs the routed database with its extracted parasitics and
# routes the nets that it touches again.
export PRE_FILLCELL_TCL = $(TOP_HOOKS)/eco.tcl
export TOP_CLOCK_FANOUT = 8
# Register clock pins further than this many um from their tree buffer get
# a buffer of their own beside them (clock_fanout.tcl)
export TOP_CLOCK_FAR_SINK = 400
export TOP_CLOCK_FAR_BUFFER = sg13g2_buf_8
# Hold is repaired to 0.06 ns: after a repair to 0.03 ns on m2's route,
# cmd_wdata[297] into its held register read +0.018 ns in sign-off.
export TOP_ECO_HOLD_MARGIN = 0.06
# Sign-off times the slow corner with maximum and the fast corner with
# minimum capacitance, about 11% from nominal; its SPEF headers of t18 give
# 1.12 and 0.88. The ECO extracts at nominal and scales by these.
export TOP_ECO_C_SCALE = slow 1.12 fast 0.88
# setup margin for the wires of the repaired nets, which are routed again:
# rerouting gave back 0.08 ns of the estimate on t19 and 0.19 ns on t19's
# route with the early clock, at a margin of 0.1
export TOP_ECO_SETUP_MARGIN = 0.3
# moves of a second setup pass after the first, whose pin swaps and buffer
# removal are off (empty: no second pass). With the moves
# unbuffer,sizeup,swap,buffer,clone,split and the late clock below, t21's
# route signed off at -0.456 ns (run o1) against t26's -0.139 ns without
# either: off. With the constraints read after the extraction (eco.tcl), on
# f1's route, a second pass of unbuffer,sizeup,swap,buffer took the
# estimate from +0.172 to +0.093 ns (trial e7): off.
export TOP_ECO_SETUP_SEQUENCE =
export TOP_ECO_SLEW_MARGIN = 20
export TOP_ECO_CAP_MARGIN = 10
# drivers resized at this percentage of their capacitance limit, among the
# worst pins (upsize_capacitance_violators in eco.tcl)
export TOP_ECO_CAP_UPSIZE = 75
export TOP_ECO_CAP_COUNT = 200
# antenna repair in the ECO (1) or none (0), and the ratio margin of the
# diodes that it adds on the routed wires
export TOP_ECO_ANTENNAS = 0
export TOP_ECO_ANTENNA_MARGIN = 10
# antenna repair after the filler cells, in a session of its own
# (antenna_eco.tcl), in at most this many rounds of repair and routing
export POST_FILLCELL_TCL = $(TOP_HOOKS)/fill_antennas.tcl
# t23's ECO left 151 nets, then 10, 4 and 1, and 0 after the fourth round
export TOP_ANTENNA_ECO_ROUNDS = 4
# passes of detailed routing for the touched nets, on a route left clean
export TOP_ECO_ROUTE_ITERATIONS = 20
# registers clocked early in the first round (early_clock.tcl): name
# patterns and the advance in ns at the slow corner, group by group, each
# group from one buffer of TOP_ECO_EARLY_CLOCK_BUFFER
# The held command's registers, which start cmd_ready, sit behind a clock
# gate, and are left out. On t19's route a buffer on the gate's output took
# h_write and h_vector 0.35 ns earlier at the tap, but the weak gate then
# drove the buffer's wire as well, and their clock arrived as late as
# before. On t21's route, 70 registers of h_bank, h_write and h_vector on
# buffers beside their gates left cmd_ready at -0.256 ns after the repair,
# against -0.163 ns without them.
export TOP_ECO_EARLY_CLOCK = {u_return_port/settings_read*} 0.7
export TOP_ECO_EARLY_CLOCK_BUFFER = sg13g2_buf_8
# Ports and registers whose buffer trees the ECO builds again, balanced,
# at most TOP_ECO_FANOUT loads a buffer (fanout_tree.tcl): the selects of
# the pattern table's two reads
export TOP_ECO_FANOUT_TREES = cmd_pattern[0] cmd_pattern[1] cmd_pattern[2] cmd_pattern[3] cmd_pattern[4] \
  u_pattern_table/word_index*
export TOP_ECO_FANOUT = 8
export TOP_ECO_FANOUT_BUFFER = sg13g2_buf_8
# gate levels below those trees whose outputs get trees as well: the
# decoder's word selects
export TOP_ECO_FANOUT_DEPTH = 1
# a register whose tree's leaves centre more than this many um away drives
# its tree through a buffer of this kind beside it (fanout_tree.tcl)
export TOP_ECO_FANOUT_NEAR = 200
export TOP_ECO_FANOUT_ROOT_BUFFER = sg13g2_buf_16
# an inverter that drives one of those trees and stands
# more than this many um from the centre of its leaves moves there
# (fanout_tree.tcl); empty: none moves
export TOP_ECO_FANOUT_MOVE = 150
# 1: an inverter of those trees hangs on the tree's root, not on a leaf of
# its tree (fanout_tree.tcl)
export TOP_ECO_FANOUT_INVERTERS_ON_ROOT = 1
# a level of those trees whose groups span more than this many um (half
# perimeter) is cut further, the widest group first, up to TOP_ECO_FANOUT
# groups (fanout_tree.tcl); empty: levels by count alone
export TOP_ECO_FANOUT_SPREAD = 400
# after the setup repair: count of worst paths, wire length (um), buffer,
# slack (ns) and passes. On that many worst paths below that slack, a net
# whose driver, a gate of strength 1 or 2, stands more than that length
# from the path's load gets such a buffer halfway, and the repair runs
# again, in that many passes at most (split_long_wires in eco.tcl); empty:
# none. On f1's route it split cmd_ready's last wire, from a
# sg13g2_nor2b_2 to the port buffer 292 um away, and took the estimate
# from +0.172 to +0.230 ns (trial e10). The first round's repair ends at
# about +0.3 ns on its estimate, which the routed wires of the repaired
# nets take back: on b1's route the worst path read -0.121 ns once routed,
# cmd_pattern[0] into ready_bank[21] through two sg13g2_nand3_1, which
# have no stronger size, driving loads 102 and 129 um away (0.49 and 0.47
# ns). Paths below 0.4 ns are split, at wires from 90 um.
export TOP_ECO_SPLIT = 50 90 sg13g2_buf_4 0.4 3
# registers, and gates, of strength 1 whose wire spans more than this many
# um take strength 2 (upsize_long_wire_drivers in eco.tcl)
export TOP_ECO_LONG_WIRE = 700
export TOP_ECO_LONG_WIRE_GATE = 200
# rounds of repair, legalization, routing and extraction at most. A second
# round stopped in its design repair on t18 and t19 (RSZ-0074, a global
# route that misses a pin), also with the changed nets estimated from
# placement. Later rounds therefore resize and swap pins alone, with the
# moves below, to a margin of their own (eco.tcl): two rounds.
export TOP_ECO_ROUNDS = 2
export TOP_ECO_LATER_SEQUENCE = sizeup,swap
export TOP_ECO_LATER_MARGIN = 0.1

# finishing
# Decap cells next to some cells break M1.b in the kit's deck, so fill uses
# plain fillers, as in the partition.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The stock metrics reports take minutes a stage at this size; sign-off and
# the own checks report what is judged.
export SKIP_REPORT_METRICS = 1
