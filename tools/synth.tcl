lassign $argv level out abstracts
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM

set_thread_count 4

# libraries, slow corner
# RVT comes first because the first library names the flops and sets the units.
foreach vt {R L SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $libdir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $libdir/fakeregfile_128x64.lib
read_liberty $libdir/fakeregfile_64x64.lib
if {$level eq "rob_top" && $abstracts ne ""} {
  read_liberty $abstracts/rob_slice_slow.lib
  read_liberty $abstracts/rob_release_slow.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# cells
# flops map to DFFHQN only, because the scan swap turns them into SDFH, which
# has no Q output. Scan flops and clock gates come later from the scan step,
# apart from the gates that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# design
set sources [lsort [glob $root/rtl/*.sv]]
set package [lsearch -inline $sources */rob_pkg.sv]
set sources [concat [list $package] [lsearch -all -inline -not $sources */rob_pkg.sv]]
if {$level eq "rob_top"} {
  read_rtl -top rob_top -blackbox rob_slice -blackbox rob_release {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# registers keep their RTL names and count, so sign-off can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $root/flow/constraints/$level.sdc

synthesize -effort medium -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/$level.v
