# placed timing at one corner: worst and total slack, the worst endpoints and paths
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
if {$level eq "rob_top"} {
  foreach partition {rob_slice rob_release} {
    read_liberty $::env(VIEWS)/${partition}_$corner.lib
  }
}
read_db $::env(ODB)
read_sdc $root/flow/constraints/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
