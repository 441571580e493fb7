# descriptor banks stand along the north edge, away from the spine, in pairs
# whose pin edges face a shared channel. The macro pins are on its west side,
# so the west macro of a pair is mirrored (MY) and the east one stays R0.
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
set x $west
foreach {left right} $macros {
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  set x [expr {$x + 2 * $width + $channel}]
}

# locked, so the macro placer that follows leaves them where they are
foreach name $macros {
  [$block findInst $name] setPlacementStatus LOCKED
}
