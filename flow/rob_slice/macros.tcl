# descriptor banks stand along the north edge, away from the spine, in pairs
# whose pin edges face a shared channel. The macro pins are on its west side,
# so the west macro of a pair is mirrored (MY) and the east one stays R0.
source [file dirname $::env(MACRO_PLACEMENT_TCL)]/../macro_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]

set master [[$block findInst [lindex $macros 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# the channel holds the collar multiplexers and read capture flops of both macros
set channel $::env(MACRO_CHANNEL)

# macro pins sit on the 48 nm M4 pitch, so the origin is kept on it
set y [expr {floor(($north - $height) / 0.048) * 0.048}]
# neighbouring pairs abut, because a sliver between their obstructions
# breaks the spacing rules on M1 to M3
set x $west
set previous_end ""
foreach {left right} $macros {
  set x_left [clear_of_tracks $master $x MY]
  if {$previous_end ne "" && $x_left - $previous_end < 0.5} {
    set x_left $previous_end
  }
  place_macro -macro_name $left -location [list $x_left $y] -orientation MY
  set x_right [clear_of_tracks $master [expr {$x + $width + $channel}] R0]
  place_macro -macro_name $right -location [list $x_right $y] -orientation R0
  set previous_end [expr {$x_right + $width}]
  set x [expr {$x + 2 * $width + $channel}]
}

# locked, so the macro placer that follows leaves them where they are
foreach name $macros {
  [$block findInst $name] setPlacementStatus LOCKED
}
