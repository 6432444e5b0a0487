# ==============================================================================
# hitorg_spill_count.toml
# Sign-off configuration of release 1.1's top, the spill counter ECO
# ==============================================================================

include = "signoff/hitorg.limits.toml"
design  = "build/eco_spill_count/src/design.json"

[files]
synth = "build/eco_spill_count/1_synth.v"
def   = "build/eco_spill_count/final.def"
gds   = "build/eco_spill_count/final.gds"
# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# The kit's behaviour, with one stuck bit a macro on request, for the MBIST
# fail-path runs of the testbench
model = ["tb/ihp_sram_2p_512x32_model.sv"]

[[macro]]
name = "layer_pair"
lef  = "build/layer_pair/layer_pair.lef"
gds  = "build/layer_pair/layer_pair.gds"
report = "build/signoff/layer_pair/report.json"
lib  = { slow = "build/layer_pair/layer_pair_slow.lib", typical = "build/layer_pair/layer_pair_typ.lib", fast = "build/layer_pair/layer_pair_fast.lib" }

# ------------------------------------------------------------------------------
# Structure and scan
# ------------------------------------------------------------------------------

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain enters a partition or changes from pclk to clk"

[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]",
    "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
    "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
    "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
    "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
    "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "registers are word aligned, and apb_pwdata is read only at CONTROL bit 0 and STATUS bits 3 and 4, the writable bits"

[[inserted]]
hold = { scan_en = 0, "layer_pair/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.ack_q", "u_apb_registers.req_q", "u_tap_controller.flag_q", "u_tap_controller.start_ack_q", "u_tap_controller.start_req_q", "u_tap_controller.taken_q"]
reason = "request and acknowledge toggles between pclk, tck and clk, each through sync_2ff"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_rst_sync.stage1_q", "u_rst_sync.stage2_q"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["presetn"]
to = ["u_preset_sync.stage1_q", "u_preset_sync.stage2_q"]
reason = "presetn is asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_registers.clk_up_q", "u_apb_registers.pclk_up_q", "u_tap_controller.clk_up_q", "u_tap_controller.tck_up_q"]
reason = "each domain's out-of-reset flag reaches the other domains through sync_2ff on both edges"

[[crossing]]
scheme = "qualified"
from = ["u_tap_controller.held_q"]
to = ["u_tap_controller.status_q"]
reason = "MBIST status held in the clk domain and taken into tck only after the synchronized flag; an rst_n assertion clears it at any time, so one copy taken at that edge can mix two states (release 1.4 mends it)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.response_ok_q", "u_apb_registers.read_data_q"]
to = ["u_apb_registers.prdata_q", "u_apb_registers.pslverr_q", "u_apb_registers.start_pending_q"]
reason = "clk-side read data and response held until the synchronized acknowledge; an rst_n assertion clears them at any time, so an answer taken at that edge can be partly cleared (release 1.4 mends it)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.req_wdata_q", "u_apb_registers.req_word_q", "u_apb_registers.req_write_q"]
to = ["u_apb_registers.clear_ignored_q", "u_apb_registers.clear_rejected_q", "u_apb_registers.read_data_q", "u_apb_registers.start_q"]
reason = "pclk-side request address and data held until the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously on both edges of trst_n; the TAP's clk-side requests pass through sync_2ff"

[[crossing]]
scheme = "other"
modes = ["scan_shift", "scan_capture"]
from = ["presetn", "rst_n", "trst_n"]
reason = "in test mode the reset ports reach every asynchronous reset directly, so the tester controls them"

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["hit_valid", "hit_data", "spill_ready", "road_valid", "road_eoe", "road_data", "pkt_ready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
reason = "while the chains shift the tester holds the data inputs, and it applies them against clk and pclk for each capture, which scan capture mode times"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hitorg.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/hitorg.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/hitorg.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/hitorg.sdc"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules take over an hour on this die; a release of over
# 10,000 cells leaves them out too.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# ECO against release 1.0
# ------------------------------------------------------------------------------

[frozen]
start  = "build/hitorg/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_*_", "fanout*", "load_slew*", "max_cap*", "rebuffer*", "remap*",
          "u_spill_arbiter.spill_count_q*", "eco_clock_leaf_*"]
reason = "the replaced cones' gates and the repair buffers among them are removed (the ECO lists them in reports/eco_removed.txt); the counter's flops are new sinks of the clk tree, and a new leaf buffer takes those for which no leaf within reach has room under the fanout limit of 8"

# Bounds from the trials. The first added 686 cells (610 of the new cones and
# flops, 73 repair buffers, 3 leaf buffers) and rerouted 1,937 nets, but its
# new read decode left the top's setup slack at 0.549 ns. The repair on
# extracted wires that followed adds 133 buffers and sizes new cells, which
# keeps release 1.0's 0.738 ns: 819 cells added and 2,085 nets rerouted.
[[goal]]
figure = "cells_added"
max = 850

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2200
