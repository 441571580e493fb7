# pin regions follow the placed partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# completions enter from the engine cluster on the west edge, beside the
# spine that carries them to the slices
set upper_slice [box_of u_slice0]
set left_slice [box_of u_slice2]
set spine [expr {([lindex $left_slice 3] + [lindex $upper_slice 1]) / 2.0}]
set_io_pin_constraint -pin_names [ports_named {cmp_*}] \
  -region left:[expr {$spine - 40.0}]-[expr {$spine + 40.0}]

# the egress link leaves on the east edge, level with the release's egress pins
set release [box_of u_release]
set egress [expr {([lindex $release 1] + [lindex $release 3]) / 2.0}]
set_io_pin_constraint -pin_names [ports_named {egr_*}] \
  -region right:[expr {$egress - 40.0}]-[expr {min($egress + 40.0, $die_north - 4.0)}]

# the core clock enters in the channel between slices 2 and 3
set right_slice [box_of u_slice3]
set_io_pin_constraint -pin_names clk \
  -region bottom:[expr {[lindex $left_slice 2] + 1.0}]-[expr {[lindex $right_slice 0] - 1.0}]

# register port, resets and scan control under the south-east region
set_io_pin_constraint -pin_names [ports_named {reg_* rst_n test_mode scan_en}] \
  -region bottom:[expr {[lindex $release 0] + 2.0}]-[expr {$die_east - 4.0}]

# scan chains under the slices that carry them
set_io_pin_constraint -pin_names [ports_named {scan_in* scan_out*}] \
  -region bottom:[expr {[lindex $left_slice 0] + 2.0}]-[expr {[lindex $release 0] - 2.0}]
