include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]
