# the staging pair stands in the north-east corner, on the way from the
# returns to the egress pins, and the counter pair in the south-east corner,
# below the events and counter reads. Each pair faces its pin edges across a
# shared channel: macro pins are on the west side, so the west macro is MY.
source [file dirname $::env(MACRO_PLACEMENT_TCL)]/../macro_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

set staging {}
set counters {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend staging [$inst getName] }
    fakeregfile_64x64 { lappend counters [$inst getName] }
  }
}

# macro pins sit on the 48 nm M4 pitch, so the origin is kept on it
foreach pair [list [lsort -dictionary $staging] [lsort -dictionary $counters]] corner {north south} {
  set master [[$block findInst [lindex $pair 0]] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$east - 2 * $width - $channel}]
  if {$corner eq "north"} {
    set y [expr {floor(($north - $height) / 0.048) * 0.048}]
  } else {
    set y [expr {ceil($south / 0.048) * 0.048}]
  }
  lassign $pair left right
  place_macro -macro_name $left -location [list [clear_of_tracks $master $x MY] $y] -orientation MY
  set x_right [clear_of_tracks $master [expr {$x + $width + $channel}] R0]
  place_macro -macro_name $right -location [list $x_right $y] -orientation R0
  [$block findInst $left] setPlacementStatus LOCKED
  [$block findInst $right] setPlacementStatus LOCKED
}
