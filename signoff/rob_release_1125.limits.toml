# 1.125 GHz speed grade: the core period and the macro power estimates scale with the clock
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.18, fakeregfile_64x64 = 2.12 }

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# outline at RTL freeze: 61.992 x 136.89 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8487
