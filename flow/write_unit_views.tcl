# one corner per session, as for the partitions, whose views of the same
# corner bring their own clock latency into the unit's arcs
set corner $::env(CORNER_NAME)
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]

foreach flavour {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $libdir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach lib [glob $libdir/fakeregfile_*.lib] {
  read_liberty $lib
}
foreach partition {rob_slice rob_release} {
  read_liberty $::env(VIEWS)/${partition}_$corner.lib
}
read_db $::env(ODB)

set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
read_sdc $root/flow/constraints/rob_top.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(LIBERTY)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
