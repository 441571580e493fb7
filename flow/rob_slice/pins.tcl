# ports on the spine edge, which is the south edge before the top mirrors the south row
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]
set middle [expr {($west + $east) / 2.0}]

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

# arrivals, configuration, BIST and reset come from the top's feed registers west of the release
set_io_pin_constraint -pin_names [ports_named {arr_* cfg_* bist_* rst_n scan_en}] \
  -region bottom:[expr {$west + 2.0}]-[expr {$middle - 4.0}]

# run reports, returns, grants and events travel east to the release
set_io_pin_constraint -pin_names [ports_named {run_* ret_* gnt_* evt_*}] \
  -region bottom:[expr {$middle + 4.0}]-[expr {$east - 2.0}]

# the clock rises from the spine at the middle of the edge
set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]

# scan ports follow their chains across the whole edge
set_io_pin_constraint -pin_names [ports_named {scan_in* scan_out*}] \
  -region bottom:[expr {$west + 2.0}]-[expr {$east - 2.0}]
