# ==============================================================================
# hitorg.tcl
# Top-level settings of the 256-superstrip derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare groups among the placed logic: every cell within 265 um of a group
# leaves 35 um of the 300 um bound for legalization and later repair.
set flow(spare_reach)       265.0
set flow(spare_step)        20.0

# Repair in the placement, tree and global-route stages can put a cell where
# no group reaches; a group is then added next to each cell over 290 um from
# the nearest, ahead of that stage's legalization.
set flow(spare_top_up)      290.0
