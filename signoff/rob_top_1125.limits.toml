# 1.125 GHz speed grade: the core period, the core-clock die port budgets (the same share of the cycle) and the longest max delay scale with the clock
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = ["cmp_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["egr_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_completions_per_kcycle"
min = 1000

[[goal]]
figure = "bench_descriptors_per_kcycle"
min = 1000

[[goal]]
figure = "bench_head_latency_cycles"
max = 20

[[goal]]
figure = "bench_march_cycles"
max = 12000

# outline at RTL freeze: 387.18 x 193.59 um, 2:1, around partitions at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 74955
