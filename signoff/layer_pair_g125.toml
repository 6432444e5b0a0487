# ==============================================================================
# layer_pair_g125.toml
# Sign-off configuration of the 125 MHz grade's partition (release 2.0)
# ==============================================================================
#
# The partition's RTL is release 1.0's; its testbench is the grade's top-level
# bench (release 1.3's with the grade's patch) at clk 8.000 ns, judged at the
# instance dut.u_pair0 (`make g125-src`). The layout is the grade's own, laid
# out anew with clk at 8.000 ns in release 1.3's outline (`make g125-layout`).

include = "signoff/layer_pair_g125.limits.toml"
design  = "$design"

[vars]
# the grade's partition design file, clk at 8.000 ns
design = "build/g125/src/layer_pair.json"

[files]
synth = "build/g125/layout/layer_pair/1_synth.v"
def   = "build/g125/layout/layer_pair/layer_pair.def"
gds   = "build/g125/layout/layer_pair/layer_pair.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# The kit's behaviour, with one stuck bit a macro on request, for the MBIST
# fail-path runs of the testbench
model = ["tb/ihp_sram_2p_512x32_model.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The partition's share of each path across its edge at 8.000 ns, as derived
# in its constraints; the top holds the specification's port budgets.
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
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stall"
input_ns = [0.0, 5.0]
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
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Scan and spares
# ------------------------------------------------------------------------------

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chains' ends, where the top's chain continues on another clock branch"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# clk at 8.000 ns in function, capture and MBIST; scan shift stays at 40 ns
[[mode]]
name = "func"
sdc  = ["constraints/layer_pair.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/layer_pair.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "scan_capture"
sdc  = ["constraints/layer_pair.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "mbist"
sdc  = ["constraints/layer_pair.sdc"]
vars = { CLK_PERIOD = "8.0" }
