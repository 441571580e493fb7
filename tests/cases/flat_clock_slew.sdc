source [file dirname [info script]]/../../flow/constraints/rob_top.sdc

# far below any clock buffer's output, so that every tree pin is over
set_max_transition 5 -clock_path [all_clocks]
