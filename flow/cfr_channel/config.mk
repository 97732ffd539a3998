# cfr_channel partition on ASAP7

CHANNEL_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CHANNEL_FLOW_DIR)/../..)
CHANNEL_DESIGN ?= $(PROJECT_ROOT)/designs/cfr_channel.json

export PLATFORM = asap7
export DESIGN_NAME = cfr_channel
export DESIGN_NICKNAME = cfr_channel

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHANNEL_DESIGN)))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/cfr_channel.sdc
export LEVEL_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock.
# ABC's area script maps for delay here: at the floorplan it left no setup
# violation, where the speed script left 664 endpoints and -139 ps.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# The reciprocal square root tables (512 x 16) are constant and map to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# Core 90.936 x 188.46 um (1684 sites by 698 rows, 17,138 um2), tall at 1:2.07.
# The routed cells and taps of the frozen partition take 9,923 um2, which fills
# this core to 57.9%. The width sets the block's 2.2:1 with the top's channels,
# south strip and keep-out column (plan, Size and outline). A 0.54 um ring keeps
# the north and south M5 pins clear of the M5 straps.
export CORE_AREA = 0.54 0.54 91.476 189.0
export DIE_AREA = 0 0 92.016 189.54
export FOOTPRINT_TCL = $(CHANNEL_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/restore_sdc.tcl
export PDN_TCL = $(CHANNEL_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Port buffers and repair add cells after the grid is built, so each step
# connects their supplies before it writes its database.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW_DIR)/post_gpl.tcl
export POST_RESIZE_TCL = $(CHANNEL_FLOW_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW_DIR)/connect_supplies.tcl

# Clock tree and timing repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Clock buffers in SLVT keep the insertion delay inside the partition's share
# of the block's budget; they are few.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = $(CHANNEL_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(CHANNEL_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
