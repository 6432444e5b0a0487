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

# Global placement and its repair leave strip cells in the notch and over the
# strip's blockage, up to 300 um north of the rows that they are legalized
# into, and groups planned for those places served little (19 groups in the
# strip, 63 in all at 6.08%). The groups are planned on the legalized cells.
set flow(spare_legal)       1

# Repair in the placement, tree and global-route stages can put a cell where
# no group reaches; a group is then added next to each cell over 295 um from
# the nearest, ahead of that stage's legalization, which keeps the 300 um
# bound.
set flow(spare_top_up)      295.0

# The south edge's port buffers keep the sites nearest their pins through the
# placement stage. Left free, 13 spill data buffers and their registers moved
# to the west end, 2,700 um from the pins, and their repeaters drew their
# supply along the rows under u_pair0, 1.65% below VDD.
set flow(hold_south_buffers) 1

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The rows under u_pair0 were fed from the east channel alone along their
# Metal1 rails, up to 1,560 um long. A TopMetal2 pair,
# each strap 4 um wide and 3 um apart so that TM2.bR does not apply between
# them, lies over the rows on the TopMetal1 stubs below the partitions.
set flow(band_strap_width)  4.0
set flow(band_strap_gap)    3.0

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
