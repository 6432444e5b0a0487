# ==============================================================================
# cts.tcl
# Clock trees, timing repair and placement of hitorg
# ==============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/hitorg/config.tcl
source flow/hitorg/checks.tcl
source flow/hitorg/clocks.tcl
source flow/common/clock_sizing.tcl
source tools/hitorg_hooks.tcl
set_thread_count $flow(threads)

set build   $::env(FLOW_BUILD)
set reports $build/reports

read_kit $flow(corners)
foreach corner $flow(corners) {
    read_liberty -corner $corner $flow(partition_lib,$corner)
}
read_db $build/5_stitch.odb

read_sdc $flow(sdc)
source flow/common/layers.tcl
set_dont_use $kit(dont_use)

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# clk enters at the middle channel and reaches the top's registers, the spill
# store and the four partitions, whose own latency from their views counts in
# the balance. pclk and tck get trees of their own.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $flow(cts_cluster) \
    -sink_clustering_max_diameter $flow(cts_cluster_span) \
    -distance_between_buffers $flow(cts_buffer_step) -buf_list $flow(cts_cells) \
    -max_skew $flow(cts_max_skew) -max_slew $flow(cts_max_slew) -max_sink_slew $flow(cts_max_sink_slew)
size_clock_drivers $flow(clock_sizing_limit) $flow(clock_sizing_rounds)
ease_long_clock_nets $flow(clock_spaced_span) $flow(clock_receiver_span) $flow(clock_gate_buffer)
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $flow(sdc)
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
if {[info exists flow(spare_reach)]} {
    source flow/common/spare_groups.tcl
    top_up_spare_groups $flow(spare_top_up) $reports/6_cts_spares.txt
}
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_supplies
check_hitorg_constraints $reports/6_cts_check_setup.txt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 6_cts $reports
report_clock_skew -digits 3 >> $reports/6_cts.txt
report_clock_latency -digits 3 >> $reports/6_cts.txt
report_clock_arrivals $reports/6_cts_clocks.txt

write_db      $build/6_cts.odb
write_def     $build/6_cts.def
write_verilog $build/6_cts.v
