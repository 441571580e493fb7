include = "signoff/rob_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]
