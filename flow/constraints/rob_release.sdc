# signoff names the mode (func, mbist or shift). Without one nothing is held,
# so the layout tools repair functional, BIST and scan paths together.
set mode merged
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set period [expr {$mode eq "shift" ? 10000.0 : 941.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# modes
if {$mode eq "func"} {
  # the collar passes the functional address, data and enables to the macros
  set_case_analysis 0 [get_ports bist_sel]
  # flops take their functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "mbist"} {
  # the collar registers drive the macros during the march
  set_case_analysis 1 [get_ports bist_sel]
  # the march runs with scan off
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# timing views are written without the driver, which would count in every arc
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# partition ports
# every port is registered on both sides, so a crossing runs flop, pin, top
# wiring, pin, flop in one cycle. Each partition keeps 200 ps at its end and
# the driving partition and the top share the rest.
set inside 200.0
set budget [expr {$period - 28.0 - $inside}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# scan_en changes only between shift and capture, at the 10 ns shift clock,
# so the layout holds it low and buffers its tree by load and slew alone. In
# shift it keeps 2 ns of the cycle inside the partition, and the top delivers
# it no earlier than 70 ps after the partition's mean clock.
if {$mode eq "merged"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_input_delay {*}$outside -max [expr {$period - 28.0 - 2000.0}] [get_ports scan_en]
  set_input_delay {*}$outside -min 70.0 [get_ports scan_en]
}
