include = "signoff/rob_release.limits.toml"
design = "designs/rob_release.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]
