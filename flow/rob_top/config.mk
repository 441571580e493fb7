export DESIGN_NAME = rob_top
export DESIGN_NICKNAME = rob_top
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS ?= $(abspath $(FLOW_DIR)/../build/views)

# libraries, with the partitions as placed blocks
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS)/rob_slice_slow.lib $(VIEWS)/rob_release_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS)/rob_slice_fast.lib $(VIEWS)/rob_release_fast.lib
export ADDITIONAL_LEFS = $(VIEWS)/rob_slice.lef $(VIEWS)/rob_release.lef
export ADDITIONAL_LIBS = $(VIEWS)/rob_slice_slow.lib $(VIEWS)/rob_release_slow.lib

# constraints
export SDC_FILE = $(FLOW_DIR)/constraints/rob_top.sdc

# floorplan
# the core holds two slice rows with a 20.25 um spine between them (701 rows)
# and is 7090 sites wide, so the die is 387.18 x 193.59 um, exactly 2:1.
export DIE_AREA = 0 0 387.18 193.59
export CORE_AREA = 2.16 2.16 385.02 191.43
export SPINE = 20.25
export COLUMN_CHANNEL = 8
export RELEASE_CHANNEL = 8
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rob_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/rob_top/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
