set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
foreach flavour {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $libdir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]] 0]
  }
}
foreach lib [glob $libdir/fakeregfile_*.lib] {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
  foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
}
read_def $::env(DEF)

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# constraints, with every query that finds nothing recorded
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$mode ne ""} {
  set ::unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::ci_$query
    proc ::$query {args} [format {
      set found [::ci_%s -quiet {*}[lsearch -all -inline -not $args -quiet]]
      if {![llength $found]} { lappend ::unmatched "%s $args" }
      return $found
    } $query $query]
  }
  if {$mode ne "merged"} {
    set ::env(SIGNOFF_MODE) $mode
  }
  set constraints $root/flow/constraints/$level.sdc
  if {[info exists ::env(SDC)]} {
    set constraints $::env(SDC)
  }
  read_sdc $constraints
  foreach query $::unmatched {
    fail "mode $mode: $query matches nothing"
  }

  # unconstrained endpoints and other setup faults. Spare flops have their
  # clock tied low, so they are left out of the unclocked pins by instance name.
  with_output_to_variable report { check_setup -verbose }
  set listing ""
  set declared 0
  set unclocked {}
  set spares 0
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> declared]} {
      set listing unclocked
      continue
    }
    if {$listing eq "unclocked" && [regexp {^\s+(\S+)/[^/\s]+$} $line -> instance]} {
      if {[string match spare_* [lindex [split $instance /] end]]} {
        incr spares
      } else {
        lappend unclocked [string trim $line]
      }
      continue
    }
    set listing ""
    if {[string match -nocase *warning* $line] || [string match -nocase *unconstrained* $line]} {
      fail "mode $mode: $line"
    }
  }
  if {$spares + [llength $unclocked] != $declared} {
    fail "mode $mode: check_setup declares $declared unclocked register/latch pins and lists [expr {$spares + [llength $unclocked]}]"
  }
  if {[llength $unclocked]} {
    fail "mode $mode: [llength $unclocked] unclocked register/latch pins, such as [lindex $unclocked 0]"
  }
  puts "$level $mode: left out $spares spare flops by name (spare_*)"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] leaves the die"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are on no net"
}
# cells sit on the rails only once legalized, so the grid is traced on the
# floorplan (macros and taps) or on a detailed placement
if {[info exists ::env(GRID)] && $::env(GRID)} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
      fail "$net grid does not reach every instance"
    }
  }
}

if {$failures} {
  puts "$level [expr {$mode eq "" ? "grid" : $mode}]: $failures failures"
  exit 1
}
puts "$level [expr {$mode eq "" ? "grid" : $mode}]: constraints, macros and supplies pass"
