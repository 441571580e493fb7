# release 1.3.1's scan enable repair at the top, in a session of its own
# after the release's edits (flow/metal_rob_top.tcl), whose wires it holds.
# Hold of scan_en in shift: the pin's first loads take it too early for the
# scan enables of the latest-clocked registers, so spare buffers from the
# groups nearest the pin now stand between the pin and its tree
set port [[ord::get_db_block] findBTerm scan_en]
set port_net [$port getNet]
set loads [$port_net getITerms]
set box [$port getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set net $port_net
for {set stage 1} {$stage <= 4} {incr stage} {
  set net [metal_gate buf $x $y [list A $net] metal_scan_en_delay$stage]
  lassign [metal_center [[metal_driver $net] getInst]] x y
}
foreach iterm $loads {
  metal_connect $iterm $net
}
puts "metal: [llength $loads] loads of scan_en moved behind 4 spare buffers"
