# wlp_top flow settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/wlp_top
COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = wlp_top
export DESIGN_NICKNAME = wlp_top
export PLATFORM = asap7

# Sources
DESIGN_JSON := $(PROJECT_DIR)/designs/wlp_top.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export SCAN_EN_FREE = 1
export DEFER_BATCH_HOLD = 1
export ABC_CLOCK_PERIOD_IN_PS = 940

# Macros: the launch-buffer SRAM has a typical view only. The partition's views come from its routed
# layout; the early checks name the views of the placed partition instead.
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
PORT_VIEWS ?= $(PROJECT_DIR)/build/flow/wlp_port/views
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PORT_VIEWS)/wlp_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SYNTH_BLACKBOXES = wlp_port
export GDS_ALLOW_EMPTY = fake.*
# The partition's layout goes into the top's GDS, from the routed partition
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/wlp_port/results/asap7/wlp_port/base/6_final.gds

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/wlp_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/wlp_port_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_partition.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(COMMON_DIR)/keep_cells.tcl

# Floorplan
export CORE_UTILIZATION = 52
export PORT_STRIP_ROWS = 4
# The band is sized for a utilization of the top's area, with at least four rows above and below the
# SRAM block. Wiring past the block runs east and west on M6 alone over the SRAMs and over the
# partitions, which stop at M5. At 52% (a band of 38.9 um) global routing overflowed by 8,620 over
# the block and the ready queue, and still overflowed after 20 more rounds (run top-band-1). 46%
# is the tallest band under the die's area ceiling. A band with 42 clear rows each side routed at
# 35.7% (run top-signoff-5).
export BAND_UTILIZATION = 46
export SRAM_CLEAR_ROWS = 4
export LAYOUT_GROWTH_PCT = 12
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Supply straps, which the pin placement keeps clear of. The global route stage cuts the south
# strip's M5 straps below the first M6 pair (global_route_pre.tcl).
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.072
export M5_STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.3
export M6_STRAP_WIDTH = 0.288
export M6_STRAP_SPACING = 0.096
export M6_STRAP_PITCH = 5.4
export M6_STRAP_OFFSET = 1.0

# Placement. At the platform's density of 0.6 the ready queue packed to 75% in places once its
# clock gates' trees and the repair were in, and half of the detailed router's violations lay in
# one 20 x 20 um patch of it (run top-route-2). The band is under 40% full, so its cells spread
# to 0.45 with a site of padding on each side during global placement. Global placement packs the
# ready queue to the target density wherever it lies and leaves the band's far ends emptier, so the
# extra rows of the band above lower that corner only with a lower target: 0.40, which the placer
# raises to the band's fill if that is higher. At 0.45 the corner stood at 41 to 46% after
# placement, both with 30 rows each side (run top-signoff-4) and with 42.
export PLACE_DENSITY = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# Each legalization, after placement, the tree and the repairs, keeps a site free on each side of
# every cell, so that no two cells abut where the router needs room for their pins (the router's
# violations in run top-signoff-4 began with M2 shorts and M3 and M4 spacing among the cells)
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_guides.tcl
# The ready queue stands at 0.60, like the band around it. At 0.45 the rest of the band had to reach
# 0.67 once timing-driven placement had added its repair, and the global placer diverged (GPL-0305,
# trial after run top-band-2).
export QUEUE_DENSITY = 0.60
# The global placer diverges as the queue's region closes, near 20% overflow, and goes back to its
# snapshot at 19% (run main-signoff-1); detailed placement legalizes from there. Small changes of
# the floorplan's inputs tip it over: with the M6 pairs' phase moved by 0.6 um, which moved 125 east
# pins, it stopped on GPL-0305 (an invalid step), and so it did with the queue at 0.55; with one
# timing-driven round in place of two it went back to 25% overflow and the tree's repair started
# from -217 ps in place of -99 ps (trials on run main-signoff-1's netlist). The floorplan and
# placement settings therefore stay as in run main-signoff-1.
# The first timing-driven round, at 63% overflow, only weights the nets, and the second, below 50%,
# keeps its repair. With both rounds kept, the first added 2,421 buffers (+11.9% of cell area) and
# left the ready queue's region with no room over its target; after the second round the region's
# placement diverged and the placer stopped on GPL-0305 (trial gp-keep-1 on the partition models
# timed with their derates). With the first round kept as weights alone it goes back to its snapshot
# at 18.8% overflow, as it did before (trial gp-keep-5); with neither round kept, at 24.8%
# (trial gp-keep-0).
export GPL_KEEP_OVERFLOW = 0.5
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_post.tcl
# The slot pool's free-slot search is packed after global placement, west of the ready queue. The
# rest of the band's cells that global placement left in the same square and the repairs' buffers
# came on top: packed at 0.45, its 5 um tiles held 60 to 78% of cells on the routed top, with 88
# router violations in one tile and the worst setup path (run top-queue-2).
export SLOT_POOL_DENSITY = 0.32
export PRE_RESIZE_TCL = $(LEVEL_DIR)/launch_release.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/keep_cells.tcl
export SCAN_CHAIN_FIRST = 32
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk cfg_clk
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl

# Clock tree. The tree preparation builds the core_clk trunk along the band, with a tap for each
# facing pair of partitions and taps for the registers and the clock gates, and adds -clk_nets with
# the tap, gated and cfg_clk nets to CTS_ARGS, so that the tree builder grows leaves only below the
# trunk. The repair after the tree balances the branches, the partitions and cfg_clk. The
# partitions' core_clk pins are sinks whose views carry the partition's own insertion.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_prepare.tcl
# The tree builder puts double spacing on every root net it is given, which with -clk_nets is each of
# the ready queue's 128 entry clocks; the trunk keeps its own rule
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
# The launch registers are clocked this much after the mean at the slow corner, in ps. At 35 (built
# +32.3 ps) the routed top's launch_ready paths to them missed setup by up to 17.6 ps at SS (135
# endpoints), while hold at FF kept 20.9 ps (run main-signoff-1). At 52 the schedule landed at
# +61.7 ps, one buffer step further, and hold at FF from launch_ready to launch_node_id fell to
# -15.9 ps on the placement estimate; the shift step's hold repair then put buffers on launch_ready's
# fanout and setup there fell from +13.1 to -100.1 ps, and the global route stage began at -152 ps
# (trial on main's floorplan). launch_ready's paths have no window that a clock offset alone reaches.
export LAUNCH_CLOCK_OFFSET = 35
export TIMING_SDC_FILE = $(LEVEL_DIR)/func.sdc
# The shift-mode balance and hold repair after the tree read the shift constraints alone
export SHIFT_SDC_FILE = $(LEVEL_DIR)/shift.sdc

# Timing repair, after the tree and at global route
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
# The design repair aims 20% under the slew limit, since routed wires came out slower than the
# placement estimate: 52 pins broke the 320 ps limit at TT and 68 at FF on the routed top, the
# scan_en tree's repair buffers and the ready queue's SE pins at up to 380 ps (run top-signoff-4)
export SLEW_MARGIN = 20

# Global routing. The floorplan stores the layer reserve in the database, and the global route
# step sets it again, so that a database from before a change gets the current reserve.
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_pre.tcl
# The global route goes on with the overflow that its rounds leave, so that the detailed router and
# sign-off report where it stands. Ten rounds a pass: with 30, run top-band-5 took 2 h 20 min.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# No antenna repair in the global route stage: on a route that ends with any congestion, the repair
# drops the global routes, so that the stage's parasitic estimate after it fails (EST-0005, run
# top-band-6; the same calls on the partition's tree fail only when its route is made to overflow).
# The stage found no antenna violation on this top, and the detailed route stage repairs antennas.
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing stops after its thirty-first pass (the router counts its first as 0), so that a
# whole make signoff fits a session. On 14 threads the first two passes took 8 and 7 minutes and each
# pass from the ninth on about two, and the count still fell at the sixteenth, from 321 to 262 and
# 250 over the last three (run main-signoff-1). The routed database and any violations left go to
# sign-off as they stand.
export DETAILED_ROUTE_END_ITERATION = 30

# The routed ECO stage's own route runs eight passes a round. Its route of 1,149 nets among held
# wiring fell only from 3,106 to 2,834 violations in its second pass (run top-queue-2), and the
# stage keeps the layout as routed when its route leaves as many violations as the router did.
export ECO_ROUTE_END_ITERATION = 7

# The top's routed ECO leaves the layout as routed, since its own route of any edit among the held
# wiring did not converge on run main-signoff-3's database (trials ms3-eco-1 to 4, in the run's
# record): with slew repair, threshold-voltage swaps for setup, hold repair at 10 ps and the router's
# nets, 408 nets left 398 violations; with one clock leaf driver sized up and 5 hold buffers at 2 ps
# (and the ports of trial ms3-eco-5 below), the router routed 220 nets clean in each round, but its
# wiring met held nets at corner spacing, which the router does not check against held wiring: 3,
# 2, 3 and 7 markers after rounds 1 to 4. Removing the input buffers before the 208 record-batch
# partition pins that missed setup routed clean (trial ms3-eco-5), but sign-off requires a buffer
# between each port and its logic (electrical, port_buffers).
export ECO_DESIGN_REPAIR = 0
export ECO_SETUP_REPAIR = 0
export ECO_HOLD_REPAIR = 0
export ECO_ROUTER_NETS = 0

# Reports
export SKIP_REPORT_METRICS = 1
