export DESIGN_NAME = falcon_sfe
export DESIGN_NICKNAME = falcon_sfe
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow
RTL_DIR ?= $(PROJECT_DIR)/rtl
SRAM_DIR := $(FLOW_HOME)/platforms/asap7

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 938
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export SFE_ROW_COUNT = 312
export SFE_START_UTILIZATION = 0.54
export SFE_CORE_MARGIN = 2.16
export SFE_CHANNEL_MIN = 14.0
export SFE_RING_COLUMN_MIN = 14.0
export SFE_CHANNEL_SHARE = 0.50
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
export SKIP_REPORT_METRICS = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
