# release 1.3.1: the metal-only ECO of the release partition on release
# 1.3's routed grade layout (tools/metal.mk, flow/metal_rob_release.tcl and
# then flow/metal_rob_release_scan_enable.tcl). It
# runs from release 1.3.1's patched copy, whose build holds the ECO'd layout
# and links release 1.3's build as build/base.
include = ["signoff/rob_release_1125.limits.toml", "signoff/scan_enable_budget.toml", "signoff/rob_release_1125.budgets.toml"]
design = "designs/rob_release_1125.json"

[files]
synth = "build/rob_release/synth/rob_release.v"
def = "build/rob_release/final.def"
gds = "build/rob_release/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rob_release.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/rob_release.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rob_release.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

# the port budgets of every pin stand in the included budgets file, written
# with the constraints' pin budgets

# structure
[[allow]]
what = "constant_output"
names = [
  "egr_data[86]", "egr_data[87]", "egr_data[88]", "egr_data[89]", "egr_data[90]", "egr_data[91]", "egr_data[92]", "egr_data[93]",
  "egr_data[94]", "egr_data[95]", "egr_data[96]", "egr_data[97]", "egr_data[98]", "egr_data[99]", "egr_data[100]", "egr_data[101]",
  "egr_data[102]", "egr_data[103]", "egr_data[104]", "egr_data[105]", "egr_data[106]", "egr_data[107]", "egr_data[108]", "egr_data[109]",
  "egr_data[110]", "egr_data[111]", "egr_data[112]", "egr_data[113]", "egr_data[114]", "egr_data[115]", "egr_data[116]", "egr_data[117]",
  "egr_data[118]", "egr_data[119]", "egr_data[120]", "egr_data[121]", "egr_data[122]", "egr_data[123]", "egr_data[124]", "egr_data[125]",
  "egr_data[126]", "egr_data[127]",
]
reason = "bits 127:86 of the egress word carry no field and are driven low"

[[allow]]
what = "unread_input"
names = [
  "run_count[45]", "run_count[46]", "run_count[47]",
  "run_count[93]", "run_count[94]", "run_count[95]",
  "run_count[141]", "run_count[142]", "run_count[143]",
  "run_count[189]", "run_count[190]", "run_count[191]",
]
reason = "each slice reports 16 local domains, and the run report of local domain 15 is unused while DOMAINS_PER_SLICE is 15"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement, so the synthesized netlist has the scan ports unconnected"

# the partition alone, with its counters taken through the urgent write-back,
# and word 0 left alone with pending counts
[[extra_bench]]
top = "rob_release_tb"
files = ["tb/rob_release_tb.sv"]
plusargs = ["+test=urgent_releases", "+test=urgent_skips", "+test=loss_reset", "+test=starved_skips"]

# release 1.3.1 changes wires and vias only: the cells, their places and the
# fill, the pins, the outline and the clock tree are release 1.3's
[frozen]
start = "build/base/rob_release/final.def"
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

# the nets that the edits join (metal_nets.txt of the ECO run): the four
# spares' tie nets, the moved literals, the data inputs, the reset taps, and
# the scan_en pin's net and the tree net that takes its one scan enable
[[goal]]
figure = "nets_rerouted"
max = 18

# release 1.3 less 5 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.034782

[[goal]]
figure = "hold_slack_ns"
min = 0.003345
