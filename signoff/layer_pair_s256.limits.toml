# layer_pair_s256: the partition of the 256-superstrip derivative, placed four times in hitorg_s256.
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 27,000 instances of one partition at 256 superstrips per layer
cells = 54000

[limits]
# partition share of the static drop (2% per rail at 1.25 times the larger of
# full-load and all-macro MBIST power is 1.6% at the measured power: 0.5% here, 1.1% at the top)
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk: 117.6 MHz in function, capture and MBIST, 25 MHz in scan shift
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
name = "*"
uncertainty_ns = [0.05, 0.25]
