# the spliced DEF of a metal-only ECO read back: its database and netlist,
# and the router's own check of the wires. Environment: LEFS, DEF, ODB, TOP_LAYER.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set faults [check_wiring]
puts "metal final: check_wiring $faults faults"
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
detailed_route -check_only -output_drc [file rootname $::env(ODB)]_drc.rpt
write_db $::env(ODB)

# the netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(ODB)].v
if {$faults != 0} {
  error "metal final: $faults wiring faults"
}
