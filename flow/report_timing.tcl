# timing of one stage at one corner: worst and total slack, the worst
# endpoints and paths, and the clock arrivals once the tree is built
set level $::env(LEVEL)
set corner $::env(CORNER_NAME)
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
set clocked [expr {[info exists ::env(CLOCKED)] && $::env(CLOCKED)}]
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

foreach flavour {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $libdir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach lib [glob $libdir/fakeregfile_*.lib] {
  read_liberty $lib
}
if {$level eq "rob_top"} {
  foreach partition {rob_slice rob_release} {
    read_liberty $::env(VIEWS)/${partition}_$corner.lib
  }
}
read_db $::env(ODB)

set ::clock_tree_built $clocked
set ::env(PLATFORM_DIR) $platform
source $root/flow/set_rc.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(ODB)]_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
read_sdc $root/flow/constraints/$level.sdc
if {$clocked} {
  set_propagated_clock [all_clocks]
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations: [sta::endpoint_violation_count min]"

# insertion from the clock pin, flops and register file clock pins apart
if {$clocked} {
  set flops {}
  set macros {}
  set partitions {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set master [get_property [$pin instance] ref_name]
    if {[string match rob_* $master]} {
      lappend partitions $pin
    } elseif {![string match fakeregfile* $master]} {
      lappend flops $pin
    }
  }
  foreach inst [get_cells -hierarchical *] {
    if {[string match fakeregfile* [get_property $inst ref_name]]} {
      foreach pin [get_pins -of_objects $inst] {
        if {[string match *clk [get_full_name $pin]]} {
          lappend macros $pin
        }
      }
    }
  }
  foreach kind {flops macros partitions} {
    set middles {}
    set early_times {}
    set late_times {}
    foreach pin [set $kind] {
      with_output_to_variable text {report_arrival -digits 3 $pin}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend middles [expr {($early + $late) / 2.0}]
        lappend early_times $early
        lappend late_times $late
      }
    }
    if {[llength $middles]} {
      set sorted [lsort -real $middles]
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      puts [format "insertion %s: %d pins, mid-point min %.1f mean %.1f max %.1f, early min %.1f, late max %.1f" \
        $kind [llength $middles] [lindex $sorted 0] $mean [lindex $sorted end] \
        [tcl::mathfunc::min {*}$early_times] [tcl::mathfunc::max {*}$late_times]]
    }
  }
  report_clock_skew -digits 1
}

report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay min -group_path_count 6 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1
