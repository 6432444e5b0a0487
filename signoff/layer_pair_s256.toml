# ==============================================================================
# layer_pair_s256.toml
# Sign-off configuration of the 256-superstrip derivative's partition
# ==============================================================================
#
# The partition's RTL is release 1.3's copy with NSS = 256; its testbench is
# the derivative's top-level bench, judged at the instance dut.u_pair0
# (`make s256-src`). The layout is the derivative's own, in the outline that
# the sizing rule gives at NSS = 256 (`make s256-layout`).

include = "signoff/layer_pair_s256.limits.toml"
design  = "$design"

[vars]
# the derivative's partition design file
design = "build/s256/src/layer_pair.json"
# the final layout; a trial names an earlier DEF with -D layout_def=...
layout_def = "build/s256/layout/layer_pair/layer_pair.def"

[files]
synth = "build/s256/layout/layer_pair/1_synth.v"
def   = "$layout_def"
gds   = "build/s256/layout/layer_pair/layer_pair.gds"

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

# The partition's share of each path across its edge, group by group, as
# s256/port_budgets.tcl gives them to its constraints; the top holds the
# specification's port budgets.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hit_valid*"
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hit_data*"
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hit_ready*"
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stall"
input_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hit_hold"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "state_clear"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "eoe_hold*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "layer_eoe*"
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "layer_open*"
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "spill_created*"
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "range_error*"
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "busy"
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "road_*"
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bucket_*"
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "spill_ready"
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "spill_valid"
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "spill_data*"
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mbist_cmd*"
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mbist_fail*"
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 4.5]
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
name = "scan_in*"
input_ns = [0.0, 4.5]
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
# Scan and spares
# ------------------------------------------------------------------------------

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chains' ends, where the top's chain continues on another clock branch"

# At NSS = 256 every 8-bit superstrip ID is in range, so range_error is 0 in
# every cycle. Synthesis keeps each layer's range_error_q, whose input is then
# constant, so the outputs are driven by a register and are no constant
# output to the structure check; an allowance for them would match nothing
# and fail the check (run R28).

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# clk at 8.503 ns, 40 ns in scan shift; the derivative's own port budgets
[[mode]]
name = "func"
sdc  = ["constraints/layer_pair.sdc"]
vars = { PORT_BUDGETS = "s256/port_budgets.tcl" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/layer_pair.sdc"]
vars = { PORT_BUDGETS = "s256/port_budgets.tcl" }

[[mode]]
name = "scan_capture"
sdc  = ["constraints/layer_pair.sdc"]
vars = { PORT_BUDGETS = "s256/port_budgets.tcl" }

[[mode]]
name = "mbist"
sdc  = ["constraints/layer_pair.sdc"]
vars = { PORT_BUDGETS = "s256/port_budgets.tcl" }
