# the 1.125 GHz speed grade. It runs from the grade's patched copy, where
# flow/ holds the grade's settings and constraints (grade_1125/flow here).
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
