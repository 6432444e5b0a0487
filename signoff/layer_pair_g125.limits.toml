# layer_pair_g125: the partition of the 125 MHz grade, placed four times in hitorg_g125.
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 18,000 instances of one partition
cells = 36000

[limits]
# partition share of the static drop (2% per rail at 1.25 times the larger of
# full-load and all-macro MBIST power is 1.6% at the measured power: 0.5% here, 1.1% at the top)
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk: 125 MHz in function, capture and MBIST, 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------- goals
# the outline of the 117.6 MHz part, kept so that the grade is a drop-in die: 1,491.84 x 1,213.38 um
[[goal]]
figure = "die_area_um2"
max = 1811000
