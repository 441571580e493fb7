include = "signoff/rob_top.limits.toml"
design = "design.json"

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
lib = { slow = "build/views/rob_slice_slow.lib", typical = "build/views/rob_slice_typical.lib", fast = "build/views/rob_slice_fast.lib" }

[[macro]]
name = "rob_release"
lef = "build/views/rob_release.lef"
gds = "build/rob_release/final.gds"
lib = { slow = "build/views/rob_release_slow.lib", typical = "build/views/rob_release_typical.lib", fast = "build/views/rob_release_fast.lib" }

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
# the search does not run in shift, where test_mode holds every synchronized
# reset inactive, so the entry names the two modes that it checks
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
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
# both directions, one feed point a bump on the M9 straps of the top grid
[power]
sources.VDD = [
  ["M9", 32.16, 16.8], ["M9", 32.16, 56.8], ["M9", 32.16, 96.8], ["M9", 32.16, 136.8], ["M9", 32.16, 176.8],
  ["M9", 72.16, 16.8], ["M9", 72.16, 56.8], ["M9", 72.16, 96.8], ["M9", 72.16, 136.8], ["M9", 72.16, 176.8],
  ["M9", 112.16, 16.8], ["M9", 112.16, 56.8], ["M9", 112.16, 96.8], ["M9", 112.16, 136.8], ["M9", 112.16, 176.8],
  ["M9", 152.16, 16.8], ["M9", 152.16, 56.8], ["M9", 152.16, 96.8], ["M9", 152.16, 136.8], ["M9", 152.16, 176.8],
  ["M9", 192.16, 16.8], ["M9", 192.16, 56.8], ["M9", 192.16, 96.8], ["M9", 192.16, 136.8], ["M9", 192.16, 176.8],
  ["M9", 232.16, 16.8], ["M9", 232.16, 56.8], ["M9", 232.16, 96.8], ["M9", 232.16, 136.8], ["M9", 232.16, 176.8],
  ["M9", 272.16, 16.8], ["M9", 272.16, 56.8], ["M9", 272.16, 96.8], ["M9", 272.16, 136.8], ["M9", 272.16, 176.8],
  ["M9", 312.16, 16.8], ["M9", 312.16, 56.8], ["M9", 312.16, 96.8], ["M9", 312.16, 136.8], ["M9", 312.16, 176.8],
  ["M9", 352.16, 16.8], ["M9", 352.16, 56.8], ["M9", 352.16, 96.8], ["M9", 352.16, 136.8], ["M9", 352.16, 176.8],
]
sources.VSS = [
  ["M9", 12.16, 36.8], ["M9", 12.16, 76.8], ["M9", 12.16, 116.8], ["M9", 12.16, 156.8],
  ["M9", 52.16, 36.8], ["M9", 52.16, 76.8], ["M9", 52.16, 116.8], ["M9", 52.16, 156.8],
  ["M9", 92.16, 36.8], ["M9", 92.16, 76.8], ["M9", 92.16, 116.8], ["M9", 92.16, 156.8],
  ["M9", 132.16, 36.8], ["M9", 132.16, 76.8], ["M9", 132.16, 116.8], ["M9", 132.16, 156.8],
  ["M9", 172.16, 36.8], ["M9", 172.16, 76.8], ["M9", 172.16, 116.8], ["M9", 172.16, 156.8],
  ["M9", 212.16, 36.8], ["M9", 212.16, 76.8], ["M9", 212.16, 116.8], ["M9", 212.16, 156.8],
  ["M9", 252.16, 36.8], ["M9", 252.16, 76.8], ["M9", 252.16, 116.8], ["M9", 252.16, 156.8],
  ["M9", 292.16, 36.8], ["M9", 292.16, 76.8], ["M9", 292.16, 116.8], ["M9", 292.16, 156.8],
  ["M9", 332.16, 36.8], ["M9", 332.16, 76.8], ["M9", 332.16, 116.8], ["M9", 332.16, 156.8],
  ["M9", 372.16, 36.8], ["M9", 372.16, 76.8], ["M9", 372.16, 116.8], ["M9", 372.16, 156.8],
]
