# ==============================================================================
# config.tcl
# Settings of the layer_pair partition by stage
# ==============================================================================

set flow(top)               layer_pair
set flow(sdc)               constraints/layer_pair.sdc
set flow(threads)           8

# The layout is timed in the layout mode of the constraints, with test_mode
# and scan_en free, at the slow corner up to placement and at the slow and
# fast corners from the clock tree on.
set flow(sdc_mode)          layout
set flow(corners)           slow
set flow(repair_corners)    {slow fast}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core size: (cells x growth + macros) / utilization gives the area, and the
# top's die arithmetic (2:1 die, 20 um margin, 40 um channels, a 250 um strip
# above the partitions) asks for height = width - 230 um, while the width
# never falls below the macro rows. Each logic band keeps at least min_band.
set flow(utilization)       0.53
set flow(cell_growth)       1.10
set flow(height_deficit)    230.0
set flow(min_band)          150.0
set flow(core_margin)       {3.78 3.78 3.84 3.84}

# Macro rows. The macros block Metal1 to Metal4, so the wires between the
# bands run in the gap and in a channel beside each row.
set flow(macro_gap_x)       80.0
set flow(side_channel)      12.0
set flow(macro_gap_y)       7.56
set flow(halo_pin_side)     12.0
set flow(halo_other)        4.0

# Ports: hits enter from the die's south edge right below the partition; all
# that goes to the top's logic faces north
set flow(pin_sides) {
    bottom {hit_valid* hit_ready* hit_data*}
    top    {clk rst_n test_mode scan_en scan_in* scan_out*
            road_* stall bucket_*
            hit_hold state_clear eoe_hold* layer_eoe* layer_open* range_error*
            spill_* busy
            mbist_*}
}
set flow(pin_layer_h)       Metal3
set flow(pin_layer_v)       Metal4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set flow(rail_width)        0.44
set flow(m5_strap_width)    2.0
set flow(m5_strap_pitch)    20.0
set flow(tm1_strap_width)   6.0
set flow(tm1_strap_pitch)   60.0
set flow(tm1_strap_offset)  15.0
set flow(tm1_offset_step)   0.48
set flow(tm1_end_clearance) 2.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set flow(place_density)     0.55
set flow(place_seed)        1
set flow(port_buffer)       sg13g2_buf_4
set flow(setup_margin)      0.1

# scan_en and rst_n trees: fanout within the kit's limit of 8, leaves in
# bands of 20 um
set flow(tree_fanout)       8
set flow(tree_leaf)         sg13g2_buf_2
set flow(tree_upper)        sg13g2_buf_4
set flow(tree_band)         20.0

# Layer 0 (the even layer) belongs north of the macro rows, layer 1 south
set flow(bands) {
    north {g_layer?0?.u_hit_writer.* g_layer?0?.u_state.*}
    south {g_layer?1?.u_hit_writer.* g_layer?1?.u_state.*}
}

# Each SRAM output's capture register stands within this reach of its pin.
set flow(capture_reach)     60.0

# A run stops at placement when setup with ideal clocks misses by more than
# this, and at global route when setup or hold is more than nearly met.
set flow(place_setup_limit) -0.2
set flow(grt_setup_limit)   -0.05
set flow(grt_hold_limit)    -0.02

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains cross their strips in bands of 20 um, about one flop pitch at this
# density; each ends in a lockup latch tied out of reset.
set flow(scan_band)         20.0
set flow(lockup_latch)      sg13g2_dllrq_1
set flow(tie_high)          sg13g2_tiehi

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Leaves of at most 8 sinks keep the kit's fanout limit, and the skew bound
# keeps the port registers near the mean arrival that port budgets count from.
set flow(cts_cluster_size)  8
set flow(cts_max_skew)      0.2

# The tree aims well below the clock-pin slew limit of 150 ps, so that every
# pin of the tree keeps it at the slow corner once routed.
set flow(cts_max_slew)      0.08
set flow(cts_max_sink_slew) 0.15
set flow(cts_cluster_span)  100.0
set flow(cts_buffer_step)   300.0
set flow(cts_cells)         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# The sign-off's slow extraction reads a clock edge on a long wire at up to
# twice the placed estimate, so the tree's drivers are sized to 80 ps on the
# estimate for the 150 ps limit.
set flow(clock_sizing_limit) 0.08
set flow(clock_sizing_rounds) 4
set flow(clock_gate_buffer)  sg13g2_buf_4

# Clock nets over 300 um get twice the spacing, and the large tree cells at
# the far end of one over 800 um a small buffer in front.
set flow(clock_spaced_span)  300.0
set flow(clock_receiver_span) 800.0

# SRAM clock branch: a buffer at the port, a hub between the macro columns,
# a buffer beside it for each macro and one at each macro
set flow(sram_clock_entry)  sg13g2_buf_8
set flow(sram_clock_hub)    sg13g2_buf_16
set flow(sram_clock_leaf)   sg13g2_buf_8

# Hold is repaired at both corners with a small margin everywhere, and about
# 0.1 ns more into the SRAMs. hold_uncertainty is the constraints' own.
set flow(hold_margin)       0.03
set flow(hold_uncertainty)  0.05
set flow(sram_hold_margin)  0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set flow(antenna_diode)     sg13g2_antennanp
set flow(antenna_margin)    10
set flow(grt_iterations)    100
set flow(route_seed)        1

# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b).
set flow(fill_cells)        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clock pins of registers, latches and SRAMs at the typical corner
set flow(clock_pin_slew)    0.150

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A speed grade's settings file, named in LAYER_PAIR_SETTINGS, is read last and
# changes the settings above for its own build.
if {[info exists ::env(LAYER_PAIR_SETTINGS)] && $::env(LAYER_PAIR_SETTINGS) ne ""} {
    source $::env(LAYER_PAIR_SETTINGS)
}
