# ==============================================================================
# layer_pair.sdc
# Partition constraints for every mode
# ==============================================================================

# The sign-off names the mode (func, scan_shift, scan_capture, mbist) in
# SIGNOFF_MODE, and a flow may name one in sdc_mode. Without either, synthesis
# and layout get the layout mode, in which test_mode and scan_en stay free so
# that the shift paths are repaired for hold and scan_en gets its buffer tree.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {[info exists ::sdc_mode]} { set mode $::sdc_mode }
if {$mode ni {func scan_shift scan_capture mbist layout}} {
    error "layer_pair.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# clk runs at 8.503 ns (117.6 MHz) in function, capture and MBIST; a speed
# grade names its period in CLK_PERIOD, a Tcl or environment variable (the
# 125 MHz grade: 8.0). Scan shift stays at 40 ns.
set clk_period_ns 8.503
if {[info exists ::env(CLK_PERIOD)]} { set clk_period_ns $::env(CLK_PERIOD) }
if {[info exists ::CLK_PERIOD]} { set clk_period_ns $::CLK_PERIOD }
if {![string is double -strict $clk_period_ns] || $clk_period_ns <= 0.0} {
    error "layer_pair.sdc: CLK_PERIOD $clk_period_ns is not a period in ns"
}
set period [expr {$mode eq "scan_shift" ? 40.0 : $clk_period_ns}]
create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

if {$mode ne "layout"} {
    # test_mode comes from the SCAN_MODE instruction of the TAP and is static in
    # every mode, so it is held by case analysis: 1 for scan, 0 for function and MBIST.
    set test_mode_value [expr {$mode in {scan_shift scan_capture} ? 1 : 0}]
    set_case_analysis $test_mode_value [get_ports test_mode]

    # scan_en is held low outside scan shift. In shift it stays free, so that
    # its tree to every SE pin, clock gate and macro enable is timed.
    if {$mode ne "scan_shift"} {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ------------------------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------------------------

# Inputs are driven by the top's repeaters, and outputs see about 100 um of wire
# and a repeater. Timing views are written without the drivers (sdc_no_drivers),
# because a view would otherwise count the driving cell into every arc.
set clock_port   [get_ports clk]
set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

if {!([info exists ::sdc_no_drivers] && $::sdc_no_drivers)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_port
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.02 $data_outputs

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# A register-to-register path across the partition edge has 8.503 - 0.25 =
# 8.25 ns. The top's share, at the slow corner with 5% derate:
#
#   path                               register  wire              skew    logic   need
#   E0, control and MBIST registers    0.5 ns    3 mm x 0.4 ns/mm  0.3 ns  -       2.0 ns
#   packet stage to stall              0.5 ns    6 mm x 0.4 ns/mm  0.3 ns  -       3.2 ns
#   top reset synchronizer to rst_n    0.5 ns    3 mm x 0.4 ns/mm  0.3 ns  -       2.0 ns
#   partition pin to E5 and top logic  0.2 ns    3 mm x 0.4 ns/mm  0.3 ns  1.2 ns  2.9 ns
#   die edge to hit pins               the specification's 4.3 ns, the top's
#                                      port buffer, its hold delay cell
#                                      (0.74 ns) and 20 um of wire, with
#                                      0.25 ns to spare                         5.4 ns
#
# The partition's own side is a port buffer, the first register and at most a
# few gates (about 1.5 ns), or the reset tree to all 4,200 registers (about
# 3.7 ns with recovery). The budgets below leave each level at least 1 ns over
# these needs. Delays count from the mean clock arrival at the registers.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# At 8.000 ns a path across the edge has 7.75 ns. The hit budget stays, since
# the specification's 4.3 ns at the die edge are the neighbours' and the top's
# measured share is 5.13 ns; the other budgets give the top 0.5 ns less and
# keep the partition's share of 8.25 ns, as derived in the specification.
# A part that derives its budgets group by group names them in a file of its
# own (PORT_BUDGETS, a Tcl or environment variable), which sets every group.
set budget_file ""
if {[info exists ::env(PORT_BUDGETS)]} { set budget_file $::env(PORT_BUDGETS) }
if {[info exists ::PORT_BUDGETS]} { set budget_file $::PORT_BUDGETS }
if {$budget_file ne ""} {
    source $budget_file
} elseif {$clk_period_ns == 8.503} {
    set budget_top_registers 4.5
    set budget_reset         3.5
    set budget_stall         5.5
    set budget_to_top        4.5
    set budget_hits          5.4
} elseif {$clk_period_ns == 8.0} {
    set budget_top_registers 4.0
    set budget_reset         3.0
    set budget_stall         5.0
    set budget_to_top        4.0
    set budget_hits          5.4
} else {
    error "layer_pair.sdc: no port budgets derived for a clk period of $clk_period_ns ns"
}

# Released parts give one budget to every input from the top's registers and
# one to every output toward the top.
if {$budget_file eq ""} {
    foreach group {test sequence_in road spill_in mbist_in} {
        set budget_$group $budget_top_registers
    }
    foreach group {sequence_out bucket spill_out mbist_out} {
        set budget_$group $budget_to_top
    }
}
foreach group {reset test hits sequence_in sequence_out road bucket stall spill_in spill_out mbist_in mbist_out} {
    if {![info exists budget_$group]} {
        error "layer_pair.sdc: no budget for the port group $group"
    }
}

# Each chain enters from a lockup latch of the top and leaves through one of
# its own, and both latches pass their bit at the falling edge. In shift
# (40 ns) scan_in therefore arrives half a period late, and scan_out must be
# out 5 ns after its latch opens, which leaves the top 15 ns to its next flop.
# In the other modes the latch opens at 4.25 ns, so the top keeps 3 ns of the
# second half period for its wire.
set budget_scan_in  [expr {$mode eq "scan_shift" ? 20.0 : $budget_test}]
set budget_scan_out [expr {$mode eq "scan_shift" ? 15.0 : 3.0}]


# Reset from the top's synchronizer
set_input_delay {*}$outside -max $budget_reset [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test controls
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $budget_test $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# In shift scan_en has the block's 18 ns at the die edge and 2 ns for the
# top's tree to this pin.
if {$mode eq "scan_shift"} {
    set_input_delay {*}$outside -max 20.0 [get_ports scan_en]
}

# Hits, south edge
set hit_inputs  [get_ports {hit_valid[*] hit_data[*]}]
set hit_outputs [get_ports {hit_ready[*]}]
set_input_delay  {*}$outside -max $budget_hits $hit_inputs
set_input_delay  {*}$outside -min 0.0 $hit_inputs
set_output_delay {*}$outside -max $budget_hits $hit_outputs
set_output_delay {*}$outside -min 0.0 $hit_outputs

# Hit hold, state clear and end-of-event hold from the top's sequencer
set sequence_inputs  [get_ports {hit_hold state_clear eoe_hold[*]}]
set sequence_outputs [get_ports {layer_eoe[*] layer_open[*] spill_created[*] spill_created_tag[*] range_error[*] busy}]
set_input_delay  {*}$outside -max $budget_sequence_in $sequence_inputs
set_input_delay  {*}$outside -min 0.0 $sequence_inputs
set_output_delay {*}$outside -max $budget_sequence_out $sequence_outputs
set_output_delay {*}$outside -min 0.0 $sequence_outputs

# Roads from E0 and buckets to E5
set road_inputs    [get_ports {road_valid road_eoe road_page road_ssid[*]}]
set bucket_outputs [get_ports {bucket_valid bucket_eoe bucket_data[*] bucket_count[*]}]
set_input_delay  {*}$outside -max $budget_road $road_inputs
set_input_delay  {*}$outside -min 0.0 $road_inputs
set_output_delay {*}$outside -max $budget_bucket $bucket_outputs
set_output_delay {*}$outside -min 0.0 $bucket_outputs

# Stall from the packet stage, the longest run of the top
set_input_delay {*}$outside -max $budget_stall [get_ports stall]
set_input_delay {*}$outside -min 0.0 [get_ports stall]

# Spill to the top's arbiter
set spill_inputs  [get_ports spill_ready]
set spill_outputs [get_ports {spill_valid spill_data[*]}]
set_input_delay  {*}$outside -max $budget_spill_in $spill_inputs
set_input_delay  {*}$outside -min 0.0 $spill_inputs
set_output_delay {*}$outside -max $budget_spill_out $spill_outputs
set_output_delay {*}$outside -min 0.0 $spill_outputs

# MBIST command bus and results
set mbist_inputs  [get_ports {mbist_cmd[*]}]
set mbist_outputs [get_ports {mbist_fail[*] mbist_fail_addr[*]}]
set_input_delay  {*}$outside -max $budget_mbist_in $mbist_inputs
set_input_delay  {*}$outside -min 0.0 $mbist_inputs
set_output_delay {*}$outside -max $budget_mbist_out $mbist_outputs
set_output_delay {*}$outside -min 0.0 $mbist_outputs

# Scan chains
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $budget_scan_in $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $budget_scan_out $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
