# Kariba-TEX lane partition (ktex_lane, placed four times): the specification's limits.
kind = "block"
kit = "asap7"
cells = 16000                  # ceiling: twice the lane's estimate of 8,000 cells, from trial synthesis at four reweight units

[limits]
ir_drop_pct = 0.5              # the lane's share of the 2.5% per-rail static drop; the top keeps 2.0

[routing]
top_layer = "M6"               # partitions route to M6

# Core clock 1.125 GHz (0.888 ns, rounded down) at SS 0.63 V 100 C; setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
