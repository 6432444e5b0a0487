# hitorg_s256: the 256-superstrip derivative of the road hit organizer, top level with four layer_pair_s256 partitions.
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 14,000 instances of the top level, partitions excluded
cells = 28000

[limits]
# top share of the static drop (2% per rail at 1.25 times the larger of
# full-load and all-macro MBIST power is 1.6% at the measured power: 1.1% here, 0.5% in the partition)
ir_drop_pct = 1.1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# ---------------------------------------------------------------- clocks
# clk 117.6 MHz, pclk 50 MHz, tck 10 MHz, mutually asynchronous; scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------- port budgets
[[timing.port]]
name = "hit_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "spill_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "road_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pkt_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tap_*"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# ---------------------------------------------------------------- every other port (clocks and resets)
[[timing.port]]
name = "*"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
driver = "sg13g2_buf_2"
load_ff = 20

# ---------------------------------------------------------------- goals
# packets at one road per cycle: 552 bits x 117.6 MHz
[[goal]]
figure = "bench_packet_gbps"
min = 64.9

# road accepted to packet presented, without backpressure
[[goal]]
figure = "bench_road_latency_cycles"
max = 9

# MBIST of all 17 macros, start to done, in clk cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# MBIST started through the TAP, start to done, in clk cycles
[[goal]]
figure = "bench_mbist_tap_cycles"
max = 12000
