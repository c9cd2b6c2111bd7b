kind = "block"
kit = "asap7"
cells = 48000

# the 3% static drop of each rail is shared between the levels; at 800 MHz the partition read 0.29%
# against its 1% share and the top 1.92% against 2%, so the 900 MHz grade gives the partition 0.6%
# and the top 2.4%
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 4 mW per SRAM at 800 MHz, scaled with the clock
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# same outline budget as the 800 MHz partition: 54% utilization inside the top's box of at most
# 200,000 um2 with its 8 um and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 14000
