kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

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

# apb clock
[[timing.clock]]
name = "pclk"
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# test clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# samples and frame sync, west edge
[[timing.port]]
name = ["sample_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["frame_sync"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 2.9]

# stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

# apb, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# tap, south edge
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.0]

# scan, south edge, timed in shift only
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.0]

# drivers and loads
[[timing.port]]
name = ["clk", "pclk", "tck"]
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# four-lane symbol rate from the workload run, 150 MHz grade
[[goal]]
figure = "bench_msym_per_s"
min = 300.0

# top outline, 3:2, four lanes in a row with 29.76 um channels: 3090.72 x 2060.1 um
[[goal]]
figure = "die_area_um2"
max = 6367200.0
