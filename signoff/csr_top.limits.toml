# csr_top: the specification's limits for the top level

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                     # top-level cells without the partitions: twice the 30,000 estimate

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% static drop; a partition holds 1%

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0                # longest bound on a crossing between clk and ring_clk or an asynchronous input

# Clocks: main and ring in functional mode, both at 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Ports: samples from the down-converter
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.1, 2.9]

# Ports: stream to the recorder framer, rec_ready included
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.1, 2.6]
output_ns = [0.0, 2.6]

# Ports: configuration ring on ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]

# Ports: scan, 40% of the period outside, as the ring has at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Ports: functional ports during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Ports: drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Outline: a 4:1 strip
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.98
max = 4.02

# Throughput and fixed latencies, from the bench's workload
[[goal]]
figure = "bench_beats_per_1023_cycles"
min = 800

[[goal]]
figure = "bench_max_bin_latency_cycles"
max = 14

[[goal]]
figure = "bench_max_pass_cycles"
max = 29

# Outline at RTL freeze: 5,912.16 x 1,477.98 um; the strip never grows
[[goal]]
figure = "die_area_um2"
max = 8738060
