set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set tag [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS)
set arrivals $::env(ARRIVALS)

# a DEF with the partitions' abstracts, or a database where the tool reads it
if {[info exists ::env(ODB)]} {
  set layout $::env(ODB)
} else {
  set layout $::env(DEF)
}
set inputs [list $layout $views/rob_slice.lef $views/rob_release.lef \
  $views/rob_slice_$corner.lib $views/rob_release_$corner.lib]
if {$corner eq "fast"} {
  lappend inputs $arrivals
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

# libraries of the corner
foreach flavour {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $views/rob_slice_$corner.lib
read_liberty $views/rob_release_$corner.lib

# layout
if {[info exists ::env(ODB)]} {
  read_db $layout
} else {
  read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
  foreach flavour {R L SL} {
    read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${flavour}_*.lef] 0]
  }
  read_lef $views/rob_slice.lef
  read_lef $views/rob_release.lef
  read_def $layout
}

# the neighbours' hold delay can be taken out, to see what it covers
if {[info exists ::env(REMOVE_HOLD_DELAY)]} {
  set delays [get_cells -quiet neighbour_hold*]
  if {[llength $delays]} {
    unset_dont_touch $delays
  }
  set block [ord::get_db_block]
  foreach cell $delays {
    set inst [$block findInst [get_full_name $cell]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "removed [llength $delays] hold delay cells"
}

# parasitics
set ::env(PLATFORM_DIR) $platform
source $root/flow/set_rc.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# neighbours' clock
# it is made before the constraints are read, so that their uncertainty
# covers it too
# (flow/settings.mk gives its period and the ports' budgets)
create_clock -name neighbour -period $::env(NEIGHBOUR_PERIOD)

# the level's constraints in functional mode, read with the tree not yet
# marked as built so that their port delays carry no reference pin and can be
# replaced below
set ::SIGNOFF_MODE func
read_sdc $root/flow/constraints/rob_top.sdc
set_propagated_clock [get_clocks {clk reg_clk}]
if {[get_property [get_clocks clk] period] != [get_property [get_clocks neighbour] period]} {
  puts "FAIL: clk period [get_property [get_clocks clk] period] differs from the neighbours' clock"
  exit 1
}

# own insertion at the top's flops
set pins {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if {![string match rob_* [get_property [$pin instance] ref_name]]} {
    lappend pins $pin
  }
}
set insertion {}
foreach pin $pins {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  dict set insertion [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
if {![dict size $insertion]} {
  puts "FAIL: no flops on clk"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}[dict values $insertion]] / [dict size $insertion]}]
puts [format "own insertion %s: %d flops, mean %.1f ps" $corner [dict size $insertion] $mean]

# to see another tree, the whole core clock can be shifted so that the top's
# flops have a given mean insertion
if {[info exists ::env(OWN_INSERTION)]} {
  set shift [expr {$::env(OWN_INSERTION) - $mean}]
  set_clock_latency -source $shift [get_clocks clk]
  dict for {name time} $insertion {
    dict set insertion $name [expr {$time + $shift}]
  }
  puts [format "own insertion shifted by %.1f ps to a mean of %.1f ps" $shift $::env(OWN_INSERTION)]
}

# the neighbours are balanced to the specification's limit of 595 ps at the
# slow corner. At the fast corner their trees are taken to shrink as the
# top's own tree does, so the latency spans 595 ps times the smallest and the
# largest fast-to-slow ratio seen at any of the top's flops, and each check
# takes the worse end.
set neighbour_latency 595.0
if {$corner eq "slow"} {
  set file [open $arrivals w]
  puts $file [list layout [file normalize $layout] [file mtime $layout]]
  dict for {name time} $insertion {
    puts $file "$name $time"
  }
  close $file
  set_clock_latency -source $neighbour_latency [get_clocks neighbour]
} else {
  set file [open $arrivals r]
  set lines [split [read $file] \n]
  close $file

  # the slow figures must come from this very layout
  if {[lindex $lines 0] ne [list layout [file normalize $layout] [file mtime $layout]]} {
    puts "FAIL: $arrivals was written for another layout: [lindex $lines 0]"
    exit 1
  }
  set ratios {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] == 2 && [dict exists $insertion [lindex $line 0]]} {
      lappend ratios [expr {[dict get $insertion [lindex $line 0]] / [lindex $line 1]}]
    }
  }
  if {[llength $ratios] < [dict size $insertion] / 2} {
    puts "FAIL: slow-corner arrivals in $arrivals match [llength $ratios] of [dict size $insertion] flops"
    exit 1
  }
  set low [tcl::mathfunc::min {*}$ratios]
  set high [tcl::mathfunc::max {*}$ratios]
  puts [format "fast-to-slow ratio: %d flops, min %.3f mean %.3f max %.3f" [llength $ratios] \
    $low [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}] $high]
  set_clock_latency -source -early [expr {$neighbour_latency * $low}] [get_clocks neighbour]
  set_clock_latency -source -late [expr {$neighbour_latency * $high}] [get_clocks neighbour]
}

# port delays against the neighbours' clock
set completion [get_ports {cmp_valid cmp_data[*]}]
set credit [get_ports egr_credit]
set ready [get_ports cmp_ready]
set egress [get_ports {egr_valid egr_data[*]}]
set_input_delay -clock neighbour -max $::env(NEIGHBOUR_COMPLETION_BUDGET) $completion
set_input_delay -clock neighbour -min 0 $completion
set_output_delay -clock neighbour -max $::env(NEIGHBOUR_COMPLETION_BUDGET) $ready
set_output_delay -clock neighbour -min 0 $ready
set_output_delay -clock neighbour -max $::env(NEIGHBOUR_EGRESS_BUDGET) $egress
set_output_delay -clock neighbour -min 0 $egress
set_input_delay -clock neighbour -max $::env(NEIGHBOUR_EGRESS_BUDGET) $credit
set_input_delay -clock neighbour -min 0 $credit
report_clock_latency -digits 1

# worst slack of one port: {slack other-end clock}, or empty without a path
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
    set own startpoint_clock
    set other endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
    set own endpoint_clock
    set other startpoint
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path $other]] [get_name [get_property $path $own]]]
    }
  }
  return $worst
}

# every port at this corner
set failures 0
set summary {}
set negative {}
foreach {group ports} [list completion $completion credit $credit cmp_ready $ready egress $egress] {
  foreach port $ports {
    set name [get_full_name $port]
    set setup [port_slack $port max]
    set hold [port_slack $port min]
    if {$setup eq "" && $hold eq ""} {
      if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -flat]
      } else {
        set reached [get_fanin -to $port -startpoints_only -flat]
      }
      set reached [lsearch -all -inline -not -exact [lmap pin $reached {get_full_name $pin}] $name]
      if {[llength $reached] == 0} {
        puts [format "%-16s not timed, no register behind the port" $name]
        continue
      }
      puts "FAIL: $name has no path to or from its registers"
      incr failures
      continue
    }
    if {$setup eq "" || $hold eq ""} {
      puts "FAIL: $name lacks a setup or hold path"
      incr failures
      continue
    }
    foreach check [list $setup $hold] {
      if {[lindex $check 2] ne "neighbour"} {
        puts "FAIL: $name is timed against [lindex $check 2], not the neighbours' clock"
        incr failures
      }
    }
    puts [format "%-16s setup %7.1f  hold %7.1f  %s" $name [lindex $setup 0] [lindex $hold 0] [lindex $hold 1]]
    foreach side {setup hold} {
      set slack [lindex [set $side] 0]
      if {![dict exists $summary $group $side] || $slack < [dict get $summary $group $side]} {
        dict set summary $group $side $slack
      }
      if {$slack < 0} {
        dict incr negative $group,$side
      }
    }
  }
}

# worst path of each group
report_checks -from $completion -path_delay min_max -format full_clock_expanded -digits 1
report_checks -from $credit -path_delay min_max -format full_clock_expanded -digits 1
report_checks -to $ready -path_delay min_max -format full_clock_expanded -digits 1
report_checks -to $egress -path_delay min_max -format full_clock_expanded -digits 1

# summary
dict for {group figures} $summary {
  set line [format "neighbour %s %-10s setup %7.1f  hold %7.1f" $corner $group \
    [dict get $figures setup] [dict get $figures hold]]
  foreach side {setup hold} {
    if {[dict exists $negative $group,$side]} {
      append line "  $side violations [dict get $negative $group,$side]"
      incr failures
    }
  }
  puts $line
}
foreach group {completion credit cmp_ready egress} {
  if {![dict exists $summary $group]} {
    puts "FAIL: no timed port in $group"
    incr failures
  }
}
if {$failures} {
  puts "FAIL: neighbour timing at the $corner corner"
  exit 1
}
puts "PASS: neighbour timing at the $corner corner"
