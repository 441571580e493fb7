# the plan gives each tree an insertion window at the slow corner, and the
# tree builder aims at its own least latency, so buffers are added between
# the clock port and the tree's root until the mean arrival at the flops
# reaches the window's centre. On a routed layout the extracted parasitics
# stay, and the new buffer's short nets go untimed until the next extraction.

proc estimate_unless_routed {} {
  if {![info exists ::clock_latency_routed] || !$::clock_latency_routed} {
    estimate_parasitics -placement
  }
}

# the mean is taken over the named clock pins where a level gives them (the
# partitions' pins at the top), else over every register clock pin
proc mean_flop_arrival {corner} {
  set sum 0.0
  set count 0
  if {[info exists ::env(CLOCK_INSERTION_PINS)]} {
    set pins [get_pins $::env(CLOCK_INSERTION_PINS)]
  } else {
    set pins [all_registers -clock_pins -rise_clock clk]
  }
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  expr {$sum / $count}
}

set target $::env(CLOCK_INSERTION)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set box [$port getBBox]
set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]

set_propagated_clock [all_clocks]
estimate_unless_routed
set mean [mean_flop_arrival slow]
puts [format "clock insertion before delay: mean %.1f ps, target %.1f ps" $mean $target]

# each new buffer takes the cell of the list that brings the mean nearest the
# target. Cells are swapped in place, because the buffer next to the port
# cannot be taken out again.
set tolerance 8.0
set added 0
while {$mean < $target - $tolerance && $added < 6} {
  set net [$port getNet]
  set buffer [insert_buffer -net [$net getName] -buffer_cell [lindex $::env(CLOCK_DELAY_CELLS) 0] \
    -location $location -buffer_name clock_delay -net_name clock_delay_net]
  set best {}
  foreach cell $::env(CLOCK_DELAY_CELLS) {
    replace_cell $buffer $cell
    estimate_unless_routed
    set trial [mean_flop_arrival slow]
    puts [format "clock delay %s: mean %.1f ps" $cell $trial]
    if {$best eq "" || abs($trial - $target) < abs([lindex $best 1] - $target)} {
      set best [list $cell $trial]
    }
  }
  replace_cell $buffer [lindex $best 0]
  set_dont_touch $buffer
  estimate_unless_routed
  set mean [mean_flop_arrival slow]
  incr added
}
puts [format "clock insertion after delay: mean %.1f ps" $mean]
