# Huai-TNR top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# Ceiling: twice the 13,000-cell estimate of the top's own logic
cells = 26000

[limits]
# Share of the 2% static drop at 1.25 times power: 1.0% at the workload power is 1.25%
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "sclk"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "in_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 30

# 320 x 240 pixels at 60 Hz, from the bench's FIGURE mpix_per_s
[[goal]]
figure = "bench_mpix_per_s"
min = 4.608

# Outline fixed at RTL freeze: 4600 x 1696 um
[[goal]]
figure = "die_area_um2"
max = 7801700
