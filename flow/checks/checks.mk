# ==============================================================================
# checks.mk
# Floorplan and scan checks of the placed levels
# ==============================================================================

CHECKS := $(BUILD)/checks

# The clk period in ns that a level's design file gives
DESIGN_PERIOD := python3 flow/checks/design_period.py

# ------------------------------------------------------------------------------
# layer_pair
# ------------------------------------------------------------------------------

# The placed DEF by default. Chains are stitched after placement, so their
# check is skipped there unless FLOORPLAN_CHECK_FLAGS=--require-chains. The
# clk period comes from the partition's design file.
FLOORPLAN_CHECK_DEF    ?= $(LP)/4_place.def
FLOORPLAN_CHECK_FLAGS  ?=
FLOORPLAN_CHECK_NAME   ?= floorplan_layer_pair
FLOORPLAN_CHECK_DESIGN ?= designs/layer_pair.json

.PHONY: check-floorplan-layer_pair
check-floorplan-layer_pair: $(LP)/4_place.odb flow/checks/floorplan_layer_pair.tcl
	@mkdir -p $(CHECKS)
	@echo "[layer_pair] floorplan check"
	@period=$$($(DESIGN_PERIOD) $(FLOORPLAN_CHECK_DESIGN)); \
	tclsh flow/checks/floorplan_layer_pair.tcl $(FLOORPLAN_CHECK_FLAGS) --period $$period $(FLOORPLAN_CHECK_DEF) \
	    > $(CHECKS)/$(FLOORPLAN_CHECK_NAME).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|SKIPPED|floorplan check)' $(CHECKS)/$(FLOORPLAN_CHECK_NAME).log \
	    | tee $(CHECKS)/$(FLOORPLAN_CHECK_NAME).txt; \
	exit $${status:-0}

# The routed partition, chains included
.PHONY: check-floorplan-layer_pair-final
check-floorplan-layer_pair-final:
	@$(MAKE) --no-print-directory check-floorplan-layer_pair FLOORPLAN_CHECK_DEF=$(LP)/layer_pair.def \
	    FLOORPLAN_CHECK_FLAGS=--require-chains FLOORPLAN_CHECK_NAME=floorplan_layer_pair_final

# Two bad copies of the placed partition, each of which must fail its item:
# the clock pin moved to the opposite edge, and one macro of the upper row
# flipped to the lower row's orientation.
FLOORPLAN_BAD := $(CHECKS)/floorplan_bad

.PHONY: check-floorplan-layer_pair-bad
check-floorplan-layer_pair-bad: $(LP)/4_place.odb
	@mkdir -p $(FLOORPLAN_BAD)
	python3 tests/cases/mutate_def.py --move-pin clk $(LP)/4_place.def $(FLOORPLAN_BAD)/moved_pin.def
	python3 tests/cases/mutate_def.py --flip-macro u_sram_l0_0.u_macro $(LP)/4_place.def $(FLOORPLAN_BAD)/flipped_macro.def
	@period=$$($(DESIGN_PERIOD) $(FLOORPLAN_CHECK_DESIGN)); \
	for case in moved_pin:'pin sides' flipped_macro:'macro orientation'; do \
	    name=$${case%%:*}; item=$${case#*:}; \
	    if tclsh flow/checks/floorplan_layer_pair.tcl --period $$period $(FLOORPLAN_BAD)/$$name.def \
	            > $(FLOORPLAN_BAD)/$$name.log 2>&1; then \
	        echo "[layer_pair] floorplan check: $$name passed, the bad input was not caught"; exit 1; \
	    fi; \
	    if ! grep -E "^FAIL +$$item" $(FLOORPLAN_BAD)/$$name.log; then \
	        echo "[layer_pair] floorplan check: $$name did not fail on $$item"; exit 1; \
	    fi; \
	done
	@echo "[layer_pair] floorplan check: both bad inputs fail as expected"

# ------------------------------------------------------------------------------
# Instances by kind
# ------------------------------------------------------------------------------

# The routed levels' instances counted by kind, the block with four partitions.
# CELL_COUNT_FLAGS=--spares makes a level without spare cells fail. With
# CELL_COUNT_BUILD empty the DEFs are read as they stand and never rebuilt.
.PHONY: cell-count
CELL_COUNT_PART  ?= $(LP)
CELL_COUNT_TOP   ?= $(HO)
CELL_COUNT_OUT   ?= $(CHECKS)/cell_count.txt
CELL_COUNT_FLAGS ?=
CELL_COUNT_BUILD ?= $(CELL_COUNT_PART)/layer_pair.def $(CELL_COUNT_TOP)/final.def

cell-count: $(CELL_COUNT_BUILD)
	@mkdir -p $(dir $(CELL_COUNT_OUT))
	python3 flow/checks/cell_count.py layer_pair=$(CELL_COUNT_PART)/layer_pair.def hitorg=$(CELL_COUNT_TOP)/final.def \
	    --copies layer_pair=4 $(CELL_COUNT_FLAGS) | tee $(CELL_COUNT_OUT)

# ------------------------------------------------------------------------------
# The verdict of a whole sign-off run
# ------------------------------------------------------------------------------

# Small runs, each of which must get its exit status and name its outcome:
# all steps passed, a listed miss, a failure that is not listed, a listed miss
# without its report or that passed, a step without an outcome, a stray line.
VERDICT_CASES := $(BUILD)/checks/signoff_verdict

.PHONY: signoff-verdict-check
signoff-verdict-check:
	@rm -rf $(VERDICT_CASES); mkdir -p $(VERDICT_CASES)
	@echo "[checks] verdict of a sign-off run on small runs"
	@status=0; for name in $$(python3 tests/cases/signoff_verdict_cases.py $(VERDICT_CASES)); do \
	    case=$(VERDICT_CASES)/$$name; \
	    python3 flow/checks/signoff_summary.py --summary $$case/summary.txt --steps "$$(cat $$case/steps.txt)" \
	        --misses $$case/misses.txt --build $$case/build > $$case/verdict.txt 2>&1 && got=0 || got=$$?; \
	    want=$$(sed -n 1p $$case/expected.txt); line=$$(sed -n 2p $$case/expected.txt); \
	    if [ $$got = $$want ] && grep -q -F -- "$$line" $$case/verdict.txt; then \
	        echo "case $$name: exit $$got as expected"; \
	    else echo "case $$name: exit $$got, expected $$want with '$$line', see $$case/verdict.txt"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "PASS signoff verdict: every case as expected" || { echo "FAIL signoff verdict"; exit 1; }
