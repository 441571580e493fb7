# a functional ECO on a level's routed database: the edits of the level's
# script, then placement of the new cells, incremental routing and fill
set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM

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
    read_liberty $::env(VIEWS)/${partition}_slow.lib
  }
}
if {[info exists ::env(LEFS)]} {
  # the top is read from its DEF, so that the partition's new abstract
  # brings its new pin
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)

  # the DEF carries no supply rules, so the grid script's are given again
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
} else {
  read_db $::env(ODB)
}

set ::env(PLATFORM_DIR) $platform
source $root/flow/set_rc.tcl
set ::clock_tree_built 1
read_sdc $root/flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)

# the session of edits starts before them, on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
follow_edits -detailed

# cells of the start stay where they are; only fill gives way
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $root/flow/eco_$level.tcl
set result [follow_edits -detailed]
puts "eco: $result"
puts "eco: [llength [lsort -unique $::eco_nets]] nets touched by the edits"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def

# the netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(OUT)].v
