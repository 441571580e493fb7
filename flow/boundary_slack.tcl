set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set tag [dict get {slow SS fast FF} $corner]
set modes {func mbist shift}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}
set failures {}

proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

# routed netlists and parasitics of every level
set partitions {u_slice0 rob_slice u_slice1 rob_slice u_slice2 rob_slice u_slice3 rob_slice u_release rob_release}
set results [dict create rob_top $::env(TOP_RESULTS) rob_slice $::env(SLICE_RESULTS) rob_release $::env(RELEASE_RESULTS)]
set netlists {}
set spefs {}
dict for {level folder} $results {
  dict set netlists $level $folder/6_final.v
  dict set spefs $level $folder/6_final_$corner.spef
}
foreach file [concat [dict values $netlists] [dict values $spefs]] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
if {[llength $failures]} {
  exit 1
}
set dates {}
foreach file [concat [dict values $netlists] [dict values $spefs]] {
  dict set dates $file [file mtime $file]
}

# libraries of the corner
# the register files have one corner only, so paths through them are estimates
foreach flavour {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach size {128x64 64x64} {
  read_liberty $platform/lib/NLDM/fakeregfile_$size.lib
}

foreach level {rob_top rob_slice rob_release} {
  read_verilog [dict get $netlists $level]
}

proc link_flat {} {
  if {![link_design -no_black_boxes rob_top]} {
    fail "rob_top does not link: a cell is in no library"
    exit 1
  }
  foreach {instance module} $::partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
      fail "$instance is not a linked $module"
      exit 1
    }
  }
  if {[catch {read_spef [dict get $::spefs rob_top]} message]} {
    fail "read_spef [dict get $::spefs rob_top]: $message"
    exit 1
  }
  foreach {instance module} $::partitions {
    if {[catch {read_spef -path $instance [dict get $::spefs $module]} message]} {
      fail "read_spef -path $instance [dict get $::spefs $module]: $message"
      exit 1
    }
  }
}

# port group of a partition pin: its prefix and direction, so that
# evt_loss_ready (in) and the event outputs fall apart
proc group_of {name direction} {
  set port [lindex [split $name /] end]
  regsub {\[\d+\]$} $port {} port
  if {$port in {clk rst_n scan_en}} {
    set group $port
  } elseif {[regexp {^bist_fail} $port]} {
    set group bist_fail
  } else {
    set group [lindex [split $port _] 0]_*
  }
  return [list $group $direction]
}

# worst path of one side through a group of partition pins: {slack
# startpoint endpoint}, or empty where no constrained path passes them
proc worst_through {pins side} {
  foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return {}
}

# the die budgets take the register nearest the mean clock arrival as their
# reference (at_mean_arrival, which the SDC sources). Thousands of registers
# lie within a femtosecond of the mean, so any change of a clock net's load
# picks another one, whose shared clock path moves the pessimism removed on
# die-port paths by tens of ps. PIN_REFERENCE_RECORD writes the reference
# pins of this session to a file; PIN_REFERENCE_PINNED takes them from one,
# so that a metal change is judged against the reference of the layout whose
# budgets were published. A clock, corner or mode that the file lacks fails.
set ::reference_file ""
set ::reference_pinned {}
if {[info exists ::env(PIN_REFERENCE_PINNED)]} {
  if {[catch {open $::env(PIN_REFERENCE_PINNED)} handle]} {
    fail "cannot read $::env(PIN_REFERENCE_PINNED)"
    exit 1
  }
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 4} {
      fail "unparsed reference line: $line"
      exit 1
    }
    lassign $line ref_corner ref_mode ref_clock ref_pin
    dict set ::reference_pinned "$ref_corner $ref_mode $ref_clock" $ref_pin
  }
  close $handle
}
if {[info exists ::env(PIN_REFERENCE_RECORD)]} {
  set ::reference_file $::env(PIN_REFERENCE_RECORD)
}
if {$::reference_file ne "" || [dict size $::reference_pinned]} {
  rename source ::boundary_source
  proc source {args} {
    set code [catch {uplevel 1 [list ::boundary_source {*}$args]} result]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info procs ::at_mean_arrival] ne ""
        && [string first boundary_at_mean_arrival [info body ::at_mean_arrival]] < 0} {
      # each mode's SDC sources the helper again, which defines it anew
      catch {rename ::boundary_at_mean_arrival {}}
      rename ::at_mean_arrival ::boundary_at_mean_arrival
      proc ::at_mean_arrival {clock} {
        set key "$::corner $::SIGNOFF_MODE $clock"
        if {[dict size $::reference_pinned]} {
          if {![dict exists $::reference_pinned $key]} {
            fail "no pinned reference for $key"
            return [::boundary_at_mean_arrival $clock]
          }
          set pin [get_pins -quiet [dict get $::reference_pinned $key]]
          if {![llength $pin]} {
            fail "pinned reference [dict get $::reference_pinned $key] is no pin"
            return [::boundary_at_mean_arrival $clock]
          }
          return [list -clock $clock -reference_pin $pin]
        }
        set result [::boundary_at_mean_arrival $clock]
        set index [lsearch -exact $result -reference_pin]
        if {$index >= 0} {
          set handle [open $::reference_file a]
          puts $handle [list $::corner $::SIGNOFF_MODE $clock [get_full_name [lindex $result [expr {$index + 1}]]]]
          close $handle
        }
        return $result
      }
    }
    return -code $code $result
  }
}

# PATH_NET_PINS lists partition pins (instance/port, one a line); the run
# then writes to PATH_NETS the nets of the worst setup and hold path through
# each in every mode, by level, so that a metal ECO can keep its new wires
# clear of them (flow/metal_eco.tcl). A pin that no timed path passes fails.
set ::path_net_pins {}
set ::path_nets {}
if {[info exists ::env(PATH_NET_PINS)]} {
  if {![info exists ::env(PATH_NETS)]} {
    fail "PATH_NET_PINS is set without PATH_NETS"
    exit 1
  }
  if {[catch {open $::env(PATH_NET_PINS)} handle]} {
    fail "cannot read $::env(PATH_NET_PINS)"
    exit 1
  }
  while {[gets $handle line] >= 0} {
    if {![regexp {^(u_[a-z0-9]+)/(\S+)$} [string trim $line] -> instance port] || ![dict exists $partitions $instance]} {
      fail "unparsed pin line: $line"
      exit 1
    }
    dict lappend ::path_net_pins $instance $port
  }
  close $handle
  if {![dict size $::path_net_pins]} {
    fail "$::env(PATH_NET_PINS) lists no pin"
    exit 1
  }
}

# a net's level and its name there: inside a partition instance, or the top's
proc net_of_level {name} {
  foreach {instance module} $::partitions {
    if {[string first $instance/ $name] == 0} {
      return [list $module [string range $name [string length $instance/] end]]
    }
  }
  return [list rob_top $name]
}

set constraints $root/flow/constraints/rob_top.sdc
if {[info exists ::env(SDC)]} {
  set constraints $::env(SDC)
}
set rows {}
set clock_rows {}
set pin_rows {}
foreach mode $modes {
  puts "\nmode $mode"
  link_flat
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  if {[catch {read_sdc $constraints} message]} {
    fail "$mode: read_sdc: $message"
    continue
  }
  set_propagated_clock [all_clocks]

  # the partitions' constraints give the register files twice the derate
  set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
  set_timing_derate -cell_delay -early 0.90 $register_files
  set_timing_derate -cell_delay -late 1.10 $register_files

  foreach {instance module} $partitions {
    set groups {}
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[lindex [split $name /] end] eq "clk"} {
        continue
      }
      dict lappend groups [group_of $name $direction] $pin
    }
    if {![dict size $groups]} {
      fail "$mode: $instance has no pins"
      continue
    }

    dict for {key pins} $groups {
      lassign $key group direction
      set shown {}
      set ends {}
      foreach side {max min} {
        set worst [worst_through $pins $side]
        if {![llength $worst]} {
          lappend shown untimed
          continue
        }
        lassign $worst slack from to
        lappend shown [format %.1f $slack]
        lappend ends "$from -> $to"
        if {$slack < 0} {
          fail [format "%s: %s %s %s misses %s by %.1f ps from %s to %s" $mode $instance $group $direction \
            [dict get {max setup min hold} $side] [expr {-$slack}] $from $to]
        }
      }
      lappend rows [format "boundary %-5s %-6s %-9s %-10s %-6s %4d %9s %9s  %s" $corner $mode $instance \
        $group $direction [llength $pins] {*}$shown [join $ends {, }]]
    }

    # the nets of the worst paths through the listed pins (PATH_NET_PINS)
    if {[dict exists $::path_net_pins $instance]} {
      foreach port [dict get $::path_net_pins $instance] {
        set pin [get_pins -quiet $instance/$port]
        if {![llength $pin]} {
          fail "$mode: $instance/$port is no pin"
          continue
        }
        set direction [get_property $pin direction]
        set leaves [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] \
          -filter "direction == [expr {$direction eq {input} ? {input} : {output}}]"]
        foreach side {max min} {
          # read from the report: in this timer a path point's pin property
          # fails once the pin table below has timed a partition's pins
          set text ""
          if {[llength $leaves]} {
            with_output_to_variable text [list report_checks -through $leaves -path_delay $side \
              -group_path_count 1 -fields {nets input_pins} -digits 1]
          }
          # each stage's net as the report names it, and the nets of every
          # pin of each cell on the path inside its own instance: a net that
          # crosses a partition pin counts on both sides, and a side input
          # sets the slew of the cell's output too
          set names {}
          foreach {-> name} [regexp -all -inline -line {^\s+(\S+) \(net\)$} $text] {
            lappend names $name
          }
          foreach {-> name} [regexp -all -inline -line {^[-0-9. ]+ [\^v] (\S+) \(\S+\)$} $text] {
            set object [get_pins -quiet $name]
            if {[llength $object]} {
              set object [get_pins -quiet -of_objects [get_cells -quiet -of_objects $object]]
            } else {
              set object [get_ports -quiet $name]
            }
            set nets [get_nets -quiet -of_objects $object]
            if {![llength $nets]} {
              fail "$mode: the path through $instance/$port passes $name, which has no net"
              continue
            }
            foreach net $nets {
              lappend names [get_full_name $net]
            }
          }
          if {![llength $names] || ![regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)$} $text]} {
            fail "$mode: no timed $side path through $instance/$port"
            continue
          }
          foreach name $names {
            dict set ::path_nets [net_of_level $name] 1
          }
        }
      }
    }

    # per pin, for deriving and checking the partition budgets: the latest
    # and earliest arrival at the cells behind an input or at the driver of
    # an output, with the worst setup and hold slack of the paths through
    # them, against the mean clock arrival at the partition's registers
    if {[info exists ::env(PIN_TABLE)]} {
      set middles {}
      foreach pin [all_registers -clock_pins -rise_clock clk] {
        if {[string match $instance/* [get_full_name $pin]]} {
          with_output_to_variable text [list report_arrival -digits 3 $pin]
          if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend middles [expr {($early + $late) / 2.0}]
          }
        }
      }
      if {![llength $middles]} {
        fail "$mode: no register clock arrivals in $instance"
        continue
      }
      set register_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      foreach pin [get_pins $instance/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port in {clk scan_en}} {
          continue
        }
        set direction [get_property $pin direction]
        set leaves [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] \
          -filter "direction == [expr {$direction eq {input} ? {input} : {output}}]"]
        set late {}
        set early {}
        foreach leaf $leaves {
          with_output_to_variable text [list report_arrival -digits 3 $leaf]
          foreach {-> low high} [regexp -all -inline {\(clk [\^v]\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
            lappend early $low
            lappend late $high
          }
        }
        set setup {}
        set hold {}
        if {[llength $late]} {
          set setup [worst_through $leaves max]
          set hold [worst_through $leaves min]
        }
        if {![llength $setup] || ![llength $hold]} {
          lappend pin_rows [format "pin %s %s %s %s %.1f untimed" $corner $mode $instance $port $register_mean]
          continue
        }
        lappend pin_rows [format "pin %s %s %s %s %.1f %s %.1f %.1f %.1f %.1f" $corner $mode $instance $port \
          $register_mean $direction [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] \
          [lindex $setup 0] [lindex $hold 0]]
      }
    }

    # arrival at the clock pin, taken at the cells on its net inside the
    # partition, whose netlist is flat
    set leaves [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
    set arrivals {}
    foreach leaf $leaves {
      with_output_to_variable text [list report_arrival -digits 3 $leaf]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
    }
    if {![llength $arrivals]} {
      fail "$mode: no clk arrival behind $instance/clk"
      continue
    }
    lappend clock_rows [format "clockpin %-5s %-6s %-9s %7.1f %7.1f" $corner $mode $instance \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

dict for {file date} $dates {
  if {![file exists $file] || [file mtime $file] != $date} {
    fail "$file changed during the run"
  }
}

# summary
puts "\nboundary slack at the $corner corner, in ps: worst setup and hold over the pins of each group"
puts [format "%-8s %-5s %-6s %-9s %-10s %-6s %4s %9s %9s  %s" "" corner mode instance group dir pins setup hold "worst paths"]
puts [join $rows \n]
puts "\nclock pin arrival, mid-point of early and late, in ps"
puts [join $clock_rows \n]
if {[info exists ::env(PIN_TABLE)]} {
  set out [open $::env(PIN_TABLE) w]
  puts $out [join $pin_rows \n]
  close $out
}
if {[dict size $::path_net_pins]} {
  set out [open $::env(PATH_NETS) w]
  foreach key [lsort [dict keys $::path_nets]] {
    puts $out $key
  }
  close $out
  puts "path nets: [dict size $::path_nets] nets on the worst paths through [llength [concat {*}[dict values $::path_net_pins]]] pins"
}
if {[llength $failures]} {
  puts "FAIL: boundary slack at the $corner corner, [llength $failures] failures"
  exit 1
}
puts "PASS: boundary slack at the $corner corner"
