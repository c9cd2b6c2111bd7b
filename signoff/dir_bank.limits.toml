kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# outline at 54% utilization of the placeable rows; the top's box of at most 200,000 um2, with a
# 12 um spine, 8 um channels between columns and three rows of 172 um, holds a partition up to
# 81.6 um wide, which leaves room for the link registers and return entries of one bank
[[goal]]
figure = "die_area_um2"
max = 14000
