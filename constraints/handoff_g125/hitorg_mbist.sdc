# ==============================================================================
# hitorg_mbist.sdc
# 125 MHz grade constraints for chip integration, MBIST mode
# ==============================================================================

# The port budgets count from the register nearest each clock's mean arrival
# on the final layout, which -reference_pin names. The hand-off rewrites these
# names for every new layout, so a copy from the hand-off folder matches it.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 8.000 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]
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

# MBIST runs from APB or the TAP with SCAN_MODE unloaded and scan_en held low,
# so its constraints are those of the functional mode.
set_case_analysis 0 [get_pins {u_tap_controller.test_mode_q*/Q}]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# clk: hits
# ------------------------------------------------------------------------------

set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 4.3 [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0 [get_ports {hit_valid[*] hit_data[*]}]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 4.3 [get_ports {hit_ready[*]}]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0 [get_ports {hit_ready[*]}]

# ------------------------------------------------------------------------------
# clk: spill
# ------------------------------------------------------------------------------

set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 4.3 [get_ports spill_ready]
set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0 [get_ports spill_ready]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 4.3 [get_ports {spill_valid spill_data[*]}]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0 [get_ports {spill_valid spill_data[*]}]

# ------------------------------------------------------------------------------
# clk: roads
# ------------------------------------------------------------------------------

set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 3.0 [get_ports {road_valid road_eoe road_data[*]}]
set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0 [get_ports {road_valid road_eoe road_data[*]}]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 3.0 [get_ports road_ready]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0 [get_ports road_ready]

# ------------------------------------------------------------------------------
# clk: packets
# ------------------------------------------------------------------------------

set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 3.8 [get_ports pkt_ready]
set_input_delay  -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0 [get_ports pkt_ready]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -max 3.8 [get_ports {pkt_valid pkt_eoe pkt_data[*]}]
set_output_delay -clock clk -reference_pin [get_pins {scan_lockup_1_0/GATE_N}] -min 0.0 [get_ports {pkt_valid pkt_eoe pkt_data[*]}]

# ------------------------------------------------------------------------------
# clk: scan
# ------------------------------------------------------------------------------

# The tester drives scan_in and reads scan_out only while the chains shift,
# and their registers hold functional data here, so both are bounded by one
# clk period in place of a budget.
set_max_delay 8.000 -from [get_ports {scan_in[*]}]
set_max_delay 8.000 -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# clk: reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through reset_sync, so its
# paths are bounded by one clk period from the pin and have no hold check.
set_max_delay 8.000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# pclk: APB
# ------------------------------------------------------------------------------

set_input_delay  -clock pclk -reference_pin [get_pins {u_apb_registers.req_word_q[1]$_DFFE_PP0P_/CLK}] -max 9.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay  -clock pclk -reference_pin [get_pins {u_apb_registers.req_word_q[1]$_DFFE_PP0P_/CLK}] -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay -clock pclk -reference_pin [get_pins {u_apb_registers.req_word_q[1]$_DFFE_PP0P_/CLK}] -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay -clock pclk -reference_pin [get_pins {u_apb_registers.req_word_q[1]$_DFFE_PP0P_/CLK}] -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# ------------------------------------------------------------------------------
# pclk: reset
# ------------------------------------------------------------------------------

# presetn is asserted asynchronously and released through reset_sync, so its
# paths are bounded by one pclk period from the pin and have no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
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
# Clock domain crossings
# ------------------------------------------------------------------------------

# clk, pclk and tck are asynchronous. Every crossing goes through sync_2ff or
# carries held data behind a synchronized flag, so each is bounded by one clk
# period without clock latency and has no hold check. pclk and tck meet only
# through clk.

# clk and pclk: APB requests, responses and the reset flags
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk and tck: MBIST start, status and test mode between the TAP and the core
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
