# ==============================================================================
# checks.mk
# Release 1.2: own checks of both spare-cell levels
# ==============================================================================

# The release's checks on the 1.2 partition and top and on their sign-off
# runs, layer_pair_spares and hitorg_spares, each in a folder of its own under
# $(BUILD)/checks_spares. The top's supply taps are release 1.0's, since the
# spare stage keeps every TopMetal2 shape.
SPARES_CHECKS = CHECKS_TOP=$(BUILD)/spares/hitorg CHECKS_TOP_RUN=hitorg_spares \
                CHECKS_PART=$(BUILD)/spares/layer_pair CHECKS_PART_RUN=layer_pair_spares \
                CHECKS_OUT=$(BUILD)/checks_spares

SPARES_CLOCK_SLEW = CLOCK_SLEW_TOP=$(BUILD)/spares/hitorg CLOCK_SLEW_TOP_RUN=hitorg_spares \
                    CLOCK_SLEW_PART=$(BUILD)/spares/layer_pair CLOCK_SLEW_PART_RUN=layer_pair_spares \
                    CLOCK_SLEW_OUT=$(BUILD)/checks_spares/clock_slew

# Steps of make signoff: the checks with their bad inputs, and the gate-level
# runs on both levels
OWN_CHECKS_SPARES  := flat-timing-spares flat-timing-spares-bad tm2-spacing-spares ir-load-spares \
                      ir-load-spares-bad clock-slew-spares clock-slew-spares-bad cell-count-spares
GATE_CHECKS_SPARES := gates-spares gates-spares-bad

.PHONY: $(OWN_CHECKS_SPARES)

# ------------------------------------------------------------------------------
# Timing, layout and power
# ------------------------------------------------------------------------------

flat-timing-spares:
	$(MAKE) --no-print-directory flat-timing $(SPARES_CHECKS)
flat-timing-spares-bad:
	$(MAKE) --no-print-directory flat-timing-bad $(SPARES_CHECKS)
tm2-spacing-spares:
	$(MAKE) --no-print-directory tm2-spacing $(SPARES_CHECKS)
ir-load-spares:
	$(MAKE) --no-print-directory ir-load $(SPARES_CHECKS)
ir-load-spares-bad:
	$(MAKE) --no-print-directory ir-load-bad $(SPARES_CHECKS)

# The partition netlist is new in this release, so its bad copy is run again.
clock-slew-spares:
	$(MAKE) --no-print-directory clock-slew $(SPARES_CLOCK_SLEW)
clock-slew-spares-bad:
	$(MAKE) --no-print-directory clock-slew-bad $(SPARES_CLOCK_SLEW)

# ------------------------------------------------------------------------------
# Instances by kind
# ------------------------------------------------------------------------------

# Spare cells are a kind of their own, and a level without them fails. The
# DEFs are read as they stand, since this count runs beside release 1.1's
# steps, which check the same stages' stamps.
cell-count-spares:
	$(MAKE) --no-print-directory cell-count CELL_COUNT_PART=$(BUILD)/spares/layer_pair \
	    CELL_COUNT_TOP=$(BUILD)/spares/hitorg CELL_COUNT_OUT=$(BUILD)/checks_spares/cell_count.txt \
	    CELL_COUNT_FLAGS=--spares CELL_COUNT_BUILD=
