# ==============================================================================
# layer_pair_spares.toml
# Sign-off configuration of the 1.2 partition with spare cells
# ==============================================================================

include = "signoff/layer_pair.limits.toml"
design  = "designs/layer_pair.json"

[files]
synth = "build/layer_pair/1_synth.v"
def   = "build/spares/layer_pair/layer_pair.def"
gds   = "build/spares/layer_pair/layer_pair.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# The kit's behaviour, with one stuck bit a macro on request, for the MBIST
# fail-path runs of the testbench
model = ["tb/ihp_sram_2p_512x32_model.sv"]


# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The partition's share of each path across its edge, as derived in its
# constraints; the top holds the specification's port budgets.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hit_valid*"
input_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hit_data*"
input_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hit_ready*"
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stall"
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chains' ends, where the top's chain continues on another clock branch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/layer_pair.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/layer_pair.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/layer_pair.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/layer_pair.sdc"]

# ------------------------------------------------------------------------------
# Spare groups against release 1.0
# ------------------------------------------------------------------------------

[frozen]
start  = "build/layer_pair/layer_pair.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1"]
except = ["spare_g*"]
reason = "the spare groups and their tie nets are new: each spare flop is a clock-pin sink on its group's tie net, and each tie net is new wiring"


# Bounds from the first trial: 29 groups of 19 cells, of which the two diodes
# and the tiehi have no net and count as fill, so 29 x 16 cells are added;
# the only rerouted nets are the 29 tie nets.
[[goal]]
figure = "cells_added"
max = 464

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 29
