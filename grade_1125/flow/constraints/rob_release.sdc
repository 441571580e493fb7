# signoff names the mode (func, mbist or shift). Without one nothing is held,
# so the layout tools repair functional, BIST and scan paths together.
set mode merged
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set core_period 888.0
set period [expr {$mode eq "shift" ? 10000.0 : $core_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# clock-path slew
# the limit stays within the clock cells' characterized tables up to 80 ps, 9%
# of the core period
set_max_transition 80 -clock_path [get_clocks clk]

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
# each pin has its own budget, from the top's measured earliest and latest
# arrivals at the core period, so that hold repair at an input adds no delay
# that the top's wiring already gives. In shift the outside of each path
# gains the longer period, and the inside keeps its share. Pins that no
# core-clock path crosses keep one budget from the period.
set inside 200.0
set budget [expr {$period - 28.0 - $inside}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set stretch [expr {$period - $core_period}]
# the flow reads a copy of this file from its results, so the budgets are
# found beside the level's own constraints
set folder [file dirname [info script]]
if {[info exists ::env(LEVEL_SDC)]} {
  set folder [file dirname $::env(LEVEL_SDC)]
}
# the layout is built against the budgets of the first 888 ps layout, and
# every named mode is signed off against those of the final top
source [file join $folder [expr {$mode eq "merged" ? "rob_release_layout_budgets.tcl" : "rob_release_budgets.tcl"}]]
dict for {name budget} $pin_budgets {
  lassign $budget direction latest earliest
  set latest [expr {$latest + $stretch}]
  # timers differ on whether a bus bit's brackets are escaped
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {![llength $port]} {
    error "pin budget for $name, which is no port"
  }
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $latest $port
    set_input_delay {*}$outside -min $earliest $port
  } elseif {$direction eq "output"} {
    set_output_delay {*}$outside -max $latest $port
    set_output_delay {*}$outside -min $earliest $port
  }
}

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
