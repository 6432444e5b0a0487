# ==============================================================================
# hitorg_g125.toml
# Sign-off configuration of the 125 MHz grade's top level (release 2.0)
# ==============================================================================
#
# The grade has release 1.3's function: release 1.0's sources with the patches
# of releases 1.1 and 1.3, and the grade's testbench patch, which lets pclk and
# tck drift against clk at any clk period (`make g125-src`). This configuration
# serves the checks on the sources; the layout's files, partition views,
# structure, crossings and modes follow with the grade's layout.

include = "signoff/hitorg_g125.limits.toml"
design  = "$design"

[vars]
# the grade's design file, clk at 8.000 ns; another may be named with -D design=...
design = "build/g125/src/design.json"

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
hold = { scan_en = 0, "layer_pair/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
