export DESIGN_NAME = dms_tap
export PLATFORM = asap7

TAP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TAP_FLOW_DIR)/../..)
export FLOW_LIB_DIR = $(PROJECT_DIR)/flow/lib

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/dms_tap*.v)) \
                       $(PROJECT_DIR)/rtl/dms_clock_gate.v \
                       $(PROJECT_DIR)/rtl/dms_sync.v \
                       $(PROJECT_DIR)/rtl/dms_reset_sync.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dms_tap.sdc
export BLOCK_SDC = $(SDC_FILE)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(TAP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TAP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TAP_FLOW_DIR)/scan.tcl
export PDN_TCL = $(TAP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# port buffers go in after scan stitching, in stitch.tcl
export DONT_BUFFER_PORTS = 1
export PRE_RESIZE_TCL = $(TAP_FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(TAP_FLOW_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(TAP_FLOW_DIR)/placed.tcl

# timing repair, margins in ps
# hold inside the partition reads 4 to 6 ps worse in flat timing of both levels, so hold is repaired to 6 ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 6
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(TAP_FLOW_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TAP_FLOW_DIR)/clocked.tcl

# routing
export MIN_CLK_ROUTING_LAYER = M4

# finishing
export POST_FINAL_REPORT_TCL = $(TAP_FLOW_DIR)/final.tcl

# reports
export SKIP_REPORT_METRICS = 1
