# after the floorplan: the scan flop swap, then a tie cell for each constant output
set hooks [file normalize [file join [file dirname [info script]] ..]]
source $hooks/scan_swap.tcl
source $hooks/tie_ports.tcl
