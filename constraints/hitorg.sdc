# ==============================================================================
# hitorg.sdc
# Top-level constraints for every mode
# ==============================================================================

# The sign-off names the mode (func, scan_shift, scan_capture, mbist) in
# SIGNOFF_MODE, and a flow may name one in sdc_mode. Without either, synthesis
# and layout get the layout mode, in which test_mode and scan_en stay free so
# that the shift paths are repaired for hold too.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {[info exists ::sdc_mode]} { set mode $::sdc_mode }
if {$mode ni {func scan_shift scan_capture mbist layout}} {
    error "hitorg.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk runs at 8.503 ns (117.6 MHz) in function, capture and MBIST; a speed
# grade names its period in CLK_PERIOD, a Tcl or environment variable (the
# 125 MHz grade: 8.0). Scan shift, pclk and tck keep their periods.
set clk_period_ns 8.503
if {[info exists ::env(CLK_PERIOD)]} { set clk_period_ns $::env(CLK_PERIOD) }
if {[info exists ::CLK_PERIOD]} { set clk_period_ns $::CLK_PERIOD }
if {![string is double -strict $clk_period_ns] || $clk_period_ns <= 0.0} {
    error "hitorg.sdc: CLK_PERIOD $clk_period_ns is not a period in ns"
}
set clk_period  [expr {$mode eq "scan_shift" ? 40.0 : $clk_period_ns}]
set pclk_period [expr {$mode eq "scan_shift" ? 40.0 : 20.0}]
set tck_period  100.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck  -period $tck_period  [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test mode and scan enable
# ------------------------------------------------------------------------------

# test_mode is the output of one TAP register, named as synthesis writes it.
if {$mode ne "layout"} {
    set test_mode_pin [get_pins {u_tap_controller.test_mode_q*/Q}]
}

switch $mode {
    func - mbist {
        # The TAP's SCAN_MODE decode is low outside production test, so the
        # reset bypass and the macro enable gating stay out of these modes.
        set_case_analysis 0 $test_mode_pin
        # The tester ties scan_en low in functional use and during MBIST.
        set_case_analysis 0 [get_ports scan_en]
    }
    scan_shift {
        # SCAN_MODE is loaded through the TAP before the first shift. scan_en
        # stays free, so that its tree to every SE pin, clock gate and macro
        # enable is timed against its shift budget.
        set_case_analysis 1 $test_mode_pin
    }
    scan_capture {
        # SCAN_MODE stays loaded through the capture cycles.
        set_case_analysis 1 $test_mode_pin
        # Capture cycles run the functional data inputs at speed.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

# The block's timing views are written without the drivers, which the views
# would otherwise count into every arc.
if {!([info exists ::sdc_no_drivers] && $::sdc_no_drivers)} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. The data
# ports keep theirs in the modes that run them at speed, the scan ports in
# shift, and the TAP in every mode; the layout mode takes all of them.
source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]
set at_tck  [at_mean_arrival tck]
set at_speed [expr {$mode ne "scan_shift"}]
set shifting [expr {$mode in {scan_shift layout}}]

# ------------------------------------------------------------------------------
# clk: hits
# ------------------------------------------------------------------------------

if {$at_speed} {
    set hit_inputs  [get_ports {hit_valid[*] hit_data[*]}]
    set hit_outputs [get_ports {hit_ready[*]}]
    set_input_delay  {*}$at_clk -max 4.3 $hit_inputs
    set_input_delay  {*}$at_clk -min 0.0 $hit_inputs
    set_output_delay {*}$at_clk -max 4.3 $hit_outputs
    set_output_delay {*}$at_clk -min 0.0 $hit_outputs
}

# ------------------------------------------------------------------------------
# clk: spill
# ------------------------------------------------------------------------------

if {$at_speed} {
    set spill_inputs  [get_ports spill_ready]
    set spill_outputs [get_ports {spill_valid spill_data[*]}]
    set_input_delay  {*}$at_clk -max 4.3 $spill_inputs
    set_input_delay  {*}$at_clk -min 0.0 $spill_inputs
    set_output_delay {*}$at_clk -max 4.3 $spill_outputs
    set_output_delay {*}$at_clk -min 0.0 $spill_outputs
}

# ------------------------------------------------------------------------------
# clk: roads
# ------------------------------------------------------------------------------

if {$at_speed} {
    set road_inputs  [get_ports {road_valid road_eoe road_data[*]}]
    set road_outputs [get_ports road_ready]
    set_input_delay  {*}$at_clk -max 3.0 $road_inputs
    set_input_delay  {*}$at_clk -min 0.0 $road_inputs
    set_output_delay {*}$at_clk -max 3.0 $road_outputs
    set_output_delay {*}$at_clk -min 0.0 $road_outputs
}

# ------------------------------------------------------------------------------
# clk: packets
# ------------------------------------------------------------------------------

if {$at_speed} {
    set packet_inputs  [get_ports pkt_ready]
    set packet_outputs [get_ports {pkt_valid pkt_eoe pkt_data[*]}]
    set_input_delay  {*}$at_clk -max 3.8 $packet_inputs
    set_input_delay  {*}$at_clk -min 0.0 $packet_inputs
    set_output_delay {*}$at_clk -max 3.8 $packet_outputs
    set_output_delay {*}$at_clk -min 0.0 $packet_outputs
}

# ------------------------------------------------------------------------------
# clk: scan
# ------------------------------------------------------------------------------

if {$shifting} {
    set scan_inputs  [get_ports {scan_en scan_in[*]}]
    set scan_outputs [get_ports {scan_out[*]}]
    set_input_delay  {*}$at_clk -max 18.0 $scan_inputs
    set_input_delay  {*}$at_clk -min 0.0  $scan_inputs
    set_output_delay {*}$at_clk -max 18.0 $scan_outputs
    set_output_delay {*}$at_clk -min 0.0  $scan_outputs
}

if {$mode eq "layout"} {
    # Shift runs at 40 ns, which five periods of the functional clk cover, so
    # the scan ports keep their shift budget within five cycles, also where
    # scan_en reaches the pclk registers.
    set_max_delay [expr {5 * $clk_period}] -from $scan_inputs
    set_max_delay [expr {5 * $clk_period}] -to $scan_outputs
}

if {!$shifting} {
    # The tester drives scan_in and reads scan_out only while the chains shift,
    # and their registers hold functional data here, so both are bounded by
    # one period in place of a budget.
    set_max_delay $clk_period -from [get_ports {scan_in[*]}]
    set_max_delay $clk_period -to [get_ports {scan_out[*]}]
}

# ------------------------------------------------------------------------------
# clk: reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through reset_sync, and in
# test mode it reaches the asynchronous resets directly, so its paths are
# bounded by one clk period from the pin and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# pclk: APB
# ------------------------------------------------------------------------------

if {$at_speed} {
    set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
    set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
    set_input_delay  {*}$at_pclk -max 9.0 $apb_inputs
    set_input_delay  {*}$at_pclk -min 0.0 $apb_inputs
    set_output_delay {*}$at_pclk -max 9.0 $apb_outputs
    set_output_delay {*}$at_pclk -min 0.0 $apb_outputs
}

# ------------------------------------------------------------------------------
# pclk: reset
# ------------------------------------------------------------------------------

# presetn is asserted asynchronously and released through reset_sync, so its
# paths are bounded by one pclk period from the pin and have no hold check.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# tck: TAP
# ------------------------------------------------------------------------------

set tap_inputs  [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set_input_delay  {*}$at_tck -max 45.0 $tap_inputs
set_input_delay  {*}$at_tck -min 0.0  $tap_inputs
set_output_delay {*}$at_tck -max 45.0 $tap_outputs
set_output_delay {*}$at_tck -min 0.0  $tap_outputs

# ------------------------------------------------------------------------------
# tck: reset
# ------------------------------------------------------------------------------

# trst_n resets the TAP asynchronously on both edges, as IEEE 1149.1 asks, so
# its paths are bounded by one tck period and have no hold check.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ------------------------------------------------------------------------------
# Data ports in scan shift
# ------------------------------------------------------------------------------

if {$mode eq "scan_shift"} {
    # While the chains shift, the tester holds the data inputs and ignores the
    # data outputs, and the registers behind them carry scan data, so these
    # ports are bounded by one shift period in place of their budgets.
    set_max_delay $clk_period -from [get_ports {hit_valid[*] hit_data[*] spill_ready road_valid \
        road_eoe road_data[*] pkt_ready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
    set_max_delay $clk_period -to [get_ports {hit_ready[*] spill_valid spill_data[*] road_ready \
        pkt_valid pkt_eoe pkt_data[*] apb_prdata[*] apb_pready apb_pslverr}]
}

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# clk, pclk and tck are asynchronous. Every crossing goes through sync_2ff or
# carries held data behind a synchronized flag, so each is bounded by one
# period of the faster clock without clock latency, and has no hold check.
# pclk and tck meet only through clk, so they need no bound of their own.

# clk and pclk, except in scan shift, where both come from one tester clock
# and a chain passes from one to the other through a lockup latch
if {$mode ne "scan_shift"} {
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

if {$mode eq "scan_shift"} {
    # While the chains shift, every scan flop takes SCD, so the functional
    # crossings between clk and pclk, which end at D pins, carry nothing. The
    # cells' D checks have no condition on SCE, so these paths lose their hold
    # check and keep one shift period as their bound; the chain's own
    # crossing, through its lockup latch to an SCD pin, is timed in full.
    set clk_data  {}
    set pclk_data {}
    foreach {clock pins} {clk clk_data pclk pclk_data} {
        foreach cell [all_registers -clock $clock -edge_triggered] {
            lappend $pins {*}[get_pins -quiet "[get_full_name $cell]/D"]
        }
    }
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to $clk_data
    set_false_path -hold -from [get_clocks pclk] -to $clk_data
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $pclk_data
    set_false_path -hold -from [get_clocks clk] -to $pclk_data
}

# clk and tck: MBIST start, status and test mode between the TAP and the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
