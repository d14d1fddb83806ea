# Kariba-TEX top level (ktex_top): the specification's limits.
kind = "block"
kit = "asap7"
cells = 8000                   # ceiling: twice the top level's own estimate of 4,000 cells, from trial synthesis

[limits]
ir_drop_pct = 2.0              # the top's share of the 2.5% per-rail drop (partitions keep 0.5); also the 2% limit of the sensor net

[routing]
top_layer = "M7"               # the top routes to M7; M8 and M9 carry power

# Functional mode: core 1.125 GHz (0.888 ns, rounded down), fabric 500 MHz, sensor 100 MHz; setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_sns"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets of the functional mode; each interface's delay holds for its ports in both directions
[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "tap*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "pm_trip"
modes = ["func"]
output_ns = [0.0, 0.900]

# Drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: 4 pixels a cycle at the signed-off period, from the workload's FIGURE pixels_per_kcycle
[[goal]]
figure = "gpixels_per_s"
value = "bench_pixels_per_kcycle / period_ns / 1000"
min = 4.5

# Quad to tap on a clamp-map hit, worst run, from FIGURE hit_latency
[[goal]]
figure = "bench_max_hit_latency"
max = 15

# The outline fixed at RTL freeze: 220.644 x 182.250 um (1.21:1), from 56% partition utilization
[[goal]]
figure = "die_area_um2"
max = 40213
