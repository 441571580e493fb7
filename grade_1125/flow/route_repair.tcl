# the clock window and hold are judged on extracted wires, which give the
# tree far less delay than the estimates before routing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
global_route -start_incremental

set ::clock_latency_routed 1
source [file dirname $::env(POST_DETAIL_ROUTE_TCL)]/clock_latency.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# the top delays the outputs that the neighbours capture late, on the
# extracted wires (see the script)
if {[info exists ::env(NEIGHBOUR_HOLD)] && $::env(NEIGHBOUR_HOLD)} {
  source [file dirname $::env(POST_DETAIL_ROUTE_TCL)]/neighbour_hold.tcl
}

repair_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose

# the pin budgets leave some inputs a narrow window, and the first repair can
# stop with an end still short of hold (RSZ-0064); a second hold pass starts
# from the buffers already placed
repair_timing -hold -setup_margin 0 -hold_margin 0 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
