# What differs between the builds that share flow/: each build's copy holds
# its own settings.mk in this place (the 1.125 GHz grade's stands in
# grade_1125/flow/settings.mk), and the scripts read these values from the
# environment, so each script exists once. Release 1.0's and release 1.1's
# values, at the 941 ps core period, stand here.

# the neighbours' clock and the die ports' budgets against it, in ps: the
# completion port and its ready at 40% of the period, the egress port and
# its credit at 50% (flow/check_neighbour_timing.tcl, flow/neighbour_hold.tcl)
export NEIGHBOUR_PERIOD := 941
export NEIGHBOUR_COMPLETION_BUDGET := 376
export NEIGHBOUR_EGRESS_BUDGET := 470

# the top's M8 mesh (flow/pdn_top.tcl): the partitions draw about 160 mW
# through it, so M8 carries a 2 um strap of each rail every 10 um, 3 um apart
export TOP_M8_SPACING := 3.0
export TOP_M8_PITCH := 10.0

# the top's die pins: placed by the pin placer within the regions of
# flow/rob_top/pins.tcl
export TOP_PIN_SCRIPT := pins.tcl

# no spare cells: release 1.0 and 1.1 carry none
export SPARES := 0
