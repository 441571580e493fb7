export DESIGN_NAME = rob_release
export DESIGN_NICKNAME = rob_release
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# constraints
export SDC_FILE = $(FLOW_DIR)/constraints/rob_release.sdc

# floorplan
# the width is what the top leaves east of the slices (1108 sites); 499 rows
# put cells and macros at 53% after the scan swap.
export DIE_AREA = 0 0 61.992 136.89
export CORE_AREA = 1.08 1.08 60.912 135.81
export MACRO_CHANNEL = 16
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export IO_CONSTRAINTS = $(FLOW_DIR)/rob_release/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rob_release/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/rob_release/post_floorplan.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# clock tree
# the platform's repair after the tree would time the ports against ideal
# clocks, so the hook reads the constraints again and repairs
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LEVEL_SDC = $(FLOW_DIR)/constraints/rob_release.sdc
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export CLOCK_INSERTION = 250
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export ROUTED_HOLD_MARGIN = 5
