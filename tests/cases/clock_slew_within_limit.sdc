source [file dirname [info script]]/../../flow/constraints/rob_slice.sdc

# above the slew of the placed slice's unbuffered clock net, so that every pin passes
set_max_transition 50000 -clock_path [all_clocks]
