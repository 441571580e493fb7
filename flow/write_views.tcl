# one corner per session, because with several corners loaded every view
# gets the slow clock-to-output. The SDC is read without its port drivers,
# which write_timing_model would otherwise count into every arc.
set level $::env(LEVEL)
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
read_db $::env(ODB)

# the routed partition carries its own tree, whose latency goes into the arcs
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
read_sdc $root/flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS)/${level}_$corner.lib

# the sign-off view also carries scan_en, which the layout's view leaves
# out: the top's layout is built against the first, and its sign-off times
# scan_en into the partition through the second
unset_case_analysis [get_ports scan_en]
write_timing_model $::env(VIEWS)/${level}_signoff_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef
}
