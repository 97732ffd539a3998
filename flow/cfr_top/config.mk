# cfr_top: four channel partitions, eight pulse SRAMs and the top's own logic
export PLATFORM = asap7
export DESIGN_NAME = cfr_top
export DESIGN_NICKNAME = cfr_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_SCRIPTS := $(PROJECT_ROOT)/flow/cfr_top

# Partition views, written by make top-abstract
CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/topflow/channel_views
CHANNEL_GDS ?= $(PROJECT_ROOT)/build/chflow/results/asap7/cfr_channel/base/6_final.gds
SRAM = fakeram7_64x21

# Synthesis
TOP_DESIGN ?= $(PROJECT_ROOT)/design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/cfr_top.sdc
export SYNTH_BLACKBOXES = cfr_channel
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock
export ADDER_MAP_FILE :=

# Macros
export ADDITIONAL_LEFS = $(CHANNEL_VIEWS)/cfr_channel.lef \
                         $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(CHANNEL_VIEWS)/cfr_channel_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(CHANNEL_VIEWS)/cfr_channel_slow.lib \
                        $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(CHANNEL_VIEWS)/cfr_channel_fast_early.lib \
                        $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
# Every macro is placed by floorplan.tcl, so the macro placer finds nothing to move.
export MACRO_PLACE_HALO = 0 0
# Rows stop close to the macros, so the 6 um beside each SRAM's pins keeps room for its
# output register and hold buffers.
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
# Scan flops in place of the plain ones; DFFHQx4 is barred on make's command line
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/restore_sdc.tcl
export LEVEL_SDC = $(SDC_FILE)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/post_gpl.tcl
export SCAN_ENABLE_FANOUT = 24

# GDS: the partition's own layout goes in; the pulse SRAMs have only an abstract
export ADDITIONAL_GDS = $(CHANNEL_GDS)
export GDS_ALLOW_EMPTY = fakeram7.*

# Clock tree. The partitions' views carry their insertion delay, so the tree
# builder starts each partition's clock pin early by it. The SRAMs leave the
# tree while it is built and join the register tree after (cts_pre.tcl,
# cts_post.tcl). Timing repair follows in cts_post.tcl on the propagated tree.
# The top's registers sit in clusters across the whole block, many in the
# channels beside the SRAMs, and the partitions stand between them. Buffers
# every 40 um, clusters of at most 40 um, a tree that goes around the
# partitions and balanced levels brought the register arrivals from 405-607 ps
# to 352-513 ps in the trials (runs/top-cts-1.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 40 \
  -sink_clustering_max_diameter 40 -obstruction_aware -balance_levels \
  -buf_list "BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL"
export PRE_CTS_TCL = $(TOP_SCRIPTS)/cts_pre.tcl
# Registers in the channels hang on chains of buffers up from the south strip
export SPINE_BUFFER = BUFx12f_ASAP7_75t_SL
export SPINE_STEP = 40
# Clock balance after the tree (cts_post.tcl). The partition's flops arrive
# about 200 ps after its clock pin at SS (the partition's own clock report,
# 204.5 ps mean, and 187 to 207 ps in the top's flat report of top-eco-1).
export CHANNEL_CLOCK_LATENCY = 200
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export CLOCK_DELAY_STEP = 15
export PARTITION_CLOCK_DRIVER = BUFx12f_ASAP7_75t_SL
export CLOCK_BALANCE_TOLERANCE = 10
export CLOCK_LEAF_SPAN = 60
# Nets that reach into more than one channel get a buffer at each channel's
# foot (channel_split.tcl), after the clock tree and in each ECO round
export CHANNEL_SPLIT_BUFFER = BUFx6f_ASAP7_75t_L
export POST_CTS_TCL = $(TOP_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
# Repair after global route stopped the top with GRT-0232 (congestion too high)
# in its incremental route, so the top is routed as the clock-tree step leaves
# it (runs/top-route-2.rst).
export SKIP_INCREMENTAL_REPAIR = 1
# The routed nets' slews and hold are repaired by an ECO ahead of the fill
export PRE_FILLCELL_TCL = $(TOP_SCRIPTS)/eco.tcl
export ECO_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# The nets that a round adds carry only their pins' load until the next round
# extracts them, so setup repair leaves a margin: at 10 ps one SRAM access
# register still missed by 12.4 ps after the last route (top-route-4 trial).
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 15
# Every round routes all signal nets again, so a net can come out longer than
# it was extracted. Repaired to 20% under the limit, two long strip nets came
# out at 345.1 and 360.2 ps after the last route (signoff-clean-1), so slews
# and capacitances are repaired to 40% under it.
export ECO_SLEW_MARGIN = 40
export ECO_ROUNDS = 3
# After the last route, drivers of pins within this many percent of the cells'
# 320 ps slew limit take SLVT (slew_swap.tcl)
export ROUTE_SLEW_MARGIN = 10

# Setup paths of the final top below this slack (ps) take SLVT on their
# cells (setup_swap.tcl, after the fill)
export SETUP_SWAP_MARGIN = 15

export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Timing repair would take out the buffers that split nets between channels
export SKIP_BUFFER_REMOVAL = 1
