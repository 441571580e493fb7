set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set tag [dict get {slow SS fast FF} $corner]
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
foreach level [dict keys $results] {
  puts [format "layout %-12s %s  %s" $level \
    [clock format [file mtime [dict get $netlists $level]] -format {%Y-%m-%d %H:%M:%S} -gmt 1] \
    [file dirname [dict get $netlists $level]]]
}

# libraries of the corner
# the register files have one corner only, so their figures are estimates
foreach flavour {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach size {128x64 64x64} {
  read_liberty $platform/lib/NLDM/fakeregfile_$size.lib
}

# the whole hierarchy from the routed netlists
foreach level {rob_top rob_slice rob_release} {
  read_verilog [dict get $netlists $level]
}

# linked again for each mode, which drops the constraints of the mode
# before, so the parasitics are read again too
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

# drivers without wires are allowed only where the net has no load, as on
# the spare outputs of adder cells
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "cannot parse the parasitic annotation report"
    return
  }
  set loaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      fail "cannot find unannotated driver $name"
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
      puts "unannotated driver with load: $name"
      incr loaded
    }
  }
  puts "parasitics: $unannotated drivers without wires, $loaded of them with a load, $partial in part"
  if {$loaded || $partial} {
    fail "$loaded loaded drivers without parasitics and $partial in part"
  }
}

# number from a one-line report
proc report_value {command label} {
  with_output_to_variable text $command
  if {![regexp "$label (\[-0-9.eE+\]+)" $text -> value] || ![string is double -strict $value]} {
    fail "cannot parse '$text' from $command"
    return ""
  }
  return $value
}

# worst path of one side: its endpoint and the masters at both ends
proc worst_path {side} {
  set masters {}
  set endpoint ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    foreach end {startpoint endpoint} {
      set pin [get_property $path $end]
      if {![get_property $pin is_port]} {
        lappend masters [get_property [$pin instance] ref_name]
      }
      set endpoint [get_full_name $pin]
    }
    break
  }
  return [list $endpoint $masters]
}

# clock sinks: every flop clock pin, and both clock pins of every register file.
# Spare flops have their clock tied low, so they are left out by instance name.
proc clock_sinks {} {
  set flops {}
  set spares 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[string match fakeregfile_* [get_property $cell ref_name]]} {
      continue
    }
    if {[string match spare_* [get_property $cell name]]} {
      incr spares
      continue
    }
    lappend flops $pin
  }
  set macros {}
  set pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match fakeregfile_* [get_property $cell ref_name]]} {
      lappend macros $cell
      set found {}
      foreach pin [get_pins -of_objects $cell] {
        if {[lindex [split [get_full_name $pin] /] end] in {rclk wclk}} {
          lappend found $pin
        }
      }
      if {[llength $found] != 2} {
        fail "[get_full_name $cell] has [llength $found] of its clock pins rclk and wclk"
      }
      lappend pins {*}$found
    }
  }
  return [list $flops $macros $pins $spares]
}

proc level_of {pin is_macro} {
  if {$is_macro} {
    return sram
  }
  set name [get_full_name $pin]
  foreach {instance module} $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# early, late and mid-point arrival of each sink, by clock and level.
# Insertion is judged on the late arrival and skew on the mid-points, so
# that the derate spread counts once, against the limit it belongs to.
proc measure_insertion {flops macro_pins} {
  set arrivals {}
  foreach {pins is_macro} [list $flops 0 $macro_pins 1] {
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {![regexp {\((clk|reg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        fail "no clock arrival at [get_full_name $pin]"
        continue
      }
      dict lappend arrivals $clock [list [level_of $pin $is_macro] $early $late [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
  }
  return $arrivals
}

set insertion_limit 595.0
if {[info exists ::env(INSERTION_LIMIT)]} {
  set insertion_limit $::env(INSERTION_LIMIT)
}
set skew_limit 100.0
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit $::env(SKEW_LIMIT)
}
set levels {top u_slice0 u_slice1 u_slice2 u_slice3 u_release sram}
set expected {clk {top u_slice0 u_slice1 u_slice2 u_slice3 u_release sram} reg_clk {top}}

# a clock-path slew limit in the constraints is recorded as it is set
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set constraints $root/flow/constraints/rob_top.sdc
if {[info exists ::env(SDC)]} {
  set constraints $::env(SDC)
}
set timing_rows {}
set clock_rows {}
set skew_rows {}
set slew_rows {}
foreach mode {func mbist shift} {
  puts "\nmode $mode"
  link_flat
  check_annotation

  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  set clock_slew_limits {}
  if {[catch {read_sdc $constraints} message]} {
    fail "$mode: read_sdc: $message"
    continue
  }
  set_propagated_clock [all_clocks]

  # the partitions' constraints give the register files twice the derate,
  # because they have a typical view only. The top's own constraints have no
  # register file and leave it out, so it is set here.
  set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
  set_timing_derate -cell_delay -early 0.90 $register_files
  set_timing_derate -cell_delay -late 1.10 $register_files

  # setup and hold
  foreach side {max min} check {setup hold} {
    set worst [report_value [list report_worst_slack -$side -digits 1] "worst slack $side"]
    set total [report_value [list report_tns -$side -digits 1] "tns $side"]
    set count [sta::endpoint_violation_count $side]
    lassign [worst_path $side] endpoint masters
    set estimate [expr {[llength [lsearch -all -glob $masters fakeregfile_*]] ? "estimate" : "-"}]
    set result PASS
    if {$worst eq "" || $total eq "" || $worst < 0 || $count > 0} {
      set result FAIL
      fail "$mode $check: worst slack $worst ps, tns $total ps, $count endpoints"
    }
    lappend timing_rows [format "%-6s %-6s %8s %8s %9d  %-6s %-8s  %s" $mode $check $worst $total $count $result $estimate $endpoint]
  }
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -group_path_count 3 -format end -digits 1
  report_checks -path_delay min_max -fields {slew cap fanout} -digits 1

  # clock insertion and skew
  lassign [clock_sinks] flops macros macro_pins spare_flops
  puts "sinks: [llength $flops] flop clock pins, [llength $macros] register files with [llength $macro_pins] clock pins"
  puts "left out $spare_flops spare flops by name (spare_*)"
  if {![llength $macros]} {
    fail "$mode: no register file found"
  }
  set arrivals [measure_insertion $flops $macro_pins]
  foreach clock {clk reg_clk} {
    set sinks {}
    if {[dict exists $arrivals $clock]} {
      set sinks [dict get $arrivals $clock]
    }
    foreach level $levels {
      set group [lsearch -all -inline -index 0 -exact $sinks $level]
      if {![llength $group]} {
        if {$level in [dict get $expected $clock]} {
          fail "$mode: no $clock sinks in $level"
          lappend clock_rows [format "%-6s %-7s %-9s %5d  %s" $mode $clock $level 0 "no sinks, FAIL"]
        }
        continue
      }
      set early [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 1}]]
      set late [tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 2}]]
      set middles [lmap sink $group {lindex $sink 3}]
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      set result PASS
      if {$late > $insertion_limit} {
        set result FAIL
        set latest [lindex [lsort -real -decreasing -index 2 $group] 0]
        fail [format "%s: %s insertion %.1f ps at %s, over %.1f ps" $mode $clock $late [lindex $latest 4] $insertion_limit]
      }
      set estimate [expr {$level eq "sram" ? "estimate" : "-"}]
      lappend clock_rows [format "%-6s %-7s %-9s %5d  %6.1f %6.1f %6.1f %6.1f %6.1f  %6.1f  %-6s %s" \
        $mode $clock $level [llength $group] $early \
        [tcl::mathfunc::min {*}$middles] $mean [tcl::mathfunc::max {*}$middles] $late $insertion_limit $result $estimate]
    }
    if {[llength $sinks]} {
      set sorted [lsort -real -index 3 $sinks]
      set first [lindex $sorted 0]
      set last [lindex $sorted end]
      set skew [expr {[lindex $last 3] - [lindex $first 3]}]
      set result PASS
      if {$skew > $skew_limit} {
        set result FAIL
        fail [format "%s: %s skew %.1f ps, over %.1f ps" $mode $clock $skew $skew_limit]
      }
      set estimate [expr {[lindex $first 0] eq "sram" || [lindex $last 0] eq "sram" ? "estimate" : "-"}]
      lappend skew_rows [format "%-6s %-7s %5d  %6.1f  %6.1f  %-6s %-8s  %s %.1f, %s %.1f" $mode $clock [llength $sinks] \
        $skew $skew_limit $result $estimate [lindex $first 4] [lindex $first 3] [lindex $last 4] [lindex $last 3]]
    }
  }

  # clock-path slew
  if {![llength $clock_slew_limits]} {
    lappend slew_rows "$mode: the constraints set no clock-path slew limit, so clock slew is not checked"
  } else {
    with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
    set over 0
    foreach line [split $text \n] {
      set name [lindex $line 0]
      if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] && [sta::is_clock $pin]} {
          if {[incr over] <= 20} {
            puts "clock-path slew over its limit: $line"
          }
        }
      }
    }
    set result [expr {$over ? "FAIL" : "PASS"}]
    if {$over} {
      fail "$mode: $over clock pins over their slew limit"
    }
    lappend slew_rows "$mode: $over clock pins over the clock-path slew limit ([join $clock_slew_limits {; }]), $result"
  }
}

# a level rewritten while this ran gives figures of no single layout
dict for {file date} $dates {
  if {![file exists $file] || [file mtime $file] != $date} {
    fail "$file changed during the run"
  }
}

# summary
puts "\nflat timing at the $corner corner, in ps"
puts [format "%-6s %-6s %8s %8s %9s  %-6s %-8s  %s" mode check slack tns endpoints result note "worst endpoint"]
puts [join $timing_rows \n]
puts "\nclock insertion: early minimum, mid-point minimum, mean and maximum, late maximum"
puts [format "%-6s %-7s %-9s %5s  %6s %6s %6s %6s %6s  %6s  %-6s %s" mode clock level pins early min mean max late limit result note]
puts [join $clock_rows \n]
if {[info exists spare_flops]} {
  puts "left out $spare_flops spare flops by name (spare_*)"
}
puts "\nclock skew: largest difference of mid-point arrivals"
puts [format "%-6s %-7s %5s  %6s  %6s  %-6s %-8s  %s" mode clock pins skew limit result note "earliest and latest sink"]
puts [join $skew_rows \n]
puts ""
puts [join $slew_rows \n]
if {[llength $failures]} {
  puts "FAIL: flat timing at the $corner corner, [llength $failures] failures"
  exit 1
}
puts "PASS: flat timing at the $corner corner"
