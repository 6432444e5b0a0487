# ==============================================================================
# hitorg_scan_shift.sdc
# 125 MHz grade constraints for chip integration, scan shift
# ==============================================================================

# The port budgets count from the register nearest each clock's mean arrival
# on the final layout, which -reference_pin names. The hand-off rewrites these
# names for every new layout, so a copy from the hand-off folder matches it.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester shifts clk and pclk at 25 MHz from one clock, in phase.
create_clock -name clk  -period 40.0  [get_ports clk]
create_clock -name pclk -period 40.0  [get_ports pclk]
create_clock -name tck  -period 100.0 [get_ports tck]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test mode and scan enable
# ------------------------------------------------------------------------------

# SCAN_MODE is loaded through the TAP before the first shift. scan_en stays
# free, so that its tree is timed against its budget.
set_case_analysis 1 [get_pins {u_tap_controller.test_mode_q*/Q}]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# clk: scan
# ------------------------------------------------------------------------------

# The scan ports count from clk, also where scan_en and a chain reach the
# pclk registers, since both clocks come from the tester's one clock here.
set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 18.0 [get_ports {scan_en scan_in[*]}]
set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0  [get_ports {scan_en scan_in[*]}]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 18.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0  [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# clk: reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through reset_sync, and in
# test mode it reaches the asynchronous resets directly, so its paths are
# bounded by one clk period from the pin and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# pclk: reset
# ------------------------------------------------------------------------------

# presetn reaches the asynchronous resets of pclk directly in test mode, so
# its paths are bounded by one pclk period from the pin and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# tck: TAP
# ------------------------------------------------------------------------------

set_input_delay  -clock tck -reference_pin [get_pins {u_tap_controller.start_req_q$_DFFE_PN0P_/CLK}] -max 45.0 [get_ports {tap_tms tap_tdi}]
set_input_delay  -clock tck -reference_pin [get_pins {u_tap_controller.start_req_q$_DFFE_PN0P_/CLK}] -min 0.0  [get_ports {tap_tms tap_tdi}]
set_output_delay -clock tck -reference_pin [get_pins {u_tap_controller.start_req_q$_DFFE_PN0P_/CLK}] -max 45.0 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay -clock tck -reference_pin [get_pins {u_tap_controller.start_req_q$_DFFE_PN0P_/CLK}] -min 0.0  [get_ports {tap_tdo tap_tdo_en}]

# ------------------------------------------------------------------------------
# tck: reset
# ------------------------------------------------------------------------------

# trst_n resets the TAP asynchronously on both edges, as IEEE 1149.1 asks, so
# its paths are bounded by one tck period and have no hold check.
set_max_delay 100.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ------------------------------------------------------------------------------
# Data ports
# ------------------------------------------------------------------------------

# While the chains shift, the tester holds the data inputs and ignores the
# data outputs, and the registers behind them carry scan data, so these ports
# are bounded by one shift period in place of their budgets.
set_max_delay 40.0 -from [get_ports {hit_valid[*] hit_data[*] spill_ready road_valid road_eoe road_data[*] pkt_ready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_max_delay 40.0 -to [get_ports {hit_ready[*] spill_valid spill_data[*] road_ready pkt_valid pkt_eoe pkt_data[*] apb_prdata[*] apb_pready apb_pslverr}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# clk and pclk: every scan flop takes SCD while the chains shift, so the
# functional crossings, which end at D pins, carry nothing. The cells' D
# checks have no condition on SCE, so these paths lose their hold check and
# keep one shift period as their bound. The chain's own crossing, through its
# lockup latch to an SCD pin, is timed in full.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks pclk] -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "lib_pin_name == D"]

# clk and tck: MBIST start, status and test mode between the TAP and the core,
# asynchronous and each through sync_2ff or behind a synchronized flag, so
# bounded by one clk period without clock latency and with no hold check
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
