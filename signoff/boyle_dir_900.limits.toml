kind = "block"
kit = "asap7"
cells = 32000

# the top's share of the 3% static drop of each rail, with 0.6% left to the partition
[limits]
ir_drop_pct = 2.4

# every target, the static drop included, is judged at SS (0.63 V, 100 C)
[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# the neighbours' port budgets are those of the 800 MHz grade, in absolute time
[[timing.port]]
name = "xr*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "dac_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "orc_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_requests_per_kcycle"
min = 2000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# same box as the 800 MHz top: the L of the slice with the data array in its notch
[[goal]]
figure = "die_area_um2"
max = 200000
