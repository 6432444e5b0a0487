# ==============================================================================
# layer_pair_g125.toml
# Sign-off configuration of the 125 MHz grade's partition (release 2.0)
# ==============================================================================
#
# The partition's RTL is release 1.0's; its testbench is the grade's top-level
# bench (release 1.3's with the grade's patch) at clk 8.000 ns, judged at the
# instance dut.u_pair0 (`make g125-src`). This configuration serves the checks
# on the sources; the layout's files, port budgets and modes follow with the
# grade's layout.

include = "signoff/layer_pair_g125.limits.toml"
design  = "$design"

[vars]
# the grade's partition design file, clk at 8.000 ns
design = "build/g125/src/layer_pair.json"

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
