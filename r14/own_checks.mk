# ==============================================================================
# own_checks.mk
# Release 1.4: own checks of the new top
# ==============================================================================

# Release 1.3's own checks on release 1.4's top with release 1.2's partition
# and its sign-off run, each with its bad input. They read the layouts, runs
# and sources and never rebuild them, so a missing file fails the check.
# Outputs go to $(BUILD)/checks_r14 and $(BUILD)/gates_r14.
R14_CHECKS_OUT = $(BUILD)/checks_r14
R14_DESIGN     = $(R14)/src/design.json
R14_PART       = $(SPL)

R14_CHECKS = CHECKS_TOP=$(R14_HO) CHECKS_TOP_RUN=hitorg_r14 \
             CHECKS_PART=$(R14_PART) CHECKS_PART_RUN=layer_pair_spares \
             CHECKS_DESIGN=$(R14_DESIGN) CHECKS_TAPS=$(R14_HO)/reports/3_pdn_taps.txt \
             CHECKS_OUT=$(R14_CHECKS_OUT)

R14_CLOCK_SLEW = CLOCK_SLEW_TOP=$(R14_HO) CLOCK_SLEW_TOP_RUN=hitorg_r14 \
                 CLOCK_SLEW_PART=$(R14_PART) CLOCK_SLEW_PART_RUN=layer_pair_spares \
                 CLOCK_SLEW_TOP_DESIGN=$(R14_DESIGN) CLOCK_SLEW_OUT=$(R14_CHECKS_OUT)/clock_slew

# Steps after the top's sign-off run. Each bad input follows the check whose
# outputs it reads.
OWN_CHECKS_R14  := flat-timing-r14 flat-timing-r14-bad tm2-spacing-r14 ir-load-r14 ir-load-r14-bad \
                   clock-slew-r14 clock-slew-r14-bad cell-count-r14 \
                   spare-check-hitorg-r14 spare-check-hitorg-r14-bad \
                   channel-width-r14 channel-width-r14-bad chain-balance-r14 chain-balance-r14-bad
GATE_CHECKS_R14 := gates-r14 gates-r14-bad

.PHONY: $(OWN_CHECKS_R14) $(GATE_CHECKS_R14)

# ------------------------------------------------------------------------------
# Timing, layout and power
# ------------------------------------------------------------------------------

flat-timing-r14:
	$(MAKE) --no-print-directory flat-timing $(R14_CHECKS)
flat-timing-r14-bad:
	$(MAKE) --no-print-directory flat-timing-bad $(R14_CHECKS)

tm2-spacing-r14:
	$(MAKE) --no-print-directory tm2-spacing $(R14_CHECKS)

ir-load-r14:
	$(MAKE) --no-print-directory ir-load $(R14_CHECKS)
ir-load-r14-bad:
	$(MAKE) --no-print-directory ir-load-bad $(R14_CHECKS)

clock-slew-r14:
	$(MAKE) --no-print-directory clock-slew $(R14_CLOCK_SLEW)
clock-slew-r14-bad:
	$(MAKE) --no-print-directory clock-slew-bad $(R14_CLOCK_SLEW)

cell-count-r14:
	$(MAKE) --no-print-directory cell-count CELL_COUNT_PART=$(R14_PART) CELL_COUNT_TOP=$(R14_HO) \
	    CELL_COUNT_OUT=$(R14_CHECKS_OUT)/cell_count.txt CELL_COUNT_FLAGS=--spares CELL_COUNT_BUILD=

# ------------------------------------------------------------------------------
# Spares, channels and chains of the top
# ------------------------------------------------------------------------------

R14_SPARES = SPARE_TOP_DEF=$(R14_HO)/final.def SPARE_TOP_BOUND=300 SPARE_TOP_SHARE=6 \
             SPARE_OUT=$(R14_CHECKS_OUT)/spares

spare-check-hitorg-r14:
	$(MAKE) --no-print-directory spare-check-hitorg $(R14_SPARES)
spare-check-hitorg-r14-bad:
	$(MAKE) --no-print-directory spare-check-hitorg-bad $(R14_SPARES)

channel-width-r14:
	$(MAKE) --no-print-directory channel-width-g125 G125_TOP=$(R14_HO) G125_PART=$(R14_PART) \
	    G125_CHECKS_OUT=$(R14_CHECKS_OUT)
channel-width-r14-bad:
	$(MAKE) --no-print-directory channel-width-g125-bad G125_TOP=$(R14_HO) G125_PART=$(R14_PART) \
	    G125_CHECKS_OUT=$(R14_CHECKS_OUT)

chain-balance-r14:
	$(MAKE) --no-print-directory chain-balance-g125 G125_TOP=$(R14_HO) G125_PART=$(R14_PART) \
	    G125_CHECKS_OUT=$(R14_CHECKS_OUT)
chain-balance-r14-bad:
	$(MAKE) --no-print-directory chain-balance-g125-bad G125_TOP=$(R14_HO) G125_PART=$(R14_PART) \
	    G125_CHECKS_OUT=$(R14_CHECKS_OUT)

# ------------------------------------------------------------------------------
# Gate-level runs
# ------------------------------------------------------------------------------

# Release 1.3's runs on release 1.4's netlist and chains with release 1.2's
# partition, release 1.3's IDs and STATUS values, and the spare flops held
# at 0. The other release is 1.1.
R14_GATES            = $(BUILD)/gates_r14
R14_GATES_TOP_CHAINS = $(R14_HO)/reports/9_finish_chains.txt $(R14_HO)/scan_chains.txt

R14_GATES_SET = GATES_TOP=$(R14_HO)/final.v GATES_PAIR=$(SPARES_GATES_PAIR) \
                GATES_TOP_CHAINS="$(R14_GATES_TOP_CHAINS)" GATES_PAIR_CHAINS="$(SPARES_GATES_PAIR_CHAINS)" \
                GATES=$(R14_GATES) GATES_SPARES=1 GATES_SPILL_READ=buffer \
                GATES_ID=$(IDLE_STATUS_ID) GATES_IDCODE=$(IDLE_STATUS_IDCODE) \
                GATES_STATUS_REST=$(IDLE_STATUS_REST) GATES_STATUS_PASSED=$(IDLE_STATUS_PASSED) \
                GATES_OTHER_ID=$(ECO_SPILL_COUNT_ID) GATES_OTHER_IDCODE=$(ECO_SPILL_COUNT_IDCODE) \
                GATES_OTHER_STATUS_REST=$(HITORG_STATUS_REST) GATES_OTHER_STATUS_PASSED=$(HITORG_STATUS_PASSED) \
                GATES_OTHER_TOP_CHAINS="$(SPARES_GATES_TOP_CHAINS)"

define r14_gates_inputs
	@for file in $(R14_HO)/final.v $(SPARES_GATES_PAIR) $(R14_GATES_TOP_CHAINS) $(SPARES_GATES_PAIR_CHAINS) \
	        $(SPARES_GATES_TOP_CHAINS); do \
	    test -f $$file || { echo "[gates] $$file is missing, so release 1.4 cannot be run"; exit 1; }; \
	done
endef

# The spill store's logic is new, so its pin capture and fault campaign run
# again beside the partition's.
gates-r14:
	$(call r14_gates_inputs)
	$(MAKE) --no-print-directory gates $(R14_GATES_SET)

gates-r14-bad:
	$(call r14_gates_inputs)
	$(MAKE) --no-print-directory gates-bad scan-flush-chains-bad reset-x-spare-bad mbist-status-bad mbist-idle-bad \
	    $(R14_GATES_SET)
