# ==============================================================================
# layer_pair.tcl
# Partition settings of the 256-superstrip derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The spare groups are placed with the logic, so their share of the cell area
# joins the growth from synthesis to the routed partition.
set flow(cell_growth)       1.13

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare groups among the placed logic, as in release 2.0: every cell within
# 172 um of a group leaves 28 um of the 200 um bound for legalization and for
# the cells that later stages add.
set flow(spare_reach)       172.0
set flow(spare_step)        10.0

# Legalization moved five port buffers of the north-west corner 60 to 130 um
# from their pins, up to 327 um from the nearest group. A group is added
# beside each cell over 190 um from the nearest, after legalization.
set flow(spare_top_up)      190.0

# The placed-timing stop, about 5% of the 8.503 ns period
set flow(place_setup_limit) -0.43

# The SRAM outputs' capture registers keep their placed sites, within the
# capture reach, through the tree and hold repair.
set flow(hold_captures)     1

# The logic bands are full at NSS = 256, so each SRAM output's capture
# register is placed beside its pin first, in the first two rows clear of
# the pin halo.
set flow(place_captures)    2

# The timed placement's own repair rebuilt the reset tree as a chain of 60
# buffers into the capture rows (2.5 ns late), so it leaves the scan_en and
# reset trees as built.
set flow(hold_trees)        1

# ------------------------------------------------------------------------------
# Budget view for the top
# ------------------------------------------------------------------------------

# The view is written from the globally routed partition, whose clock tree
# gives the mean arrival. Uncertainty (hold, setup) and derate (early, late)
# are the constraints' own; the output driver's slope (delay and slew, ns/pF)
# is that of release 2.0's routed partition views, from 20 fF on, the
# constraints' load.
set flow(budget_view_stage)         7_grt
set flow(budget_view_uncertainty)   {0.05 0.25}
set flow(budget_view_derate)        {0.95 1.05}
set flow(budget_view_load)          0.02
set flow(budget_view_driver,slow)   {4.37 6.18}
set flow(budget_view_driver,typ)    {2.80 4.00}
set flow(budget_view_driver,fast)   {1.79 2.57}
set flow(budget_view_conditions,slow) {125.0 1.08}
set flow(budget_view_conditions,typ)  {25.0 1.20}
set flow(budget_view_conditions,fast) {-40.0 1.32}
