# signoff names the mode (func, mbist or shift). Without one nothing is held,
# so the layout tools repair functional, BIST and scan paths together.
set mode merged
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set period [expr {$mode eq "shift" ? 10000.0 : 888.0}]
create_clock -name clk -period $period [get_ports clk]

# register port clock
set register_period [expr {$mode eq "shift" ? 10000.0 : 5000.0}]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clock-path slew
# the limit stays within the clock cells' characterized tables up to 80 ps, 9%
# of the core period
set_max_transition 80 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clock crossings
# clk and reg_clk are asynchronous and meet only at two-flop synchronizers.
# the bound keeps each crossing wire within one core cycle, so that the first
# stage keeps its settling time; hold has no meaning between the two clocks.
# in shift both clocks are the tester's shift clock, in phase, so paths
# between them take one shift cycle, and each register takes scan_en
# against its own clock.
if {$mode ne "shift"} {
  set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
}
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# modes
if {$mode eq "func"} {
  # the collars pass the functional address, data and enables to the macros
  set_case_analysis 0 [get_pins {u_slice*/bist_sel u_release/bist_sel}]
  # flops take their functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # resets reach the logic
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "mbist"} {
  # the collar registers drive the macros during the march
  set_case_analysis 1 [get_pins {u_slice*/bist_sel u_release/bist_sel}]
  # the march runs with scan off
  set_case_analysis 0 [get_ports scan_en]
  # resets reach the logic
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # the reset distribution registers are held inactive. scan_en is left
  # free, so that its changes between shift and capture are timed
  set_case_analysis 1 [get_ports test_mode]
} else {
  # scan_en changes only between shift and capture at the 10 ns shift clock,
  # so the layout holds it low and buffers its tree by load and slew alone
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is a static pin that is high only in scan test
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# timing views are written without the driver, which would count in every arc
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# completions from the engine cluster on the west edge
set_input_delay {*}$core -max 355 [get_ports {cmp_valid cmp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmp_valid cmp_data[*]}]
set_output_delay {*}$core -max 355 [get_ports cmp_ready]
set_output_delay {*}$core -min 0 [get_ports cmp_ready]

# egress link to the traffic manager across the east channel
set_output_delay {*}$core -max 444 [get_ports {egr_valid egr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {egr_valid egr_data[*]}]
set_input_delay {*}$core -max 444 [get_ports egr_credit]
set_input_delay {*}$core -min 0 [get_ports egr_credit]
# the traffic manager launches credits at its own insertion of 595 ps, and
# its hold margin is wide. The layout alone times the credit from about that
# launch, 70 ps after the latest arrival at the reference flop at the slow
# corner, so that hold repair leaves the path its setup time; the sign-off
# modes keep the die budget.
# the layout's mean clock arrival counts the top's own flops, and at the fast
# corner it lies 15 ps after the mean over every flop of the unit, which the
# die budgets and flat timing take. The layout therefore repairs hold on the
# core-clock data inputs from 15 ps before the budget's launch.
if {$mode eq "merged"} {
  set_input_delay {*}$core -max [expr {444 + 70}] [get_ports egr_credit]
  set_input_delay {*}$core -min -15 [get_ports {cmp_valid cmp_data[*] egr_credit}]
}

# register port on the south edge
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set_input_delay {*}$register -max 2250 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2250 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# core reset
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and enters through a synchronizer, so its
# wire is bounded to one core cycle and has no hold check
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test ports on the south edge
# they carry data only in shift, where the budget applies. Elsewhere they
# get 100 ps of outside time, so that the top's wiring to the partitions is
# still held to the cycle. The stitch gives the register clock's flops the
# last chain.
set test_budget [expr {$mode eq "shift" ? 2250 : 100}]
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $register_chain} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 2250 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$register -max 2250 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max $test_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$register -max $test_budget [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$core -max $test_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$register -max $test_budget [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$register_chain\]"]
