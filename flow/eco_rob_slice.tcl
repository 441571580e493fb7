# release 1.1 at the slice: scan_en, timed in shift, reaches a scan enable
# straight from the pin, which must meet a buffer first
source [file dirname [info script]]/eco_edit.tcl

set moved [eco_scan_enable_off_pin]
puts "eco: $moved scan enables moved off the scan_en pin, [llength $::eco_cells] cells added"
