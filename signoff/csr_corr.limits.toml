# csr_corr: the specification's limits for one correlator partition

kind = "block"
kit = "ihp-sg13g2"
cells = 52000                     # twice the 26,000 estimate for one partition

[limits]
ir_drop_pct = 1.0                 # the partition's share of the 3% static drop; the top holds 2%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: main in functional mode, 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline at RTL freeze: 998.88 x 860 um, 62% utilization
[[goal]]
figure = "die_area_um2"
max = 859040
