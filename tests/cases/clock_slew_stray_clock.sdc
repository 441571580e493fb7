source [file dirname [info script]]/../../flow/constraints/rob_slice.sdc

# a second clock on an output port, so that its network is the port alone
create_clock -name stray -period 941 [get_ports ret_valid]
set_max_transition 50000 -clock_path [all_clocks]
