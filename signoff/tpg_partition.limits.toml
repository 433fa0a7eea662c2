kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_hits_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 1,506.24 x 997.92 um, sized for 52% in the logic column
[[goal]]
figure = "die_area_um2"
min = 1503000
max = 1503200
