# ==============================================================================
# checks.mk
# Release 1.3: own checks of the edited top
# ==============================================================================

# The release's checks on the 1.3 top and its sign-off run,
# hitorg_idle_status, with the 1.2 partition and its run, each in a folder of
# its own under $(BUILD)/checks_idle. The edit keeps every TopMetal2 shape,
# so the top's supply taps are those of the earlier releases.
IDLE_CHECKS = CHECKS_TOP=$(BUILD)/idle_status CHECKS_TOP_RUN=hitorg_idle_status \
              CHECKS_PART=$(BUILD)/spares/layer_pair CHECKS_PART_RUN=layer_pair_spares \
              CHECKS_OUT=$(BUILD)/checks_idle

IDLE_CLOCK_SLEW = CLOCK_SLEW_TOP=$(BUILD)/idle_status CLOCK_SLEW_TOP_RUN=hitorg_idle_status \
                  CLOCK_SLEW_PART=$(BUILD)/spares/layer_pair CLOCK_SLEW_PART_RUN=layer_pair_spares \
                  CLOCK_SLEW_OUT=$(BUILD)/checks_idle/clock_slew

# Steps of make signoff: the checks with their bad inputs, the endpoint
# timing on the sign-off extraction, and the gate-level runs
OWN_CHECKS_IDLE  := idle-layout-cones idle-layout-cones-bad idle-timing-signoff flat-timing-idle \
                    flat-timing-idle-bad tm2-spacing-idle ir-load-idle ir-load-idle-bad clock-slew-idle \
                    cell-count-idle
GATE_CHECKS_IDLE := gates-idle gates-idle-bad

# The spare check with the cells in service, and the mask list, each with its
# bad inputs
SPARE_CHECKS_IDLE := spare-check-idle spare-check-idle-bad mask-list mask-list-bad

.PHONY: $(OWN_CHECKS_IDLE)

# ------------------------------------------------------------------------------
# Timing, layout and power
# ------------------------------------------------------------------------------

idle-timing-signoff:
	$(MAKE) --no-print-directory idle-timing IDLE_TIMING_OUT=$(BUILD)/signoff/hitorg_idle_status
flat-timing-idle:
	$(MAKE) --no-print-directory flat-timing $(IDLE_CHECKS)
flat-timing-idle-bad:
	$(MAKE) --no-print-directory flat-timing-bad $(IDLE_CHECKS)
tm2-spacing-idle:
	$(MAKE) --no-print-directory tm2-spacing $(IDLE_CHECKS)
ir-load-idle:
	$(MAKE) --no-print-directory ir-load $(IDLE_CHECKS)
ir-load-idle-bad:
	$(MAKE) --no-print-directory ir-load-bad $(IDLE_CHECKS)

# The partition netlist is release 1.2's, whose bad copy that release runs.
clock-slew-idle:
	$(MAKE) --no-print-directory clock-slew $(IDLE_CLOCK_SLEW)

# ------------------------------------------------------------------------------
# Instances by kind
# ------------------------------------------------------------------------------

cell-count-idle:
	$(MAKE) --no-print-directory cell-count CELL_COUNT_PART=$(BUILD)/spares/layer_pair \
	    CELL_COUNT_TOP=$(BUILD)/idle_status CELL_COUNT_OUT=$(BUILD)/checks_idle/cell_count.txt \
	    CELL_COUNT_FLAGS=--spares CELL_COUNT_BUILD=
