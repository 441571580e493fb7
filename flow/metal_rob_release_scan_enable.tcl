# release 1.3.1's scan enable repair at the release partition, in a session
# of its own after the release's edits (flow/metal_rob_release.tcl), whose
# wires it holds: scan_en, timed in shift, reaches a scan enable straight
# from the pin, which must meet a buffer first
set moved [metal_scan_enable_off_pin]
puts "metal: $moved scan enables moved off the scan_en pin"
