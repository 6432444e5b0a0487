# ==============================================================================
# hitorg.tcl
# Top-level settings of the 125 MHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Release 1.3's die and pins; the partition sites and orientations follow
# from the partition's outline and pins, which are release 1.3's too.
set flow(reference_def)     $::env(GRADE_TOP_DEF)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare groups among the placed logic. With release 1.4's mends a reach of
# 265 um needed 64 groups (6.06% of the cells, over the 6% bound), so every
# cell is placed within 285 um of a group.
set flow(spare_reach)       285.0
set flow(spare_step)        20.0

# Repair in the placement, tree and global-route stages can put a cell where
# no group reaches; a group is then added next to each cell over 295 um from
# the nearest, ahead of that stage's legalization, which keeps the 300 um
# bound.
set flow(spare_top_up)      295.0
