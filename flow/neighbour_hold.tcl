# the traffic manager and the engine cluster capture these outputs at their
# own insertion of 595 ps, later than the top's flops, and the level's port
# budgets cannot carry a hold delay that scales with the corner. The delay is
# therefore added here, sized at every corner of the session, and kept from
# later repair.

# the flow sources its hooks inside a procedure, and the procedures below
# share these with the script
global setup_uncertainty hold_uncertainty budgets scenes own latency

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set neighbour_latency 595.0
set setup_uncertainty 28.0
set hold_uncertainty 10.0
set margin [expr {[info exists ::env(NEIGHBOUR_HOLD_MARGIN)] ? $::env(NEIGHBOUR_HOLD_MARGIN) : 20.0}]
set delay_cell [expr {[info exists ::env(NEIGHBOUR_HOLD_CELL)] ? $::env(NEIGHBOUR_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]
# the die ports' budgets against the neighbours' clock (flow/settings.mk)
set completion_budget [expr {double($::env(NEIGHBOUR_COMPLETION_BUDGET))}]
set egress_budget [expr {double($::env(NEIGHBOUR_EGRESS_BUDGET))}]
set budgets [dict create cmp_ready $completion_budget egr_valid $egress_budget]
for {set bit 0} {$bit < 128} {incr bit} {
  dict set budgets "egr_data\[$bit\]" $egress_budget
}

proc estimate_unless_routed {} {
  if {![info exists ::clock_latency_routed] || !$::clock_latency_routed} {
    estimate_parasitics -placement
  }
}

# early and late arrival of clk's rising edge at a pin, or empty
proc arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set early {}
  set late {}
  foreach {all rise_early rise_late fall_early fall_late} \
    [regexp -all -inline {\(clk \^\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $text] {
    foreach time [list $rise_early $fall_early] {
      if {$time ne "---"} {
        lappend early $time
      }
    }
    foreach time [list $rise_late $fall_late] {
      if {$time ne "---"} {
        lappend late $time
      }
    }
  }
  if {![llength $early]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# insertion of the top's own flops, pin by pin
proc insertion {scene} {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {[string match rob_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set times [arrival $scene $pin]
    if {[llength $times]} {
      dict set found [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
  }
  if {![dict size $found]} {
    error "neighbour hold: no clk arrival at the top's flops in scene $scene"
  }
  return $found
}

# the neighbours' latency per scene. It is 595 ps at the slow corner and
# shrinks elsewhere as the top's own tree does. Hold takes the largest
# ratio seen at any flop, as the timing check does.
set scenes [lmap scene [sta::scenes] {$scene name}]
set slow_scene [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
set_propagated_clock [get_clocks clk]
estimate_unless_routed
set pins {}
foreach scene $scenes {
  dict set pins $scene [insertion $scene]
}
set own {}
set latency {}
foreach scene $scenes {
  set times [dict get $pins $scene]
  set ratios [lmap {name time} $times {expr {$time / [dict get $pins $slow_scene $name]}}]
  dict set own $scene [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  dict set latency $scene [expr {$neighbour_latency * [tcl::mathfunc::max {*}$ratios]}]
  puts [format "neighbour hold %s: own insertion %.1f ps, neighbours %.1f ps" $scene \
    [dict get $own $scene] [dict get $latency $scene]]
}

# worst hold and setup slack of one output over the scenes. Setup is taken
# against the earlier of the two capturing clocks, the top's own mean
# insertion or the neighbours'.
proc port_slack {port} {
  set hold {}
  set setup {}
  foreach scene $::scenes {
    set times [arrival $scene [get_ports $port]]
    if {![llength $times]} {
      return {}
    }
    set capture [tcl::mathfunc::min [dict get $::own $scene] [dict get $::latency $scene]]
    set hold_slack [expr {[lindex $times 0] - [dict get $::latency $scene] - $::hold_uncertainty}]
    set setup_slack [expr {$capture + [get_property [get_clocks clk] period] - $::setup_uncertainty \
      - [dict get $::budgets $port] - [lindex $times 1]}]
    if {$hold eq "" || $hold_slack < $hold} {
      set hold $hold_slack
    }
    if {$setup eq "" || $setup_slack < $setup} {
      set setup $setup_slack
    }
  }
  list $hold $setup
}

# delay stages in front of every output that is short, one stage a round.
# A stage costs up to about 40 ps at the slow corner, so an output is only
# delayed while its setup slack covers that and the margin.
set setup_reserve [expr {$margin + 40.0}]

# stages from an earlier call are freed, so that new ones can go behind them
set buffers [get_cells -quiet neighbour_hold*]
foreach buffer $buffers {
  unset_dont_touch $buffer
}
for {set round 1} {$round <= 8} {incr round} {
  set short {}
  set worst {}
  dict for {port budget} $budgets {
    set slack [port_slack $port]
    if {![llength $slack]} {
      continue
    }
    lassign $slack hold setup
    if {$worst eq "" || $hold < $worst} {
      set worst $hold
    }
    if {$hold < $margin && $setup > $setup_reserve} {
      lappend short $port
    } elseif {$hold < $margin} {
      puts [format "neighbour hold: %s short by %.1f ps but has only %.1f ps of setup" $port \
        [expr {$margin - $hold}] $setup]
    }
  }
  puts [format "neighbour hold round %d: worst hold %.1f ps, %d outputs short" $round $worst [llength $short]]
  if {![llength $short]} {
    break
  }
  foreach port $short {
    set net [[$block findBTerm $port] getNet]
    set location {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    lappend buffers [insert_buffer -net [$net getName] -buffer_cell $delay_cell -location $location \
      -buffer_name neighbour_hold -net_name neighbour_hold_net]
  }
  estimate_unless_routed
}

# the stages are only fixed once the chains are complete, because a buffer
# cannot be inserted behind a cell that is already untouchable
foreach buffer $buffers {
  set_dont_touch $buffer
}
puts "neighbour hold: [llength $buffers] delay cells in all"
