# ==============================================================================
# gates.mk
# Release 3.0: gate-level runs of both levels
# ==============================================================================

# Every run of release 1.4's top on the derivative's final top and routed
# partition, with their chain files and spare flops, the derivative's IDs,
# release 1.3's STATUS values and release 1.4's spill store read side. The
# other release is 1.3, whose chain files are release 1.2's at both levels,
# since its partition chains are shorter than the derivative's. Its STATUS
# values are the derivative's, so the STATUS bad input takes release 1.2's.
# Outputs go to $(BUILD)/gates_s256.
S256_GATES              = $(BUILD)/gates_s256
S256_GATES_TOP          = $(S256_FINAL_HO)/final.v
S256_GATES_PAIR         = $(S256_LP)/layer_pair.v
S256_GATES_TOP_CHAINS   = $(S256_FINAL_HO)/reports/9_finish_chains.txt $(S256_FINAL_HO)/scan_chains.txt
S256_GATES_PAIR_CHAINS  = $(S256_LP)/reports/9_fill_chains.txt $(S256_LP)/scan_chains.txt
S256_GATES_OTHER_CHAINS = $(SPARES_GATES_TOP_CHAINS)
S256_GATES_OTHER_PAIR   = $(SPARES_GATES_PAIR_CHAINS)

S256_GATES_SET = GATES_TOP=$(S256_GATES_TOP) GATES_PAIR=$(S256_GATES_PAIR) \
                 GATES_TOP_CHAINS="$(S256_GATES_TOP_CHAINS)" GATES_PAIR_CHAINS="$(S256_GATES_PAIR_CHAINS)" \
                 GATES=$(S256_GATES) GATES_SPARES=1 GATES_SPILL_READ=buffer \
                 GATES_ID=$(S256_ID) GATES_IDCODE=$(S256_IDCODE) \
                 GATES_STATUS_REST=$(IDLE_STATUS_REST) GATES_STATUS_PASSED=$(IDLE_STATUS_PASSED) \
                 GATES_OTHER_ID=$(IDLE_STATUS_ID) GATES_OTHER_IDCODE=$(IDLE_STATUS_IDCODE) \
                 GATES_OTHER_STATUS_REST=$(HITORG_STATUS_REST) GATES_OTHER_STATUS_PASSED=$(HITORG_STATUS_PASSED) \
                 GATES_OTHER_TOP_CHAINS="$(S256_GATES_OTHER_CHAINS)" GATES_OTHER_PAIR_CHAINS="$(S256_GATES_OTHER_PAIR)"

GATE_CHECKS_S256 := gates-s256 gates-s256-bad

.PHONY: $(GATE_CHECKS_S256)

# $(call s256_gates_inputs,FILES): each must exist
define s256_gates_inputs
	@for file in $(1); do \
	    test -f $$file || { echo "[gates] $$file is missing, so the derivative cannot be run"; exit 1; }; \
	done
endef

# ------------------------------------------------------------------------------
# Runs and bad inputs
# ------------------------------------------------------------------------------

# Both levels are new layouts, so the macro pin and spill pin campaigns run
# with the rest.
gates-s256:
	$(call s256_gates_inputs,$(S256_GATES_TOP) $(S256_GATES_PAIR) $(S256_GATES_TOP_CHAINS) $(S256_GATES_PAIR_CHAINS))
	$(MAKE) --no-print-directory gates $(S256_GATES_SET)

# Release 1.4's bad inputs, with release 1.3's IDs and chain files; the stuck
# bit must also be reported at its address, 165, from both starts.
gates-s256-bad:
	$(call s256_gates_inputs,$(S256_GATES_TOP) $(S256_GATES_PAIR) $(S256_GATES_TOP_CHAINS) $(S256_GATES_PAIR_CHAINS) \
	    $(S256_GATES_OTHER_CHAINS) $(S256_GATES_OTHER_PAIR))
	$(MAKE) --no-print-directory gates-bad scan-flush-chains-bad reset-x-spare-bad mbist-status-bad mbist-idle-bad \
	    $(S256_GATES_SET)
	@for run in APB TAP; do \
	    grep -E "^ERROR: .*: $$run run: MBIST_ADDR\[10\] 0x000000a5, " $(S256_GATES)/mbist_bad/sim.log \
	        || { echo "[gates] mbist_bad: the $$run run did not report address 165 of macro 10"; exit 1; }; \
	done
