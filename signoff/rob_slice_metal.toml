# release 1.3.1 at the slice: release 1.3's routed slice with its one scan
# enable on the scan_en pin moved to the tree in metal (tools/metal.mk,
# flow/metal_rob_slice_scan_enable.tcl). It runs from release 1.3.1's patched copy, whose
# build holds the ECO'd layout and links release 1.3's build as build/base.
include = ["signoff/rob_slice_1125.limits.toml", "signoff/scan_enable_budget.toml", "signoff/rob_slice_1125.budgets.toml"]
design = "designs/rob_slice_1125.json"

[files]
synth = "build/rob_slice/synth/rob_slice.v"
def = "build/rob_slice/final.def"
gds = "build/rob_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rob_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/rob_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rob_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

# the release partition's counter macros stand in the bench around the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

# the port budgets of every pin stand in the included budgets file, written
# with the constraints' pin budgets

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement, so the synthesized netlist has the scan ports unconnected"

[frozen]
start = "build/base/rob_slice/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the scan_en pin's net and the tree net that takes the moved scan enable
[[goal]]
figure = "nets_rerouted"
max = 2

# release 1.3 less 5 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.029663

[[goal]]
figure = "hold_slack_ns"
min = 0.005925
