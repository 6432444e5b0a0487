# ==============================================================================
# config.tcl
# Settings of the hitorg top level by stage
# ==============================================================================

set flow(top)                hitorg
set flow(sdc)                constraints/hitorg.sdc
set flow(threads)            4
set flow(corners)            {slow fast}

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------

# The hardened layer_pair as the partition flow writes it: one LEF and a
# Liberty view for each corner.
set flow(partition)          layer_pair
set flow(partition_lef)      $::env(HITORG_PARTITION_LEF)
set flow(partition_lib,slow) $::env(HITORG_PARTITION_LIB_SLOW)
set flow(partition_lib,fast) $::env(HITORG_PARTITION_LIB_FAST)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die arithmetic: four partitions in a row with a margin to the die edge and
# three plain channels, W = 2 x margin + 4 x partition + 3 x channel, H = W / 2,
# and the north-east quarter notched out. What is left above u_pair2 and
# u_pair3 below the notch is the strip for the bucket wires.
set flow(edge_margin)        20.0
set flow(channel)            40.0
set flow(min_strip)          200.0

# The die corner at the notch lands on the track grid of both directions
# (0.48 um across, 0.42 um up), so W is kept to a multiple of 6.72 um.
set flow(die_step)           6.72

# Rows keep off the die edge by about the partitions' margin (40 sites across,
# 5 rows up), except along the south edge: there one row's space is left, and
# the rows below the partitions hold the buffers of the hit ports.
set flow(core_margin_x)      19.20
set flow(core_margin_y)      18.90
set flow(core_margin_south)  3.78

# Spill store, north of the road and packet registers at the inner corner,
# its east edge on the core's edge so that no sliver of rows is left there
set flow(store_lift)         300.0

# Rows stay this far from every macro, but below the partitions, and cells
# keep this far from the pin edges of the partitions and the spill store.
set flow(macro_halo)         10.0
set flow(south_halo)         1.26
set flow(pin_keepout)        10.0

# A partition is mirrored only if that moves the middle of its north pins
# nearer to the inner corner by more than this share of its width.
set flow(mirror_gain)        0.02

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set flow(pin_layers_h)       {Metal3 Metal5}
set flow(pin_layers_v)       {Metal2 Metal4}

# Road pins start this far from the inner corner and stand this far apart.
set flow(road_corner_gap)    25.0
set flow(road_pitch)         2.52

# South edge ports at the mouths of the three channels, west to east. APB and
# its clock take the west channel, the core clock, reset, spill and scan
# chains 0 to 9 the middle one, the TAP and chains 10 to 15 the east one.
set flow(channel_ports)      {
    {pclk presetn apb_*}
    {clk rst_n scan_en spill_* scan_in[?] scan_out[?]}
    {tck trst_n tap_* scan_in[1?] scan_out[1?]}
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# TopMetal2 runs east to west over the whole die. Straps wider than 5 um keep
# 5 um or more to their neighbours (TM2.bR); here every gap is as wide as a strap.
set flow(tm2_width)          20.0
set flow(tm2_pitch)          80.0
set flow(tm2_offset)         30.0

# TopMetal1 runs north to south over the top's own rows, in VDD and VSS pairs
# whose pitch is a whole fraction of the partition pitch, so that one pair
# lands on the repeater rows of every channel. The straps are kept narrow:
# their via stacks to the rails close Metal2 to Metal5 under them, and 6 um
# straps left the vertical layers above u_pair1 overflowing.
set flow(tm1_width)          3.0
set flow(tm1_gap)            3.0
set flow(tm1_pitch)          60.0

# Metal5 straps cross the spill store's Metal4 supply pins.
set flow(store_m5_width)     2.0
set flow(store_m5_pitch)     20.0

set flow(rail_width)         0.44

# Supply taps: three VDD and VSS pairs on the south edge and three on the
# north edge west of the notch, each a stretch of the edge strap.
set flow(tap_length)         40.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set flow(place_density)      0.60
set flow(place_seed)         1
set flow(port_buffer)        sg13g2_buf_2

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Top chain k carries chain k mod 4 of partition k div 4 and a share of the
# top's clk and pclk flops, so that all sixteen stay within 5 % of each other.
# The partition's chain lengths come from its chain report, or, until it has
# one, from its flop count over four.
set flow(chains)             16
set flow(partition_chains)   4
set flow(chain_spread)       0.05
set flow(partition_chain_report) $::env(HITORG_PARTITION_CHAINS)
set flow(partition_netlist)  $::env(HITORG_PARTITION_NETLIST)

set flow(lockup_latch)       sg13g2_dllrq_1
set flow(tie_high)           sg13g2_tiehi
set flow(sync_first_stage)   *stage1_q*

# scan_en tree: fanout within the kit's limit of 8
set flow(scan_en_fanout)     8
set flow(scan_en_leaf)       sg13g2_buf_2
set flow(scan_en_upper)      sg13g2_buf_4
set flow(scan_en_band)       20.0

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Leaves drive at most the kit's fanout limit of 8. The skew bound keeps the
# port registers near the mean arrival that the port budgets count from.
set flow(cts_cluster)        8
set flow(cts_max_skew)       0.15
set flow(cts_max_slew)       0.08
set flow(cts_max_sink_slew)  0.15
set flow(cts_cluster_span)   100.0
set flow(cts_buffer_step)    300.0
set flow(cts_cells)          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# The sign-off's slow extraction reads a clock edge on a long wire, such as
# one up a channel, where no rows hold a repeater, at up to twice the placed
# estimate. The tree's drivers are therefore sized to 70 ps on the estimate
# for the 150 ps limit.
set flow(clock_sizing_limit) 0.07
set flow(clock_sizing_rounds) 4

# Evening out the trees on the global routes can take a driver down again,
# so the sizing is repeated there, on the routes' own wires.
set flow(clock_sizing_limit_routed) 0.10
set flow(clock_gate_buffer)  sg13g2_buf_4

# Clock nets over 300 um get twice the spacing, and the large tree cells at
# the far end of one over 800 um, the trunks up the channels, a small buffer
# in front.
set flow(clock_spaced_span)  300.0
set flow(clock_receiver_span) 800.0

# Hold into the SRAM's inputs needs its margin at both corners. On global
# routes the wires are known, and the smaller margin spares the hold buffers
# that would crowd the inner corner.
set flow(setup_margin)       0.05
set flow(hold_margin)        0.10
set flow(hold_margin_routed) 0.05

# ------------------------------------------------------------------------------
# Global route and antennas
# ------------------------------------------------------------------------------

# Diodes go beside every partition input and every gate that a partition
# drives, since the abstract tells the router nothing of the gates and
# drivers behind the partition's pins.
set flow(diode)              sg13g2_antennanp
set flow(antenna_margin)     10
set flow(grt_iterations)     100

# Capacity kept back from the global router on the top, where it differs from
# the partitions' setting. The top's cells are sparse, so Metal1 gives up less
# to pin access, and Metal3 and Metal5 keep back less, since the horizontal
# wires from the strip meet u_pair1's north pins at the top of the middle
# channel and overflowed there by one or two tracks.
set flow(grt_adjustment)     {Metal1 0.6 Metal3 0.3 Metal5 0.1}

# ------------------------------------------------------------------------------
# Detailed route and finish
# ------------------------------------------------------------------------------

# The seed is fixed so that a rerun routes alike.
set flow(route_seed)         1
set flow(routed_rounds)      3

# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b).
set flow(fill_cells)         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A speed grade's settings file, named in HITORG_SETTINGS, is read last and
# changes the settings above for its own build.
if {[info exists ::env(HITORG_SETTINGS)] && $::env(HITORG_SETTINGS) ne ""} {
    source $::env(HITORG_SETTINGS)
}
