# ==============================================================================
# own_checks.mk
# Release 3.0: own checks of the derivative's layouts
# ==============================================================================

# Release 1.3's own checks on the derivative's routed partition and its top,
# each with its bad input, at the clk period of the derivative's design
# files. They read the layouts, sign-off runs and sources and never rebuild
# them, so a missing file fails the check. Outputs go to $(BUILD)/checks_s256.
S256_CHECKS_OUT  = $(BUILD)/checks_s256
S256_DESIGN      = $(S256)/src/design.json
S256_PART_DESIGN = $(S256)/src/layer_pair.json
S256_TOP_RUN    ?= hitorg_s256
S256_PART_RUN   ?= layer_pair_s256

S256_CHECKS = CHECKS_TOP=$(S256_FINAL_HO) CHECKS_TOP_RUN=$(S256_TOP_RUN) \
              CHECKS_PART=$(S256_LP) CHECKS_PART_RUN=$(S256_PART_RUN) \
              CHECKS_DESIGN=$(S256_DESIGN) CHECKS_PART_DESIGN=$(S256_PART_DESIGN) \
              CHECKS_TAPS=$(S256_FINAL_HO)/reports/3_pdn_taps.txt CHECKS_OUT=$(S256_CHECKS_OUT)

S256_CLOCK_SLEW = CLOCK_SLEW_TOP=$(S256_FINAL_HO) CLOCK_SLEW_TOP_RUN=$(S256_TOP_RUN) \
                  CLOCK_SLEW_PART=$(S256_LP) CLOCK_SLEW_PART_RUN=$(S256_PART_RUN) \
                  CLOCK_SLEW_TOP_DESIGN=$(S256_DESIGN) CLOCK_SLEW_PART_DESIGN=$(S256_PART_DESIGN) \
                  CLOCK_SLEW_OUT=$(S256_CHECKS_OUT)/clock_slew

# Steps after both sign-off runs. Each bad input follows the check whose
# outputs it reads.
OWN_CHECKS_S256 := flat-timing-s256 flat-timing-s256-bad tm2-spacing-s256 ir-load-s256 ir-load-s256-bad \
                   clock-slew-s256 clock-slew-s256-bad cell-count-s256 \
                   spare-check-layer_pair-s256 spare-check-layer_pair-s256-bad \
                   spare-check-hitorg-s256 spare-check-hitorg-s256-bad \
                   channel-width-s256 channel-width-s256-bad chain-balance-s256 chain-balance-s256-bad \
                   s256-outline-check s256-outline-check-bad

.PHONY: $(OWN_CHECKS_S256)

# ------------------------------------------------------------------------------
# Timing, layout and power
# ------------------------------------------------------------------------------

flat-timing-s256:
	$(MAKE) --no-print-directory flat-timing $(S256_CHECKS)
flat-timing-s256-bad:
	$(MAKE) --no-print-directory flat-timing-bad $(S256_CHECKS)

tm2-spacing-s256:
	$(MAKE) --no-print-directory tm2-spacing $(S256_CHECKS)

ir-load-s256:
	$(MAKE) --no-print-directory ir-load $(S256_CHECKS)
ir-load-s256-bad:
	$(MAKE) --no-print-directory ir-load-bad $(S256_CHECKS)

clock-slew-s256:
	$(MAKE) --no-print-directory clock-slew $(S256_CLOCK_SLEW)
clock-slew-s256-bad:
	$(MAKE) --no-print-directory clock-slew-bad $(S256_CLOCK_SLEW)

cell-count-s256:
	$(MAKE) --no-print-directory cell-count CELL_COUNT_PART=$(S256_LP) CELL_COUNT_TOP=$(S256_FINAL_HO) \
	    CELL_COUNT_OUT=$(S256_CHECKS_OUT)/cell_count.txt CELL_COUNT_FLAGS=--spares CELL_COUNT_BUILD=

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

S256_SPARES = SPARE_LP_DEF=$(S256_LP)/layer_pair.def SPARE_TOP_DEF=$(S256_FINAL_HO)/final.def \
              SPARE_LP_BOUND=200 SPARE_LP_SHARE=3.5 SPARE_TOP_BOUND=300 SPARE_TOP_SHARE=6 \
              SPARE_OUT=$(S256_CHECKS_OUT)/spares

spare-check-layer_pair-s256:
	$(MAKE) --no-print-directory spare-check-layer_pair $(S256_SPARES)
spare-check-layer_pair-s256-bad:
	$(MAKE) --no-print-directory spare-check-layer_pair-bad $(S256_SPARES)
spare-check-hitorg-s256:
	$(MAKE) --no-print-directory spare-check-hitorg $(S256_SPARES)
spare-check-hitorg-s256-bad:
	$(MAKE) --no-print-directory spare-check-hitorg-bad $(S256_SPARES)

# ------------------------------------------------------------------------------
# Channels and chains of the top
# ------------------------------------------------------------------------------

S256_LAYOUTS = G125_TOP=$(S256_FINAL_HO) G125_PART=$(S256_LP) G125_CHECKS_OUT=$(S256_CHECKS_OUT)

channel-width-s256:
	$(MAKE) --no-print-directory channel-width-g125 $(S256_LAYOUTS)
channel-width-s256-bad:
	$(MAKE) --no-print-directory channel-width-g125-bad $(S256_LAYOUTS)

chain-balance-s256:
	$(MAKE) --no-print-directory chain-balance-g125 $(S256_LAYOUTS)
chain-balance-s256-bad:
	$(MAKE) --no-print-directory chain-balance-g125-bad $(S256_LAYOUTS)
