# ==============================================================================
# layer_pair.tcl
# Partition settings of the 125 MHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Release 1.3's die, core and pins, so that the grade drops into the same
# sites of the top
set flow(reference_def)     $::env(GRADE_PART_DEF)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare groups among the placed logic: every cell within 172 um of a group
# leaves 28 um of the 200 um bound for legalization and for the cells that
# later stages add, such as the port diodes.
set flow(spare_reach)       172.0
set flow(spare_step)        10.0

# The placed-timing stop, about 5% of the 8.000 ns period
set flow(place_setup_limit) -0.4

# The SRAM outputs' capture registers keep their placed sites, within the
# capture reach, through the tree and hold repair.
set flow(hold_captures)     1
