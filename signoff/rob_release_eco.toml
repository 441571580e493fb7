include = "signoff/rob_release.limits.toml"
design = "designs/rob_release.json"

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

# scan_en in shift keeps 2 ns of the 10 ns cycle inside the partition, and
# the top delivers it no earlier than 70 ps after the partition's mean clock
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.070, 7.972]

# ports are registered on both sides. The release partition keeps 200 ps of the
# 913 ps left after uncertainty for its own pin paths, and 713 ps lie outside.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.713]
output_ns = [0.0, 0.713]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# release 1.1 is an ECO on the routed 1.0.1 partition.
[frozen]
start = "build/base/rob_release/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["credit_overrun", "scan_out[9]", "u_credit.overrun*"]
reason = "the new output pin credit_overrun stands on the south edge between cfg_burst[3] and scan_out[9], and the new overrun flop joins the clock tree; both are the change"

[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# release 1.0.1 less 5 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.006

[[goal]]
figure = "hold_slack_ns"
min = 0.0017
