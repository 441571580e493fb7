source [file dirname [info script]]/../../flow/constraints/rob_slice.sdc

# the placed slice has no tree yet, so its flops see the slew of one
# unbuffered net, far above this limit, while the clock gates' outputs stay under it
set_max_transition 1000 -clock_path [all_clocks]
