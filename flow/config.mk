export DESIGN_NAME = falcon_sfe
export DESIGN_NICKNAME = falcon_sfe
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow
RTL_DIR ?= $(PROJECT_DIR)/rtl
SRAM_DIR := $(FLOW_HOME)/platforms/asap7

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 938
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# REPAIR MARGINS
# Repair aims past the hand-off margins of setup (+19 ps at SS) and slew
# (288 ps), since setup lost 11 ps in detailed routing on r7 and r17's worst
# slew reached 319.6 ps after routing where repair had aimed at 256 ps. A
# hold margin of 20 ps took the hold buffers from 2.8% to 5.7% of the cells
# on r17's floorplan, so hold stays at 15 ps and the ECO and the tree take
# the rest.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# FLOORPLAN
export SFE_ROW_COUNT = 312
export SFE_START_UTILIZATION = 0.54
export SFE_CORE_MARGIN = 2.16
export SFE_CHANNEL_MIN = 14.0
export SFE_RING_COLUMN_MIN = 14.0
export SFE_CHANNEL_SHARE = 0.50
export SFE_OUTER_CHANNEL = 14.0
export SFE_INNER_SHARE = 1.0
export SFE_MOUTH_DEPTH = 4.32
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SFE_SCAN_CHAINS = 8
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl

# CORNERS
# Repair sees SS for setup and FF for hold. The SRAM has its typical view in both.
# FF is read first. The kit's RVT FF file of the SIMPLE group has an extra
# unconditional arc on XOR2, XNOR2 and HAxp5. A session that reads SS first
# times FF without it and read hold on r7 up to 6 ps better than sign-off did.
# In this order both corners time as sign-off's sessions of one corner do.
export CORNERS = fast slow
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SFE_FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SFE_TRUNK_BUFFER = BUFx24_ASAP7_75t_R
export SFE_TAP_BUFFER = BUFx16f_ASAP7_75t_R
export SFE_TRUNK_LEVELS = 3
export SFE_GATE_TAP_LEVEL = 2
export SFE_GATE_CLONE_MIN = 16
export SFE_LEAF_SINKS = 16
export SFE_LEAF_DIAMETER = 20
export SFE_LEAF_REACH = 15
export SFE_MAX_FANOUT = 64
export SFE_SRAM_CLOCK_LEVELS = 3
export SFE_BALANCE_BUFFER = BUFx4_ASAP7_75t_R
export SFE_BALANCE_STEP = 30
export SFE_BALANCE_TOLERANCE = 10

# GLOBAL ROUTE
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Nets whose loads exceed 70% of the 320 ps limit on the global route are split
# into parts of at most 12 loads within 20 um. Routing lowered those slews by 7
# to 17% against this estimate in r10.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/spread_nets.tcl
export SFE_SPLIT_SLEW = 224
export SFE_SPLIT_BUFFER = BUFx4f_ASAP7_75t_R
export SFE_SPLIT_LOADS = 12
export SFE_SPLIT_SPAN = 20
# Before the split, the clock groups are measured on the global route and the
# early ones padded with balance chains toward the registers' mean arrival. The
# first pass guesses half the SS delay of a chain buffer at FF, and the second
# pass counts with the delays that the first one measured.
export SFE_GRT_BALANCE_PASSES = 2
export SFE_GRT_BALANCE_FAST_SHARE = 0.5
export SFE_GRT_BALANCE_SETUP_FLOOR = 10

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ECO
# Swaps aim 3 ps past the hand-off margins of setup and hold, and 8 ps under
# the 288 ps slew margin.
export SFE_ECO_SETUP_MARGIN = 22
export SFE_ECO_HOLD_MARGIN = 8
export SFE_ECO_SLEW = 280
# Port registers later than this after the mean get faster clock cells, 7.5 ps
# inside the 37.5 ps hand-off margin.
export SFE_ECO_PORT_LATE = 30
# The trunk gets faster flavors where the registers' mean at SS is over this,
# 10 ps inside the insertion goal.
export SFE_ECO_INSERTION = 524
# Endpoints that swaps leave under the hold margin get up to three BUFx2,
# the resizer's own hold buffer, and the block is routed again with them.
export SFE_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export SFE_ECO_HOLD_BUFFERS_MAX = 3

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl

# RECOVERY
# Every path through a swapped cell, the drivers of its inputs or the cells it
# drives keeps 20 ps of setup and 10 ps of hold at SS and FF, or what the closed
# database had where that was less, so paths already near zero are never
# touched. 20 ps is about 2% of the period, the tolerance of the sign-off record,
# and leaves room for a leaf repair of the clock after routing without undoing
# swaps. Hold can fall only through the swapped cells' pin capacitance, so
# 10 ps, two thirds of the repair margin, is enough. Slew on the swapped cells'
# nets stays within 80% of the 320 ps Liberty limit, or what it was.
export SFE_RECOVERY_SETUP_GUARD = 20
export SFE_RECOVERY_HOLD_GUARD = 10
export SFE_RECOVERY_SLEW_SHARE = 0.8
