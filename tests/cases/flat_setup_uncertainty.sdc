source [file dirname [info script]]/../../flow/constraints/rob_top.sdc

# more setup uncertainty than the worst flat path has slack
set_clock_uncertainty -setup 100 [get_clocks clk]
