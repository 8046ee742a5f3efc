export DESIGN_NAME = dms_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_LIB_DIR = $(PROJECT_DIR)/flow/lib
export TAP_VIEWS ?= $(PROJECT_DIR)/build/flow/dms_top/views

# sources, with the partition as a hardened macro
export VERILOG_FILES = $(filter-out $(PROJECT_DIR)/rtl/dms_tap%.v,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)))
export SDC_FILE = $(PROJECT_DIR)/constraints/dms_top.sdc
export TOP_SDC = $(SDC_FILE)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TAP_VIEWS)/dms_tap.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TAP_VIEWS)/dms_tap_slow.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TAP_VIEWS)/dms_tap_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TAP_VIEWS)/dms_tap_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# the floorplan-stage repair works on wire loads and crashed in OpenSTA here, so synthesis buffers go instead
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/placed.tcl
# repair buffers land over macros and fences, and the nearest free row can be some tens of um away
export DETAIL_PLACEMENT_ARGS = -max_displacement {200 100}
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# clock tree
# leaf clusters of the default 50 um ran along the 10 um channels and took up to 120 ps from their leaf buffer
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clocked.tcl

# routing
# the tree reaches its targets and timing is repaired against the final constraints before global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/balance.tcl
# against the tree's skew, hold repair with both corners loaded added 7,300 buffers and global routing did not
# converge (run top-p3), so only setup is repaired after the tree, and hold on the routed layout, one mode and one
# corner at a time
export TOP_REPAIR_AFTER_TREE ?= setup
export SKIP_INCREMENTAL_REPAIR ?= 1
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/routed.tcl
# the flow's global route gives the repair steps their parasitics, and the last of them routes the whole design again
# and must end with no overflow. On the repaired seam RTL the flow's route released five clock nets' spacing rules and
# still stopped at GRT-0116 with 99 overflowed gcells (run top-p17), so it may end congested
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# finishing
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
# the abstract views of a placed partition have no layout, so its cell may stay empty in a trial GDS
export ADDITIONAL_GDS = $(wildcard $(TAP_VIEWS)/final.gds)
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fakeram.*,(fakeram|dms_tap).*)

# reports
export SKIP_REPORT_METRICS = 1
