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
export COLUMN_CHANNEL = 12
export RELEASE_CHANNEL = 12
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rob_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/rob_top/post_floorplan.tcl

# placement
# the die pins' script is the build's (flow/settings.mk): the pin placer's
# regions, or a plan that fixes each pin on its layer and place
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/rob_top/$(TOP_PIN_SCRIPT)
# registers beside their pins are held before global placement, and the
# chains are stitched once everything has its place
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rob_top/registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# the spine and strips are narrower than the placer's density bins, so the
# bins are made small and the density high enough that a bin half covered by
# a partition still takes cells
export PLACE_DENSITY = 0.8
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 128
export GPL_TIMING_DRIVEN = 1
# the spine is crowded by the partition-to-partition wires alone, and the
# routability mode then pushed the top's logic out to the south-east region
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# clock tree
# the partitions' views carry their own tree, so the builder balances the
# top's flops to the partitions' flops behind their clock pins
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LEVEL_SDC = $(FLOW_DIR)/constraints/rob_top.sdc
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export CLOCK_INSERTION = 210
export CLOCK_INSERTION_PINS = u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk u_release/clk
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R
# no skew on purpose: with a skew limit the repair after the tree moved the
# partition clock pins over 84 ps
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8
# the neighbours capture the core-clock outputs at 595 ps, after the top's
# own flops: both repair hooks add the hold delay of flow/neighbour_hold.tcl
export NEIGHBOUR_HOLD = 1

# routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export ROUTED_HOLD_MARGIN = 5

# GDS, with the routed partitions merged in
BUILD := $(abspath $(FLOW_DIR)/../build)
export ADDITIONAL_GDS = $(BUILD)/rob_slice/final.gds $(BUILD)/rob_release/final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*
