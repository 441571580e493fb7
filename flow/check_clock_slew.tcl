set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

foreach name {LEVEL CORNER_NAME NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures]} {
  exit 1
}
set level $::env(LEVEL)
set corner $::env(CORNER_NAME)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "no libraries for corner $corner"
  exit 1
}
set tag [dict get {slow SS typical TT fast FF} $corner]
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set constraints $root/flow/constraints/$level.sdc
if {[info exists ::env(SDC)]} {
  set constraints $::env(SDC)
}

# layout, parasitics and constraints
set partition_views {}
if {$level eq "rob_top"} {
  if {![info exists ::env(VIEWS)]} {
    fail "VIEWS is not set, so the partitions have no timing views"
    exit 1
  }
  foreach partition {rob_slice rob_release} {
    lappend partition_views $::env(VIEWS)/${partition}_$corner.lib
  }
}
foreach file [concat $netlist $spef $constraints $partition_views] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
if {[llength $failures]} {
  exit 1
}

# libraries of the corner
# the register files have one corner only, so slews at their clock pins are estimates
foreach flavour {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach size {128x64 64x64} {
  read_liberty $platform/lib/NLDM/fakeregfile_$size.lib
}
foreach view $partition_views {
  read_liberty $view
}
read_verilog $netlist

# names in a report, after its line "Found N LABEL."
proc report_names {text label} {
  set names {}
  set found 0
  foreach line [split $text \n] {
    if {[regexp "^Found (\\d+) $label\\.\$" $line -> count]} {
      set found 1
      continue
    }
    if {$found} {
      if {[string match Found* $line] || [string trim $line] eq ""} {
        break
      }
      lappend names [string trim $line]
    }
  }
  if {!$found || [llength $names] != $count} {
    return -code error "cannot parse the $label of the annotation report"
  }
  return $names
}

# clock-path limits as the tool holds them, read from its own write_sdc:
# {clock {rise LIMIT fall LIMIT}}
proc clock_path_limits {mode} {
  close [file tempfile written clock_slew.sdc]
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  file delete $written
  set limits {}
  foreach line [split $text \n] {
    if {![regexp {^set_max_transition\M} $line] || ![regexp -- {-clock_path\M} $line]} {
      continue
    }
    if {![regexp {^set_max_transition -clock_path (?:-(rise|fall) )?([0-9.eE+]+) \[get_clocks \{([^\}]*)\}\]$} \
          $line -> edge value names] || ![string is double -strict $value]} {
      fail "$mode: cannot parse '$line'"
      continue
    }
    set edges [expr {$edge eq "" ? {rise fall} : $edge}]
    foreach name $names {
      foreach edge $edges {
        dict set limits $name $edge $value
      }
    }
  }
  return $limits
}

proc has_clock {object clock} {
  expr {[get_name $clock] in [lmap found [get_property $object clocks] {get_name $found}]}
}

# walk a clock from its sources: every load of a clock net joins the
# network, and a cell whose outputs carry the clock passes it on
proc clock_network {clock} {
  set pins [dict create]
  set cells [dict create]
  set drivers {}
  set sinks 0
  set untimed {}
  set front [get_property $clock sources]
  for {set next 0} {$next < [llength $front]} {incr next} {
    set pin [lindex $front $next]
    set name [get_full_name $pin]
    if {[dict exists $pins $name]} {
      continue
    }
    dict set pins $name $pin
    set direction [get_property $pin direction]
    set is_port [get_property $pin is_port]

    # a driver: the loads of its net, and the output ports on it
    if {($is_port && $direction eq "input") || (!$is_port && $direction eq "output")} {
      lappend drivers $pin
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend front {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        foreach port [get_ports -quiet -of_objects $net] {
          if {[get_property $port direction] eq "output"} {
            dict set pins [get_full_name $port] $port
            incr sinks
          }
        }
      }
      continue
    }

    # a load: its cell passes the clock on or ends the tree
    if {$is_port} {
      incr sinks
      continue
    }
    set cell [$pin instance]
    if {![llength [get_property $cell liberty_cell]]} {
      lappend untimed [get_full_name $cell]
      continue
    }
    set passed 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output] && [has_clock $output $clock]} {
        dict set cells [get_full_name $cell] $cell
        lappend front $output
        set passed 1
      }
    }
    if {!$passed} {
      incr sinks
    }
  }
  return [list $pins $cells $drivers $sinks $untimed]
}

# kinds of the cells that carry a clock
proc cell_kinds {cells} {
  set kinds {buffer 0 inverter 0 gate 0 other 0}
  dict for {name cell} $cells {
    if {[get_property $cell is_buffer]} {
      dict incr kinds buffer
    } elseif {[get_property $cell is_inverter]} {
      dict incr kinds inverter
    } elseif {[get_property $cell is_clock_gate]} {
      dict incr kinds gate
    } else {
      dict incr kinds other
    }
  }
  return $kinds
}

set modes {func mbist shift}
set rows {}
foreach mode $modes {
  puts "\nmode $mode"

  # linked again for each mode, which drops the constraints of the mode
  # before, so the parasitics are read again too
  if {![link_design $level]} {
    fail "$level does not link"
    exit 1
  }
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
    exit 1
  }
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  if {[catch {read_sdc $constraints} message]} {
    fail "$mode: read_sdc $constraints: $message"
    continue
  }
  set_propagated_clock [all_clocks]
  set limits [clock_path_limits $mode]

  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {[catch {
    set unannotated [report_names $text "unannotated drivers"]
    set partial [report_names $text "partially unannotated drivers"]
  } message]} {
    fail "$mode: $message"
    continue
  }

  set clocks {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      lappend clocks [get_name $clock]
    }
  }
  if {![llength $clocks]} {
    fail "$mode: the constraints define no clock with a source"
    continue
  }
  set walked [dict create]
  foreach name $clocks {
    set clock [get_clocks $name]
    lassign [clock_network $clock] pins cells drivers sinks untimed
    set walked [dict merge $walked $pins]
    set kinds [cell_kinds $cells]
    puts [format "%s %s: %d pins, %d sources, %d buffers, %d inverters, %d clock gates, %d other cells, %d sinks" \
      $mode $name [dict size $pins] [llength [get_property $clock sources]] [dict get $kinds buffer] \
      [dict get $kinds inverter] [dict get $kinds gate] [dict get $kinds other] $sinks]

    if {[dict size $pins] <= [llength [get_property $clock sources]]} {
      fail "$mode: clock $name has no network pins"
      lappend rows [format "%-6s %-8s %6d  %8s %-4s  %8s  %5s  %-6s %s" $mode $name [dict size $pins] - - - - FAIL "no network"]
      continue
    }
    foreach cell [lsort -unique $untimed] {
      fail "$mode: $name reaches $cell, which has no timing model"
    }

    # every register that the clock triggers must be on the walk
    set unreached 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {![dict exists $pins [get_full_name $pin]]} {
        if {[incr unreached] <= 5} {
          puts "not reached: [get_full_name $pin]"
        }
      }
    }
    if {$unreached} {
      fail "$mode: $unreached register clock pins of $name are not on its network"
    }

    # every net of the tree must carry its parasitics
    set bare 0
    foreach driver $drivers {
      set driver_name [get_full_name $driver]
      if {$driver_name in $unannotated || $driver_name in $partial} {
        if {[incr bare] <= 5} {
          puts "no parasitics: the net of $driver_name"
        }
      }
    }
    if {$bare} {
      fail "$mode: $bare of the [llength $drivers] nets of $name have no parasitics or only some"
    }

    # slew at every pin, rising and falling, against the clock's limit
    set limit_text none
    if {![dict exists $limits $name rise] || ![dict exists $limits $name fall]} {
      fail "$mode: the constraints set no clock-path slew limit on both edges of $name"
    } else {
      set limit_text [format %.1f [tcl::mathfunc::min [dict get $limits $name rise] [dict get $limits $name fall]]]
    }
    set worst -1.0
    set worst_pin ""
    set worst_edge ""
    set over 0
    dict for {pin_name pin} $pins {
      set pin_over 0
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew]} {
          fail "$mode: cannot read the $edge slew at $pin_name: '$slew'"
          continue
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $pin_name
          set worst_edge $edge
        }
        if {[dict exists $limits $name $edge] && $slew > [dict get $limits $name $edge]} {
          set pin_over 1
          if {$over < 20} {
            puts [format "over: %s %s slew %.1f ps, limit %.1f ps" $pin_name $edge $slew [dict get $limits $name $edge]]
          }
        }
      }
      incr over $pin_over
    }
    if {$over} {
      fail [format "%s: %d pins of %s over the clock-path slew limit, worst %.1f ps at %s" $mode $over $name $worst $worst_pin]
    }
    set result [expr {$over || $limit_text eq "none" || $unreached || $bare || [llength $untimed] ? "FAIL" : "PASS"}]
    lappend rows [format "%-6s %-8s %6d  %8.1f %-4s  %8s  %5d  %-6s %s" \
      $mode $name [dict size $pins] $worst $worst_edge $limit_text $over $result $worst_pin]
  }

  # the walks must cover every pin that the timer puts on a clock network
  set unwalked 0
  set clocked {}
  foreach port [get_ports *] {
    if {[llength [get_property $port clocks]]} {
      lappend clocked $port
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      lappend clocked $pin
    }
  }
  foreach object $clocked {
    if {![dict exists $walked [get_full_name $object]]} {
      if {[incr unwalked] <= 5} {
        puts "not walked: [get_full_name $object]"
      }
    }
  }
  if {$unwalked} {
    fail "$mode: $unwalked pins of the clock networks are on no walk from a clock source"
  }
}

# summary
puts "\nclock-path slew of $level at the $corner corner, in ps"
puts [format "%-6s %-8s %6s  %8s %-4s  %8s  %5s  %-6s %s" mode clock pins worst edge limit over result "worst pin"]
puts [join $rows \n]
if {[llength $failures]} {
  puts "FAIL: clock-path slew of $level at the $corner corner, [llength $failures] failures"
  exit 1
}
puts "PASS: clock-path slew of $level at the $corner corner"
