# ==============================================================================
# hitorg.tcl
# Top-level settings of release 1.4
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Release 1.3's die and pins; the partition sites and orientations follow
# from release 1.2's partition outline and pins.
set flow(reference_def)     $::env(GRADE_TOP_DEF)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare groups among the placed logic. At 8.503 ns the logic spreads over
# more of the north-west quarter than at 8.000 ns, and a reach of 265 um
# needed 72 groups (6.7% of the cells, over the 6% bound). Legalization and
# repair moved the farthest cell 5.7 um beyond the reach, so 285 um still
# leaves the 300 um bound a margin.
set flow(spare_reach)       285.0
set flow(spare_step)        20.0

# A group is added next to each cell that repair in the placement, tree and
# global-route stages leaves over 295 um from the nearest.
set flow(spare_top_up)      295.0

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The sign-off extraction read 308.2 fF on the net from u_pair0/spill_data[6]
# (at most 300 fF), where the flow's routed estimate was 0.27 pF, so the
# repair on the global routes keeps a fifth of every limit in hand.
set flow(cap_margin_routed) 20
