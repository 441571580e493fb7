set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]
set south [expr {[$die yMin] / double($dbu)}]
set north [expr {[$die yMax] / double($dbu)}]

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

# slice ports gather on the west edge around the spine, which meets the
# release 42 um above its south edge in the top floorplan
set spine [expr {$south + 42.0}]
set_io_pin_constraint -pin_names [ports_named {run_* gnt_* ret_* evt_*}] \
  -region left:[expr {max($south + 2.0, $spine - 38.0)}]-[expr {$spine + 38.0}]
set_io_pin_constraint -pin_names clk -region left:[expr {$spine - 1.0}]-[expr {$spine + 1.0}]

# egress and credit face the traffic manager on the east edge, between the macro pairs
set middle [expr {($south + $north) / 2.0}]
set_io_pin_constraint -pin_names [ports_named {egr_*}] \
  -region right:[expr {$middle - 30.0}]-[expr {$middle + 30.0}]

# configuration, counter reads, BIST, reset and scan come from the top's
# south-east region, on the part of the south edge that the counters leave free;
# so does the credit overrun flag of release 1.1 and later, where it exists
set_io_pin_constraint -pin_names [ports_named {cfg_* cmp_hold cnt_* bist_* rst_n scan_* credit_overrun}] \
  -region bottom:[expr {$west + 2.0}]-[expr {$east - 36.0}]
