# Huai-TNR stripe partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# Ceiling: twice the 18,000-cell estimate
cells = 36000

[limits]
# Share of the 2% static drop at 1.25 times power: 0.6% at the workload power is 0.75%
ir_drop_pct = 0.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Outline fixed at RTL freeze: 1100.16 x 1318.32 um, from 56% utilization
[[goal]]
figure = "die_area_um2"
max = 1450400
