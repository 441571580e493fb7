export DESIGN_NAME = rob_slice
export DESIGN_NICKNAME = rob_slice
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# constraints
export SDC_FILE = $(FLOW_DIR)/constraints/rob_slice.sdc

# floorplan
# the core is eight macro widths and four 16 um channels wide (2424 sites)
# and 305 rows tall, which puts cells and macros at 53% after the scan swap.
export DIE_AREA = 0 0 133.056 84.51
export CORE_AREA = 1.08 1.08 131.976 83.43
export MACRO_CHANNEL = 16
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_CONSTRAINTS = $(FLOW_DIR)/rob_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rob_slice/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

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
export LEVEL_SDC = $(FLOW_DIR)/constraints/rob_slice.sdc
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export CLOCK_INSERTION = 250
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export ROUTED_HOLD_MARGIN = 5
