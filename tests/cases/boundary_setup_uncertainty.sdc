source [file dirname [info script]]/../../flow/constraints/rob_top.sdc

# more setup uncertainty than the worst partition boundary has slack
set_clock_uncertainty -setup 200 [get_clocks clk]
