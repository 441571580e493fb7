# release 1.3.1: the metal-only ECO of the top on release 1.3's routed grade
# layout (tools/metal.mk, flow/metal_rob_top.tcl and then
# flow/metal_rob_top_scan_enable.tcl), read with the release
# partition's new views. It runs from release 1.3.1's patched copy, whose
# build holds the ECO'd layouts and links release 1.3's build as build/base.
include = "signoff/rob_top_1125.limits.toml"
design = "designs/rob_top_1125.json"

[files]
synth = "build/rob_top/synth/rob_top.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rob_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/rob_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rob_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "rob_slice"
lef = "build/views/rob_slice.lef"
gds = "build/rob_slice/final.gds"
lib = { slow = "build/views/rob_slice_signoff_slow.lib", typical = "build/views/rob_slice_signoff_typical.lib", fast = "build/views/rob_slice_signoff_fast.lib" }
report = "build/signoff/rob_slice_metal/report.json"

[[macro]]
name = "rob_release"
lef = "build/views/rob_release.lef"
gds = "build/rob_release/final.gds"
lib = { slow = "build/views/rob_release_signoff_slow.lib", typical = "build/views/rob_release_signoff_typical.lib", fast = "build/views/rob_release_signoff_fast.lib" }
report = "build/signoff/rob_release_metal/report.json"

# the scan ports carry data only in shift. In the other modes they keep a
# nominal 100 ps outside the die, so that the top's wires between the pins and
# the partitions are still held to the core cycle.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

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
  "cmp_data[87]", "cmp_data[88]", "cmp_data[89]", "cmp_data[90]", "cmp_data[91]", "cmp_data[92]", "cmp_data[93]", "cmp_data[94]",
  "cmp_data[95]", "cmp_data[96]", "cmp_data[97]", "cmp_data[98]", "cmp_data[99]", "cmp_data[100]", "cmp_data[101]", "cmp_data[102]",
  "cmp_data[103]", "cmp_data[104]", "cmp_data[105]", "cmp_data[106]", "cmp_data[107]", "cmp_data[108]", "cmp_data[109]", "cmp_data[110]",
  "cmp_data[111]", "cmp_data[112]", "cmp_data[113]", "cmp_data[114]", "cmp_data[115]", "cmp_data[116]", "cmp_data[117]", "cmp_data[118]",
  "cmp_data[119]", "cmp_data[120]", "cmp_data[121]", "cmp_data[122]", "cmp_data[123]", "cmp_data[124]", "cmp_data[125]", "cmp_data[126]",
  "cmp_data[127]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "bits 127:87 of the completion word are reserved, and no register has a writable field above bit 15"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement, so the synthesized netlist has the top's own scan ports unconnected"

# resets
# in shift test_mode holds every synchronized reset inactive, but the raw
# resets still reach the synchronizers' first stages
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist", "shift"]
reason = "both resets are asynchronous at their pins and enter each clock domain only through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_port_sync.stage2"]
to = ["u_reset.u_config_sync.stage1"]
reason = "the register-port reset reaches clk from its reg_clk synchronizer through a second two-flop synchronizer, so that the pin keeps its reg_clk budget"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level", "u_regport.acknowledge_level"]
reason = "the four-phase handshake passes the request level into clk and the acknowledge level into reg_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_addr", "u_regport.held_wdata"]
to = ["u_regport.access_we", "u_regport.access_addr", "u_regport.access_wdata"]
reason = "the command is held in reg_clk while the request level is high and is loaded into clk when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.access_rdata"]
to = ["u_regport.reg_rdata"]
reason = "the read data are held in clk while the acknowledge level is high and are loaded into reg_clk when the synchronized acknowledge is first seen"

# test pins
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before scan test and held for its whole length, and is low in every functional and memory test mode"

# bumps of each rail stand on a 40 um grid, the two rails offset by 20 um in
# both directions. Each bump's pad lands on the rail's two M9 straps under it
# over about 14 um, given as three feed points 6 um apart on each strap.
[power]
sources.VDD = [
  ["M9", 28.96, 10.8], ["M9", 28.96, 16.8], ["M9", 28.96, 22.8], ["M9", 34.96, 10.8], ["M9", 34.96, 16.8], ["M9", 34.96, 22.8], ["M9", 28.96, 50.8], ["M9", 28.96, 56.8], ["M9", 28.96, 62.8], ["M9", 34.96, 50.8], ["M9", 34.96, 56.8], ["M9", 34.96, 62.8], ["M9", 28.96, 90.8], ["M9", 28.96, 96.8], ["M9", 28.96, 102.8], ["M9", 34.96, 90.8], ["M9", 34.96, 96.8], ["M9", 34.96, 102.8], ["M9", 28.96, 130.8], ["M9", 28.96, 136.8], ["M9", 28.96, 142.8], ["M9", 34.96, 130.8], ["M9", 34.96, 136.8], ["M9", 34.96, 142.8], ["M9", 28.96, 170.8], ["M9", 28.96, 176.8], ["M9", 28.96, 182.8], ["M9", 34.96, 170.8], ["M9", 34.96, 176.8], ["M9", 34.96, 182.8],
  ["M9", 68.96, 10.8], ["M9", 68.96, 16.8], ["M9", 68.96, 22.8], ["M9", 74.96, 10.8], ["M9", 74.96, 16.8], ["M9", 74.96, 22.8], ["M9", 68.96, 50.8], ["M9", 68.96, 56.8], ["M9", 68.96, 62.8], ["M9", 74.96, 50.8], ["M9", 74.96, 56.8], ["M9", 74.96, 62.8], ["M9", 68.96, 90.8], ["M9", 68.96, 96.8], ["M9", 68.96, 102.8], ["M9", 74.96, 90.8], ["M9", 74.96, 96.8], ["M9", 74.96, 102.8], ["M9", 68.96, 130.8], ["M9", 68.96, 136.8], ["M9", 68.96, 142.8], ["M9", 74.96, 130.8], ["M9", 74.96, 136.8], ["M9", 74.96, 142.8], ["M9", 68.96, 170.8], ["M9", 68.96, 176.8], ["M9", 68.96, 182.8], ["M9", 74.96, 170.8], ["M9", 74.96, 176.8], ["M9", 74.96, 182.8],
  ["M9", 108.96, 10.8], ["M9", 108.96, 16.8], ["M9", 108.96, 22.8], ["M9", 114.96, 10.8], ["M9", 114.96, 16.8], ["M9", 114.96, 22.8], ["M9", 108.96, 50.8], ["M9", 108.96, 56.8], ["M9", 108.96, 62.8], ["M9", 114.96, 50.8], ["M9", 114.96, 56.8], ["M9", 114.96, 62.8], ["M9", 108.96, 90.8], ["M9", 108.96, 96.8], ["M9", 108.96, 102.8], ["M9", 114.96, 90.8], ["M9", 114.96, 96.8], ["M9", 114.96, 102.8], ["M9", 108.96, 130.8], ["M9", 108.96, 136.8], ["M9", 108.96, 142.8], ["M9", 114.96, 130.8], ["M9", 114.96, 136.8], ["M9", 114.96, 142.8], ["M9", 108.96, 170.8], ["M9", 108.96, 176.8], ["M9", 108.96, 182.8], ["M9", 114.96, 170.8], ["M9", 114.96, 176.8], ["M9", 114.96, 182.8],
  ["M9", 148.96, 10.8], ["M9", 148.96, 16.8], ["M9", 148.96, 22.8], ["M9", 154.96, 10.8], ["M9", 154.96, 16.8], ["M9", 154.96, 22.8], ["M9", 148.96, 50.8], ["M9", 148.96, 56.8], ["M9", 148.96, 62.8], ["M9", 154.96, 50.8], ["M9", 154.96, 56.8], ["M9", 154.96, 62.8], ["M9", 148.96, 90.8], ["M9", 148.96, 96.8], ["M9", 148.96, 102.8], ["M9", 154.96, 90.8], ["M9", 154.96, 96.8], ["M9", 154.96, 102.8], ["M9", 148.96, 130.8], ["M9", 148.96, 136.8], ["M9", 148.96, 142.8], ["M9", 154.96, 130.8], ["M9", 154.96, 136.8], ["M9", 154.96, 142.8], ["M9", 148.96, 170.8], ["M9", 148.96, 176.8], ["M9", 148.96, 182.8], ["M9", 154.96, 170.8], ["M9", 154.96, 176.8], ["M9", 154.96, 182.8],
  ["M9", 188.96, 10.8], ["M9", 188.96, 16.8], ["M9", 188.96, 22.8], ["M9", 194.96, 10.8], ["M9", 194.96, 16.8], ["M9", 194.96, 22.8], ["M9", 188.96, 50.8], ["M9", 188.96, 56.8], ["M9", 188.96, 62.8], ["M9", 194.96, 50.8], ["M9", 194.96, 56.8], ["M9", 194.96, 62.8], ["M9", 188.96, 90.8], ["M9", 188.96, 96.8], ["M9", 188.96, 102.8], ["M9", 194.96, 90.8], ["M9", 194.96, 96.8], ["M9", 194.96, 102.8], ["M9", 188.96, 130.8], ["M9", 188.96, 136.8], ["M9", 188.96, 142.8], ["M9", 194.96, 130.8], ["M9", 194.96, 136.8], ["M9", 194.96, 142.8], ["M9", 188.96, 170.8], ["M9", 188.96, 176.8], ["M9", 188.96, 182.8], ["M9", 194.96, 170.8], ["M9", 194.96, 176.8], ["M9", 194.96, 182.8],
  ["M9", 228.96, 10.8], ["M9", 228.96, 16.8], ["M9", 228.96, 22.8], ["M9", 234.96, 10.8], ["M9", 234.96, 16.8], ["M9", 234.96, 22.8], ["M9", 228.96, 50.8], ["M9", 228.96, 56.8], ["M9", 228.96, 62.8], ["M9", 234.96, 50.8], ["M9", 234.96, 56.8], ["M9", 234.96, 62.8], ["M9", 228.96, 90.8], ["M9", 228.96, 96.8], ["M9", 228.96, 102.8], ["M9", 234.96, 90.8], ["M9", 234.96, 96.8], ["M9", 234.96, 102.8], ["M9", 228.96, 130.8], ["M9", 228.96, 136.8], ["M9", 228.96, 142.8], ["M9", 234.96, 130.8], ["M9", 234.96, 136.8], ["M9", 234.96, 142.8], ["M9", 228.96, 170.8], ["M9", 228.96, 176.8], ["M9", 228.96, 182.8], ["M9", 234.96, 170.8], ["M9", 234.96, 176.8], ["M9", 234.96, 182.8],
  ["M9", 268.96, 10.8], ["M9", 268.96, 16.8], ["M9", 268.96, 22.8], ["M9", 274.96, 10.8], ["M9", 274.96, 16.8], ["M9", 274.96, 22.8], ["M9", 268.96, 50.8], ["M9", 268.96, 56.8], ["M9", 268.96, 62.8], ["M9", 274.96, 50.8], ["M9", 274.96, 56.8], ["M9", 274.96, 62.8], ["M9", 268.96, 90.8], ["M9", 268.96, 96.8], ["M9", 268.96, 102.8], ["M9", 274.96, 90.8], ["M9", 274.96, 96.8], ["M9", 274.96, 102.8], ["M9", 268.96, 130.8], ["M9", 268.96, 136.8], ["M9", 268.96, 142.8], ["M9", 274.96, 130.8], ["M9", 274.96, 136.8], ["M9", 274.96, 142.8], ["M9", 268.96, 170.8], ["M9", 268.96, 176.8], ["M9", 268.96, 182.8], ["M9", 274.96, 170.8], ["M9", 274.96, 176.8], ["M9", 274.96, 182.8],
  ["M9", 308.96, 10.8], ["M9", 308.96, 16.8], ["M9", 308.96, 22.8], ["M9", 314.96, 10.8], ["M9", 314.96, 16.8], ["M9", 314.96, 22.8], ["M9", 308.96, 50.8], ["M9", 308.96, 56.8], ["M9", 308.96, 62.8], ["M9", 314.96, 50.8], ["M9", 314.96, 56.8], ["M9", 314.96, 62.8], ["M9", 308.96, 90.8], ["M9", 308.96, 96.8], ["M9", 308.96, 102.8], ["M9", 314.96, 90.8], ["M9", 314.96, 96.8], ["M9", 314.96, 102.8], ["M9", 308.96, 130.8], ["M9", 308.96, 136.8], ["M9", 308.96, 142.8], ["M9", 314.96, 130.8], ["M9", 314.96, 136.8], ["M9", 314.96, 142.8], ["M9", 308.96, 170.8], ["M9", 308.96, 176.8], ["M9", 308.96, 182.8], ["M9", 314.96, 170.8], ["M9", 314.96, 176.8], ["M9", 314.96, 182.8],
  ["M9", 348.96, 10.8], ["M9", 348.96, 16.8], ["M9", 348.96, 22.8], ["M9", 354.96, 10.8], ["M9", 354.96, 16.8], ["M9", 354.96, 22.8], ["M9", 348.96, 50.8], ["M9", 348.96, 56.8], ["M9", 348.96, 62.8], ["M9", 354.96, 50.8], ["M9", 354.96, 56.8], ["M9", 354.96, 62.8], ["M9", 348.96, 90.8], ["M9", 348.96, 96.8], ["M9", 348.96, 102.8], ["M9", 354.96, 90.8], ["M9", 354.96, 96.8], ["M9", 354.96, 102.8], ["M9", 348.96, 130.8], ["M9", 348.96, 136.8], ["M9", 348.96, 142.8], ["M9", 354.96, 130.8], ["M9", 354.96, 136.8], ["M9", 354.96, 142.8], ["M9", 348.96, 170.8], ["M9", 348.96, 176.8], ["M9", 348.96, 182.8], ["M9", 354.96, 170.8], ["M9", 354.96, 176.8], ["M9", 354.96, 182.8],
]
sources.VSS = [
  ["M9", 8.96, 30.8], ["M9", 8.96, 36.8], ["M9", 8.96, 42.8], ["M9", 14.96, 30.8], ["M9", 14.96, 36.8], ["M9", 14.96, 42.8], ["M9", 8.96, 70.8], ["M9", 8.96, 76.8], ["M9", 8.96, 82.8], ["M9", 14.96, 70.8], ["M9", 14.96, 76.8], ["M9", 14.96, 82.8], ["M9", 8.96, 110.8], ["M9", 8.96, 116.8], ["M9", 8.96, 122.8], ["M9", 14.96, 110.8], ["M9", 14.96, 116.8], ["M9", 14.96, 122.8], ["M9", 8.96, 150.8], ["M9", 8.96, 156.8], ["M9", 8.96, 162.8], ["M9", 14.96, 150.8], ["M9", 14.96, 156.8], ["M9", 14.96, 162.8],
  ["M9", 48.96, 30.8], ["M9", 48.96, 36.8], ["M9", 48.96, 42.8], ["M9", 54.96, 30.8], ["M9", 54.96, 36.8], ["M9", 54.96, 42.8], ["M9", 48.96, 70.8], ["M9", 48.96, 76.8], ["M9", 48.96, 82.8], ["M9", 54.96, 70.8], ["M9", 54.96, 76.8], ["M9", 54.96, 82.8], ["M9", 48.96, 110.8], ["M9", 48.96, 116.8], ["M9", 48.96, 122.8], ["M9", 54.96, 110.8], ["M9", 54.96, 116.8], ["M9", 54.96, 122.8], ["M9", 48.96, 150.8], ["M9", 48.96, 156.8], ["M9", 48.96, 162.8], ["M9", 54.96, 150.8], ["M9", 54.96, 156.8], ["M9", 54.96, 162.8],
  ["M9", 88.96, 30.8], ["M9", 88.96, 36.8], ["M9", 88.96, 42.8], ["M9", 94.96, 30.8], ["M9", 94.96, 36.8], ["M9", 94.96, 42.8], ["M9", 88.96, 70.8], ["M9", 88.96, 76.8], ["M9", 88.96, 82.8], ["M9", 94.96, 70.8], ["M9", 94.96, 76.8], ["M9", 94.96, 82.8], ["M9", 88.96, 110.8], ["M9", 88.96, 116.8], ["M9", 88.96, 122.8], ["M9", 94.96, 110.8], ["M9", 94.96, 116.8], ["M9", 94.96, 122.8], ["M9", 88.96, 150.8], ["M9", 88.96, 156.8], ["M9", 88.96, 162.8], ["M9", 94.96, 150.8], ["M9", 94.96, 156.8], ["M9", 94.96, 162.8],
  ["M9", 128.96, 30.8], ["M9", 128.96, 36.8], ["M9", 128.96, 42.8], ["M9", 134.96, 30.8], ["M9", 134.96, 36.8], ["M9", 134.96, 42.8], ["M9", 128.96, 70.8], ["M9", 128.96, 76.8], ["M9", 128.96, 82.8], ["M9", 134.96, 70.8], ["M9", 134.96, 76.8], ["M9", 134.96, 82.8], ["M9", 128.96, 110.8], ["M9", 128.96, 116.8], ["M9", 128.96, 122.8], ["M9", 134.96, 110.8], ["M9", 134.96, 116.8], ["M9", 134.96, 122.8], ["M9", 128.96, 150.8], ["M9", 128.96, 156.8], ["M9", 128.96, 162.8], ["M9", 134.96, 150.8], ["M9", 134.96, 156.8], ["M9", 134.96, 162.8],
  ["M9", 168.96, 30.8], ["M9", 168.96, 36.8], ["M9", 168.96, 42.8], ["M9", 174.96, 30.8], ["M9", 174.96, 36.8], ["M9", 174.96, 42.8], ["M9", 168.96, 70.8], ["M9", 168.96, 76.8], ["M9", 168.96, 82.8], ["M9", 174.96, 70.8], ["M9", 174.96, 76.8], ["M9", 174.96, 82.8], ["M9", 168.96, 110.8], ["M9", 168.96, 116.8], ["M9", 168.96, 122.8], ["M9", 174.96, 110.8], ["M9", 174.96, 116.8], ["M9", 174.96, 122.8], ["M9", 168.96, 150.8], ["M9", 168.96, 156.8], ["M9", 168.96, 162.8], ["M9", 174.96, 150.8], ["M9", 174.96, 156.8], ["M9", 174.96, 162.8],
  ["M9", 208.96, 30.8], ["M9", 208.96, 36.8], ["M9", 208.96, 42.8], ["M9", 214.96, 30.8], ["M9", 214.96, 36.8], ["M9", 214.96, 42.8], ["M9", 208.96, 70.8], ["M9", 208.96, 76.8], ["M9", 208.96, 82.8], ["M9", 214.96, 70.8], ["M9", 214.96, 76.8], ["M9", 214.96, 82.8], ["M9", 208.96, 110.8], ["M9", 208.96, 116.8], ["M9", 208.96, 122.8], ["M9", 214.96, 110.8], ["M9", 214.96, 116.8], ["M9", 214.96, 122.8], ["M9", 208.96, 150.8], ["M9", 208.96, 156.8], ["M9", 208.96, 162.8], ["M9", 214.96, 150.8], ["M9", 214.96, 156.8], ["M9", 214.96, 162.8],
  ["M9", 248.96, 30.8], ["M9", 248.96, 36.8], ["M9", 248.96, 42.8], ["M9", 254.96, 30.8], ["M9", 254.96, 36.8], ["M9", 254.96, 42.8], ["M9", 248.96, 70.8], ["M9", 248.96, 76.8], ["M9", 248.96, 82.8], ["M9", 254.96, 70.8], ["M9", 254.96, 76.8], ["M9", 254.96, 82.8], ["M9", 248.96, 110.8], ["M9", 248.96, 116.8], ["M9", 248.96, 122.8], ["M9", 254.96, 110.8], ["M9", 254.96, 116.8], ["M9", 254.96, 122.8], ["M9", 248.96, 150.8], ["M9", 248.96, 156.8], ["M9", 248.96, 162.8], ["M9", 254.96, 150.8], ["M9", 254.96, 156.8], ["M9", 254.96, 162.8],
  ["M9", 288.96, 30.8], ["M9", 288.96, 36.8], ["M9", 288.96, 42.8], ["M9", 294.96, 30.8], ["M9", 294.96, 36.8], ["M9", 294.96, 42.8], ["M9", 288.96, 70.8], ["M9", 288.96, 76.8], ["M9", 288.96, 82.8], ["M9", 294.96, 70.8], ["M9", 294.96, 76.8], ["M9", 294.96, 82.8], ["M9", 288.96, 110.8], ["M9", 288.96, 116.8], ["M9", 288.96, 122.8], ["M9", 294.96, 110.8], ["M9", 294.96, 116.8], ["M9", 294.96, 122.8], ["M9", 288.96, 150.8], ["M9", 288.96, 156.8], ["M9", 288.96, 162.8], ["M9", 294.96, 150.8], ["M9", 294.96, 156.8], ["M9", 294.96, 162.8],
  ["M9", 328.96, 30.8], ["M9", 328.96, 36.8], ["M9", 328.96, 42.8], ["M9", 334.96, 30.8], ["M9", 334.96, 36.8], ["M9", 334.96, 42.8], ["M9", 328.96, 70.8], ["M9", 328.96, 76.8], ["M9", 328.96, 82.8], ["M9", 334.96, 70.8], ["M9", 334.96, 76.8], ["M9", 334.96, 82.8], ["M9", 328.96, 110.8], ["M9", 328.96, 116.8], ["M9", 328.96, 122.8], ["M9", 334.96, 110.8], ["M9", 334.96, 116.8], ["M9", 334.96, 122.8], ["M9", 328.96, 150.8], ["M9", 328.96, 156.8], ["M9", 328.96, 162.8], ["M9", 334.96, 150.8], ["M9", 334.96, 156.8], ["M9", 334.96, 162.8],
  ["M9", 368.96, 30.8], ["M9", 368.96, 36.8], ["M9", 368.96, 42.8], ["M9", 374.96, 30.8], ["M9", 374.96, 36.8], ["M9", 374.96, 42.8], ["M9", 368.96, 70.8], ["M9", 368.96, 76.8], ["M9", 368.96, 82.8], ["M9", 374.96, 70.8], ["M9", 374.96, 76.8], ["M9", 374.96, 82.8], ["M9", 368.96, 110.8], ["M9", 368.96, 116.8], ["M9", 368.96, 122.8], ["M9", 374.96, 110.8], ["M9", 374.96, 116.8], ["M9", 374.96, 122.8], ["M9", 368.96, 150.8], ["M9", 368.96, 156.8], ["M9", 368.96, 162.8], ["M9", 374.96, 150.8], ["M9", 374.96, 156.8], ["M9", 374.96, 162.8],
]

# release 1.3.1 changes wires and vias only: the cells, their places and the
# fill, the pins, the outline and the clock tree are release 1.3's
[frozen]
start = "build/base/rob_top/final.def"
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

# the nets that the edits join (metal_nets.txt of the ECO run)
[[goal]]
figure = "nets_rerouted"
max = 24

# release 1.3 less 5 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.102666

[[goal]]
figure = "hold_slack_ns"
min = 0.003205
