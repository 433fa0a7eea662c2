kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "seg_*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 36

# Outline fixed at RTL freeze: 6,224.16 x 1,406.16 um, four partitions in a row with channels under 40 um
[[goal]]
figure = "die_area_um2"
min = 8752000
max = 8752400
