source [file dirname $::env(POST_CTS_TCL)]/clock_latency.tcl

# port budgets follow the built tree, so the constraints are read again
# before timing repair
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the top delays the outputs that the neighbours capture late (see the script)
if {[info exists ::env(NEIGHBOUR_HOLD)] && $::env(NEIGHBOUR_HOLD)} {
  source [file dirname $::env(POST_CTS_TCL)]/neighbour_hold.tcl
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
