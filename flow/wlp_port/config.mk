# wlp_port flow settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/wlp_port
COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = wlp_port
export DESIGN_NICKNAME = wlp_port
export PLATFORM = asap7

# Sources
DESIGN_JSON := $(PROJECT_DIR)/designs/wlp_port.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export SCAN_EN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 940

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(COMMON_DIR)/synth_wrappers.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(COMMON_DIR)/keep_cells.tcl

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.05
export CORE_MARGIN = 1.08
# The tree, hold repair and timing repair add about 7% to the placed cell area. With 2% allowed, the
# routed partition stood at 54.4% (run port-hold-1).
export LAYOUT_GROWTH_PCT = 7
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export SUPPLY_STRAP_WIDTH = 0.12
export SUPPLY_STRAP_SPACING = 0.072
export SUPPLY_STRAP_PITCH = 5.4
export SUPPLY_STRAP_OFFSET = 0.3
export MAX_ROUTING_LAYER = M5

# Placement
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = se_clk se_clk core_clk core_clk
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl

# Clock tree
export PRE_CTS_TCL = $(COMMON_DIR)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_repair.tcl
export TIMING_SDC_FILE = $(LEVEL_DIR)/func.sdc

# Timing repair, after the tree and at global route
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
# The design repair aims 20% under the slew limit, and the timing repair keeps the buffers that it
# placed. At global route the timing repair removed 238 buffers, and a BUFx10 was left driving 74
# gate inputs at 342 ps at SS on the routed partition, against 320 (partition of run top-signoff-6).
export SLEW_MARGIN = 20
export SKIP_BUFFER_REMOVAL = 1

# Reports
export SKIP_REPORT_METRICS = 1
