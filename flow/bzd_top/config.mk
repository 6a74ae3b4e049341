TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = bzd_top
export DESIGN_NICKNAME = bzd_top
export PLATFORM = asap7

# sources and constraints; the lane is a black box from its abstract
export SYNTH_HDL_FRONTEND = slang
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export FUNC_SDC ?= $(PROJECT_ROOT)/constraints/bzd_top_func.sdc
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# macros: the lane as placed, from its views; the kit memories inside the lane
# RTL are read as black boxes too, since its body is still elaborated
LANE_VIEWS ?= $(PROJECT_ROOT)/build/bzd_lane/results/asap7/bzd_lane/base
LANE_LEF ?= $(LANE_VIEWS)/bzd_lane.lef
LANE_SLOW_LIB ?= $(LANE_VIEWS)/bzd_lane_slow.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/bzd_lane_fast.lib
RAM_LIBS = $(foreach ram,fakeram7_256x32 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB) $(RAM_LIBS)
LANE_GDS ?= $(PROJECT_ROOT)/build/bzd_lane/results/asap7/bzd_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis at the slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# hierarchical synthesis needs the lane's area, so without its views the top
# is synthesized flat
export SYNTH_HIERARCHICAL = $(if $(strip $(LANE_SLOW_LIB)),1,0)
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB) $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB) $(RAM_LIBS)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# a 2:1 outline: three lane columns with 12 um channels, two lane rows around
# a spine of 34.56 um, margins of about 5 um south and north and 16 um west
# and east
export DIE_AREA = 0 0 616.896 308.34
export CORE_AREA = 1.08 1.08 615.816 307.26
export LANE_CHANNEL = 12.0
export LANE_SPINE = 34.56
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
# strap width, spacing and pitch: M5 as in the lane, M8 pairs; the M8 bands'
# width, spacing and VDD straps on each side of the middle; M9 pairs as
# width, spacing and pairs per lane pitch
export PDN_M5_STRAP = 0.12 0.072 5.4 0.3
export PDN_M8_STRAP = 1.9 1.0 7.0
export PDN_M8_BAND = 0.48 0.12 2
export PDN_M9_STRAP = 1.9 1.0 32

# signals on M2 to M7, M8 and M9 carry only supply; clock nets that drive
# no register clock (the trunk, the tree's upper levels) on M6 and M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# scan: swap after floorplan, stitch once cells have a location
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl

# reset synchronizers beside the ports that they gate, unit regions along the
# spine
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_guides.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place_pre.tcl

# spare groups in the spine, channels and margins; every sample point of the
# rows is a candidate centre, since the margins are narrower than the grid
export SPARE_REACH = 24
export SPARE_SHARE = 0.045
export SPARE_SAMPLE = 3
export SPARE_STRIDE = 1
export SPARE_VT = L
export SPARE_CLOCK_PORT = core_clk
# flops only in the spine's groups, and only within the spares' reach of an
# ungated register, whose leaf they join after the tree (on gated leaves, 17
# spare flops kept undecided states in the equivalence check of
# top_r10_repair)
export SPARE_FLOPS_IN_SPINE = 1
export SPARE_FLOP_REACH = 24
# half the lane's set, since the narrow margins need many small groups
export SPARE_KINDS = flop SDFHx1 inv INVx4 buf BUFx4 nand NAND2x2 nor NOR2x2 aoi AOI22x1 oai OAI22x1 xor XOR2x2 nand NAND3x1
# The end stage, where A1 of the top lands, gets groups of half the reach
# over its cells, each with two sets rich in inverters and NAND gates, out of
# the same share. The other groups keep one or two sets each.
export SPARE_UNIT = u_merge_end
export SPARE_UNIT_REACH = 12
export SPARE_UNIT_SETS = 2
export SPARE_UNIT_KINDS = flop SDFHx1 inv INVx4 inv INVx4 nand NAND2x2 nand NAND2x2 nor NOR2x2 aoi AOI22x1 oai OAI22x1

export PLACE_DENSITY = 0.60

# The clock trunk from the port to the lane clock pins is built by script,
# and the tree builder only builds the register trees below its column
# roots. Those are then balanced to the lanes' own insertion from their
# view, and timing is repaired once the constraints are read against it.
# Without -repair_clock_nets, since the trunk's long nets are meant.
export CTS_ARGS = -sink_clustering_enable
export PRE_CTS_TCL = $(TOP_FLOW)/clock_pre.tcl
export CTS_HOLD_MACROS = 0
export POST_CTS_TCL = $(TOP_FLOW)/clock_post.tcl
# SLVT trunk buffers 165 um apart, under a rule of 0.16 um width and 0.072
# um spacing on M6 and M7 (width and spacing in um). The extraction reads
# every width at the minimum width's 12 ohm/um, so the stage is chosen on
# that and on the lower coupling of the wider spacing: 0.25 ps/um from 150
# to 250 um, against 0.33 at minimum spacing. The width is the narrowest
# above the minimum that the width table and the deck allow. A spacing of
# 0.144 took four tracks a wire in global routing, which overflowed the
# spine's middle row of gcells, where the trunk's buffers stand.
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STAGE = 165
export CLOCK_TRUNK_RULE = 0.16 0.072
# Roots of the top's register groups. A BUFx4 shared gate root took 134 ps on
# its routed net on top_r10_repair and put its groups 107 ps after the rest;
# an LVT root, like the tree builder's buffers, tracks the tree across
# corners.
export CLOCK_TOP_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STEP = 20
# Lockup latches farther than CLOCK_LOCKUP_REACH um from their clock driver get
# a leaf buffer of their own, one for each cluster no wider than
# CLOCK_LOCKUP_SPAN um in half perimeter (clock_lockups.tcl): on top_r15, 17
# latches on the tree's far leaves broke the clock slew limit at TT.
export CLOCK_LOCKUP_CELL = BUFx4_ASAP7_75t_L
export CLOCK_LOCKUP_REACH = 20
export CLOCK_LOCKUP_SPAN = 40
# clock gates of this many registers or more get a root of their own
export CLOCK_GATE_OWN_ROOT = 200
export SKIP_CTS_REPAIR_TIMING = 1
# Routing took 28.8 ps of setup slack from what global routing estimated
# (top_r8, no margin), so the repairs after the tree and after global routing
# keep this setup margin, in ps. A hold margin of 20 ps put in over 3,600
# buffers after the tree, most of them behind a synchronizer's scan enable
# that no buffer mended, so hold keeps 10 ps and the repair stage on the
# routed top mends the rest.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 35
export TNS_END_PERCENT = 100

# global routing keeps the clock nets on default rules but the trunk's (see
# global_route_pre.tcl); timing is repaired after global routing at both
# corners
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_pre.tcl
# the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1

export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route_pre.tcl
# a VIA12 and M2 pad on each spare output, so that a metal-only revision keeps V1 and M1
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/spare_pads.tcl

# repair on the routed layout's extraction (route_eco.tcl), margins in ps,
# after the register groups are balanced again on that extraction
export ECO_PRE_REPAIR_TCL = $(TOP_FLOW)/clock_rebalance.tcl
# a register farther than this from its leaf driver, in um, moves to a nearer
# leaf of the same root
export CLOCK_LEAF_REACH = 40
# Routing after the repair took up to 15 ps of setup and 30 ps of slew at
# some pins from the repair's figures on top_r12, so setup keeps 20 ps and
# slew 10% in hand.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 10
# unchanged clock nets keep their routed wires through the stage's routing
export ECO_KEEP_CLOCK_WIRES = 1
# Vt swaps for the last slew misses after the repair rounds (slew_vt_eco.tcl):
# the specification's slew limit at SS in ps, and the margin in % kept below it
export ECO_VT_SLEW_LIMIT = 320
export ECO_VT_SLEW_MARGIN = 5
# setup near the limit at the final ECO: margin (ps) and the most endpoints that it may mend (slew_vt_eco.tcl)
export ECO_VT_SETUP_MARGIN = 25
export ECO_VT_SETUP_MAX = 200
export ECO_VT_PORT_MARGIN = 50
# The final ECO stage first buffers nets whose pins over the slew limit less that margin lie farther than this from
# their driver, in um (route_fix_eco.tcl), with this cell halfway along
export ECO_FIX_SPAN = 40
export ECO_FIX_BUFFER = BUFx6f_ASAP7_75t_L
