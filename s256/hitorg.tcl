# ==============================================================================
# hitorg.tcl
# Top-level settings of the 256-superstrip derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare groups among the placed logic. On the routed partition a reach of
# 265 um needed 63 groups (6.01% of the cells, over the 6% bound), so every
# cell is placed within 285 um of a group.
set flow(spare_reach)       285.0
set flow(spare_step)        20.0

# Repair in the placement, tree and global-route stages can put a cell where
# no group reaches; a group is then added next to each cell over 295 um from
# the nearest, ahead of that stage's legalization, which keeps the 300 um
# bound.
set flow(spare_top_up)      295.0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The strip's repeaters stay within 100 um of the partitions' north edges, so
# that one row of spare groups serves them, where two served the whole strip
# (63 groups, 6.9% of the placed cells on the first trial).
set flow(strip_band)        100.0


# Packet pins stand 1.68 um apart (four tracks, Metal3 and Metal5 in turn)
# from the notch's height up, so that the packet registers keep to the lower
# part of the north-west quarter, near the inner corner, and no spare group
# is needed above them.
set flow(packet_pitch)      1.68
