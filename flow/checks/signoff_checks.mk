# ==============================================================================
# signoff_checks.mk
# Flat timing, TopMetal2 spacing and IR load of the final layouts
# ==============================================================================

# These targets read the final files of both levels and never rebuild them, so
# they can run beside a sign-off run that reads the same files. A missing input
# fails the target. Outputs go to $(BUILD)/checks. CHECKS_TOP and CHECKS_TOP_RUN
# name another top's layout folder and sign-off run, such as an ECO's, and
# CHECKS_PART and CHECKS_PART_RUN another partition's, with CHECKS_OUT a
# folder of its own. The clk period of each level comes from its design file,
# CHECKS_DESIGN for the top and CHECKS_PART_DESIGN for the partition.

CHECKS_OUT         ?= $(BUILD)/checks
CHECKS_DESIGN      ?= design.json
CHECKS_PART_DESIGN ?= designs/layer_pair.json
CHECKS_TOP         ?= $(BUILD)/hitorg
CHECKS_TOP_RUN     ?= hitorg
CHECKS_TAPS        ?= $(BUILD)/hitorg/reports/3_pdn_taps.txt
CHECKS_PART        ?= $(BUILD)/layer_pair
CHECKS_PART_RUN    ?= layer_pair
CHECKS_SIGNOFF     := $(BUILD)/signoff
CHECKS_THREADS     := 3

STA_RUN        := sta -no_init -no_splash -exit
OPENROAD_RUN   := openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

# $(call need_files,FILES): stops with the first missing file
define need_files
	@for file in $(1); do \
	    if [ ! -r $$file ]; then echo "missing $$file: build the level or run its sign-off first"; exit 1; fi; \
	done
endef

# Sign-off's extraction of a level at a corner, written by its last run
signoff_spef = $(CHECKS_SIGNOFF)/$(1)/parasitics/$(2).spef
CHECKS_SLOW    := slow_1p08V_125C
CHECKS_FAST    := fast_1p32V_m40C
CHECKS_TYP     := typ_1p20V_25C

.PHONY: flat-timing flat-timing-bad tm2-spacing ir-load ir-load-bad signoff-checks budget-split

signoff-checks: flat-timing tm2-spacing ir-load

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# The top's netlist with the partition's own netlist in place of its timing
# view, and each level's sign-off SPEF (the partition's once for each
# instance), in every mode. Each session holds one corner: the slow one for
# setup and the fast one for hold, with both judged in each. Three sessions
# run at a time on one thread each. A SPEF of another layout than the
# netlists fails, on its unmatched lines or on nets left without parasitics.
FLAT_MODES   := func scan_shift scan_capture mbist
FLAT_CORNERS := slow fast
FLAT_OUT     := $(CHECKS_OUT)/flat_timing
FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SPEFS   := $(foreach level,$(CHECKS_TOP_RUN) $(CHECKS_PART_RUN),$(foreach corner,$(CHECKS_SLOW) $(CHECKS_FAST), \
                    $(call signoff_spef,$(level),$(corner))))
FLAT_NEEDS   := $(CHECKS_TOP)/final.v $(CHECKS_PART)/layer_pair.v $(FLAT_SPEFS) $(CHECKS_DESIGN)

FLAT_ENV = FLAT_OUT=$(FLAT_OUT) FLAT_TOP_NETLIST=$(CHECKS_TOP)/final.v \
    FLAT_PARTITION_NETLIST=$(CHECKS_PART)/layer_pair.v \
    FLAT_TOP_SPEF_SLOW=$(call signoff_spef,$(CHECKS_TOP_RUN),$(CHECKS_SLOW)) \
    FLAT_TOP_SPEF_FAST=$(call signoff_spef,$(CHECKS_TOP_RUN),$(CHECKS_FAST)) \
    FLAT_PARTITION_SPEF_SLOW=$(call signoff_spef,$(CHECKS_PART_RUN),$(CHECKS_SLOW)) \
    FLAT_PARTITION_SPEF_FAST=$(call signoff_spef,$(CHECKS_PART_RUN),$(CHECKS_FAST))

flat-timing:
	$(call need_files,$(FLAT_NEEDS))
	@rm -rf $(FLAT_OUT); mkdir -p $(FLAT_OUT)
	@echo "[checks] flat timing in $(FLAT_MODES) at the $(FLAT_CORNERS) corners"
	@start=$$(date +%s); \
	period=$$($(DESIGN_PERIOD) $(CHECKS_DESIGN)); \
	export $(FLAT_ENV) FLAT_CLK_PERIOD=$$period; \
	printf '%s\n' $(FLAT_RUNS) | xargs -P $(CHECKS_THREADS) -n 1 sh -c \
	    'FLAT_MODE=$${0%_*} FLAT_CORNER=$${0##*_} $(STA_RUN) flow/checks/flat_timing.tcl \
	        > $(FLAT_OUT)/$$0.log 2>&1; echo $$? > $(FLAT_OUT)/$$0.status'; \
	status=0; \
	for run in $(FLAT_RUNS); do \
	    if ! grep -h -E '^(PASS|FAIL) flat timing' $(FLAT_OUT)/$$run.log; then \
	        echo "FAIL flat timing $$run: no verdict, see $(FLAT_OUT)/$$run.log"; status=1; \
	    fi; \
	    [ "$$(cat $(FLAT_OUT)/$$run.status)" = 0 ] || status=1; \
	    unmatched=$$(grep -c -E '^Warning [0-9]+: .*\.spef line ' $(FLAT_OUT)/$$run.log || true); \
	    if [ "$$unmatched" != 0 ]; then \
	        echo "FAIL flat timing $$run: $$unmatched SPEF lines not matching the netlist, see $(FLAT_OUT)/$$run.log"; \
	        status=1; \
	    fi; \
	done > $(FLAT_OUT)/summary.txt; \
	cat $(FLAT_OUT)/summary.txt; \
	echo "[checks] flat timing done in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The same run in one mode with a setup and hold uncertainty beyond the period
# must fail, and so must a run whose sign-off SPEF is missing and a scan shift
# run with scan_en held, which leaves no settling time to give.
flat-timing-bad:
	$(call need_files,$(FLAT_NEEDS) tests/cases/flat_timing_late.sdc tests/cases/scan_en_held.sdc)
	@rm -rf $(FLAT_OUT)_bad; mkdir -p $(FLAT_OUT)_bad
	@echo "[checks] flat timing on bad inputs: tests/cases/flat_timing_late.sdc, a missing SPEF, tests/cases/scan_en_held.sdc"
	@period=$$($(DESIGN_PERIOD) $(CHECKS_DESIGN)); \
	export $(FLAT_ENV) FLAT_OUT=$(FLAT_OUT)_bad FLAT_MODE=func FLAT_CLK_PERIOD=$$period; \
	if FLAT_CORNER=slow FLAT_EXTRA_SDC=tests/cases/flat_timing_late.sdc $(STA_RUN) flow/checks/flat_timing.tcl \
	        > $(FLAT_OUT)_bad/func_slow.log 2>&1; then \
	    echo "FAIL flat timing passed a bad input"; exit 1; \
	fi; \
	grep -E '^(PASS|FAIL) flat timing' $(FLAT_OUT)_bad/func_slow.log || { echo "FAIL no verdict"; exit 1; }; \
	if FLAT_CORNER=fast FLAT_TOP_SPEF_FAST=$(FLAT_OUT)_bad/none.spef $(STA_RUN) flow/checks/flat_timing.tcl \
	        > $(FLAT_OUT)_bad/func_fast.log 2>&1; then \
	    echo "FAIL flat timing passed without the top's SPEF"; exit 1; \
	fi; \
	grep -E '^flat timing:' $(FLAT_OUT)_bad/func_fast.log || { echo "FAIL no message"; exit 1; }; \
	if FLAT_MODE=scan_shift FLAT_CORNER=slow FLAT_EXTRA_SDC=tests/cases/scan_en_held.sdc $(STA_RUN) \
	        flow/checks/flat_timing.tcl > $(FLAT_OUT)_bad/scan_shift_slow.log 2>&1; then \
	    echo "FAIL flat timing passed with scan_en held in scan shift"; exit 1; \
	fi; \
	grep -E '^flat timing: no timed path from scan_en' $(FLAT_OUT)_bad/scan_shift_slow.log \
	    || { echo "FAIL flat timing did not fail on the held scan_en"; exit 1; }; \
	echo "PASS flat timing fails on all three bad inputs"

# ------------------------------------------------------------------------------
# TopMetal2 spacing
# ------------------------------------------------------------------------------

# Small layouts first, each of which must get its expected verdict, then the
# final GDS of both levels.
TM2_OUT := $(CHECKS_OUT)/tm2_spacing

tm2-spacing:
	$(call need_files,$(CHECKS_TOP)/final.gds $(CHECKS_PART)/layer_pair.gds)
	@rm -rf $(TM2_OUT); mkdir -p $(TM2_OUT)/cases
	@echo "[checks] TopMetal2 spacing"
	@$(KLAYOUT_PYTHON) tests/cases/tm2_spacing_cases.py $(TM2_OUT)/cases
	@status=0; \
	while read name expected; do \
	    $(KLAYOUT_PYTHON) flow/checks/tm2_spacing.py $(TM2_OUT)/cases/$$name.gds $(TM2_OUT)/cases/$$name.txt \
	        > /dev/null && verdict=PASS || verdict=FAIL; \
	    if [ $$verdict = $$expected ]; then echo "case $$name: $$verdict as expected"; \
	    else echo "case $$name: $$verdict, expected $$expected"; status=1; fi; \
	done < $(TM2_OUT)/cases/expected.txt; \
	for level in hitorg:$(CHECKS_TOP)/final.gds layer_pair:$(CHECKS_PART)/layer_pair.gds; do \
	    $(KLAYOUT_PYTHON) flow/checks/tm2_spacing.py --top $${level%%:*} $${level#*:} $(TM2_OUT)/$${level%%:*}.txt \
	        || status=1; \
	    grep -E '^(narrowest|TopMetal2 shapes|note)' $(TM2_OUT)/$${level%%:*}.txt; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# IR load
# ------------------------------------------------------------------------------

# Instance powers of each level in both loads, the points where the top's
# TopMetal2 feeds the partitions, then the partition's grid fed there and the
# top's fed at its taps, with the partitions drawing their power at their
# pins. The verdict adds the two levels' drops. The workload's powers and the
# parasitics come from the sign-off runs, and the MBIST power is found at each
# level's clk period.
IR_OUT   := $(CHECKS_OUT)/ir_load
IR_NEEDS := $(CHECKS_PART)/layer_pair.def $(CHECKS_PART)/layer_pair.lef $(CHECKS_PART)/layer_pair_typ.lib \
            $(CHECKS_TOP)/final.def $(CHECKS_TAPS) $(CHECKS_DESIGN) $(CHECKS_PART_DESIGN) \
            $(CHECKS_SIGNOFF)/$(CHECKS_PART_RUN)/power/instances.tsv $(CHECKS_SIGNOFF)/$(CHECKS_TOP_RUN)/power/instances.tsv \
            $(call signoff_spef,$(CHECKS_PART_RUN),$(CHECKS_TYP)) $(call signoff_spef,$(CHECKS_TOP_RUN),$(CHECKS_TYP))

IR_PARTITION_ENV = IR_LEVEL=layer_pair IR_OUT=$(IR_OUT) IR_DEF=$(CHECKS_PART)/layer_pair.def \
    IR_SPEF=$(call signoff_spef,$(CHECKS_PART_RUN),$(CHECKS_TYP)) \
    IR_WORKLOAD=$(CHECKS_SIGNOFF)/$(CHECKS_PART_RUN)/power/instances.tsv IR_FEED=$(IR_OUT)/feed_points.tsv

IR_FEED_ENV = IR_OUT=$(IR_OUT) IR_TOP_DEF=$(CHECKS_TOP)/final.def IR_PARTITION_LEF=$(CHECKS_PART)/layer_pair.lef

IR_TOP_ENV = IR_LEVEL=hitorg IR_OUT=$(IR_OUT) IR_DEF=$(CHECKS_TOP)/final.def \
    IR_SPEF=$(call signoff_spef,$(CHECKS_TOP_RUN),$(CHECKS_TYP)) \
    IR_WORKLOAD=$(CHECKS_SIGNOFF)/$(CHECKS_TOP_RUN)/power/instances.tsv \
    IR_PARTITION_FIGURES=$(IR_OUT)/layer_pair_power.tcl IR_PARTITION_LEF=$(CHECKS_PART)/layer_pair.lef \
    IR_PARTITION_LIB=$(CHECKS_PART)/layer_pair_typ.lib IR_TAPS=$(CHECKS_TAPS)

ir-load:
	$(call need_files,$(IR_NEEDS))
	@rm -rf $(IR_OUT); mkdir -p $(IR_OUT)
	@echo "[checks] IR load"
	@start=$$(date +%s); \
	partition_period=$$($(DESIGN_PERIOD) $(CHECKS_PART_DESIGN)); \
	top_period=$$($(DESIGN_PERIOD) $(CHECKS_DESIGN)); \
	for run in layer_pair_power feed_points layer_pair_grid hitorg_power hitorg_grid; do \
	    case $$run in \
	        layer_pair_*) command="env $(IR_PARTITION_ENV) IR_CLK_PERIOD=$$partition_period IR_STEP=$${run#*_pair_} \
	                          $(OPENROAD_RUN) flow/checks/ir_load.tcl";; \
	        hitorg_*)     command="env $(IR_TOP_ENV) IR_CLK_PERIOD=$$top_period IR_STEP=$${run#*_} \
	                          $(OPENROAD_RUN) flow/checks/ir_load.tcl";; \
	        *)            command="env $(IR_FEED_ENV) $(OPENROAD_RUN) flow/checks/ir_feed_points.tcl";; \
	    esac; \
	    $$command > $(IR_OUT)/$$run.log 2>&1 || status=$$?; \
	    grep -E '^(ir load|ir feed points|layer_pair |PASS|FAIL)' $(IR_OUT)/$$run.log || tail -n 5 $(IR_OUT)/$$run.log; \
	    [ -z "$$status" ] || break; \
	done; \
	if [ -z "$$status" ]; then \
	    IR_OUT=$(IR_OUT) tclsh flow/checks/ir_verdict.tcl > $(IR_OUT)/verdict.log 2>&1 || status=$$?; \
	    cat $(IR_OUT)/verdict.log; \
	    grep -q -E '^(PASS|FAIL) ir load' $(IR_OUT)/verdict.log || { echo "FAIL ir load: no verdict"; status=1; }; \
	fi; \
	echo "[checks] IR load done in $$(( $$(date +%s) - start )) s"; \
	exit $${status:-0}

# The partition's grid drawing forty times its power must fail on its own and
# with the top's drop added.
ir-load-bad:
	$(call need_files,$(IR_OUT)/layer_pair_power.tsv $(IR_OUT)/layer_pair_power.tcl $(IR_OUT)/feed_points.tsv \
	    $(IR_OUT)/hitorg_grid.tcl tests/cases/ir_load_hot.tcl)
	@rm -rf $(IR_OUT)_bad; mkdir -p $(IR_OUT)_bad
	@echo "[checks] IR load on a bad input: the partition at forty times its power"
	@tclsh tests/cases/ir_load_hot.tcl 40 $(IR_OUT) $(IR_OUT)_bad
	@if env $(IR_PARTITION_ENV) IR_OUT=$(IR_OUT)_bad IR_STEP=grid $(OPENROAD_RUN) flow/checks/ir_load.tcl \
	        > $(IR_OUT)_bad/layer_pair_grid.log 2>&1; then \
	    grep -E '^(PASS|FAIL)' $(IR_OUT)_bad/layer_pair_grid.log; \
	    echo "FAIL ir load passed a bad partition"; exit 1; \
	fi; \
	grep -E '^(PASS|FAIL)' $(IR_OUT)_bad/layer_pair_grid.log || { echo "FAIL no verdict"; exit 1; }; \
	if IR_OUT=$(IR_OUT)_bad IR_TOP_OUT=$(IR_OUT) tclsh flow/checks/ir_verdict.tcl > $(IR_OUT)_bad/verdict.log 2>&1; then \
	    cat $(IR_OUT)_bad/verdict.log; \
	    echo "FAIL ir load passed the levels added on a bad partition"; exit 1; \
	fi; \
	cat $(IR_OUT)_bad/verdict.log; \
	grep -q -E '^FAIL ir load' $(IR_OUT)_bad/verdict.log || { echo "FAIL no verdict"; exit 1; }; \
	echo "PASS ir load fails on the bad input"

# ------------------------------------------------------------------------------
# Port budgets against both sides of the edge
# ------------------------------------------------------------------------------

# A report, not a check: for each of the partition's port groups, its budget,
# the partition's worst setup slack alone (its sign-off extraction, its own
# constraints) and across the edge in the flat design, the top's margin
# against the budget and the window of budgets that both levels would meet
# (func mode, slow corner). It stops on a missing file, a port in no group or
# a port without slack. Two sessions of one thread, five minutes or so.
SPLIT_OUT   = $(CHECKS_OUT)/budget_split
SPLIT_NEEDS = $(CHECKS_TOP)/final.v $(CHECKS_PART)/layer_pair.v $(CHECKS_DESIGN) \
              $(call signoff_spef,$(CHECKS_TOP_RUN),$(CHECKS_SLOW)) $(call signoff_spef,$(CHECKS_PART_RUN),$(CHECKS_SLOW))
SPLIT_ENV   = SPLIT_PARTITION_NETLIST=$(CHECKS_PART)/layer_pair.v \
              SPLIT_PARTITION_SPEF=$(call signoff_spef,$(CHECKS_PART_RUN),$(CHECKS_SLOW)) \
              SPLIT_TOP_NETLIST=$(CHECKS_TOP)/final.v SPLIT_TOP_SPEF=$(call signoff_spef,$(CHECKS_TOP_RUN),$(CHECKS_SLOW))

budget-split:
	$(call need_files,$(SPLIT_NEEDS))
	@rm -rf $(SPLIT_OUT); mkdir -p $(SPLIT_OUT)
	@period=$$($(DESIGN_PERIOD) $(CHECKS_DESIGN)); \
	export $(SPLIT_ENV) SPLIT_CLK_PERIOD=$$period; \
	for level in partition flat; do \
	    SPLIT_LEVEL=$$level SPLIT_OUT=$(SPLIT_OUT)/$$level.txt $(STA_RUN) flow/checks/budget_split.tcl \
	        > $(SPLIT_OUT)/$$level.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in partition flat; do \
	    grep -q "^budget split: $$level table" $(SPLIT_OUT)/$$level.log \
	        || { tail -n 5 $(SPLIT_OUT)/$$level.log; echo "budget split: the $$level session failed"; status=1; }; \
	done; \
	[ $$status = 0 ] && { echo "$(CHECKS_TOP_RUN) and $(CHECKS_PART_RUN), clk $$period ns"; \
	    python3 flow/checks/budget_split.py $(SPLIT_OUT)/partition.txt $(SPLIT_OUT)/flat.txt $(SPLIT_OUT)/split.txt; }
