# The 1.125 GHz grade's settings, in place of flow/settings.mk in the grade's
# copy; the scripts that read them are flow/'s.

# the neighbours' clock and the die ports' budgets against it, in ps: the
# completion port and its ready at 40% of the 888 ps period, the egress port
# and its credit at 50%
export NEIGHBOUR_PERIOD := 888
export NEIGHBOUR_COMPLETION_BUDGET := 355
export NEIGHBOUR_EGRESS_BUDGET := 444

# the top's M8 mesh: at 1.125 GHz the partitions draw about 170 mW through
# it. The drop at the slices lay mostly in the M8 run from the nearest bump
# column across the slice, so M8 carries a 2 um strap of each rail every
# 6 um, with the wide-metal spacing of 1 um between them.
export TOP_M8_SPACING := 1.0
export TOP_M8_PITCH := 6.0

# the grade keeps release 1.1's die pins, each on its layer and place; they
# are fixed after the first placement without pins, as the pin placer stood
# (flow/rob_top/die_pins.tcl)
export TOP_PIN_SCRIPT := die_pins.tcl

# spare groups in the base layers (release 1.3; release 1.2 is built with
# SPARES=0): every standard-cell site within 30 um of one group and 50 um of
# a second, planned on a checkerboard of 22 um with 2 um kept in hand
export SPARES := 1
SPARE_FIRST_REACH := 30
SPARE_SECOND_REACH := 50
SPARE_PITCH := 22
SPARE_MARGIN := 2
