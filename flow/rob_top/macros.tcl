# slices stand as a 2 x 2 block in the west with the spine between their
# rows. The north row (slices 0 and 1) stays R0 and the south row (2 and 3)
# is mirrored (MX), so every slice's ports face the spine. The release stands
# east of the slices, flush with the north edge of the core, and leaves the
# south-east region below it to the register port, BIST and reset logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of u_slice0] slice_width slice_height
lassign [size_of u_release] release_width release_height

# the input and egress strips share what the partitions and channels leave
set strip [expr {($east - $west - 2 * $slice_width - $release_width - $::env(COLUMN_CHANNEL) - $::env(RELEASE_CHANNEL) - 4.0) / 2.0}]
set first [expr {$west + $strip + 2.0}]
set second [expr {$first + $slice_width + $::env(COLUMN_CHANNEL)}]
set release [expr {$second + $slice_width + $::env(RELEASE_CHANNEL)}]
set upper [expr {$south + $slice_height + $::env(SPINE)}]

# positions snap to the site and row grid
proc snap {value step} {
  expr {round($value / $step) * $step}
}
place_macro -macro_name u_slice0 -location [list [snap $first 0.054] [snap $upper 0.27]] -orientation R0
place_macro -macro_name u_slice1 -location [list [snap $second 0.054] [snap $upper 0.27]] -orientation R0
place_macro -macro_name u_slice2 -location [list [snap $first 0.054] [snap $south 0.27]] -orientation MX
place_macro -macro_name u_slice3 -location [list [snap $second 0.054] [snap $south 0.27]] -orientation MX
place_macro -macro_name u_release -location [list [snap $release 0.054] [snap [expr {$north - $release_height}] 0.27]] -orientation R0

foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_release} {
  [$block findInst $name] setPlacementStatus LOCKED
}
