# constraints of one mode as the sign-off reads them on the routed layout:
# clocks propagated, port delays against the mean register arrival
set level $::env(LEVEL)
set mode $::env(MODE)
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

# the slow corner picks the reference register, as in the partitions' views
foreach flavour {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $libdir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]] 0]
  }
}
foreach lib [glob $libdir/fakeregfile_*.lib] {
  read_liberty $lib
}
if {$level eq "rob_top"} {
  foreach partition {rob_slice rob_release} {
    read_lef $::env(VIEWS)/$partition.lef
    read_liberty $::env(VIEWS)/${partition}_slow.lib
  }
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# write_sdc leaves out derates on library cells, so they are kept aside
# and added after it
set cell_derates {}
rename ::set_timing_derate {}
proc ::set_timing_derate {args} {
  set objects [lindex $args end]
  if {[llength $objects] && ![catch {[lindex $objects 0] liberty_library}]} {
    set names [lmap cell $objects {get_full_name $cell}]
    lappend ::cell_derates "set_timing_derate [lrange $args 0 end-1] \[get_lib_cells {$names}\]"
  }
  ::sta::set_timing_derate {*}$args
}

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/flow/constraints/$level.sdc
write_sdc -no_timestamp -digits 3 $::env(OUT)

set file [open $::env(OUT) a]
foreach line $cell_derates {
  puts $file $line
}
close $file
