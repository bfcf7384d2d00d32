kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 150 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# lane outline at 53% utilization: 740.16 x 1625.4 um
[[goal]]
figure = "die_area_um2"
max = 1203100.0
