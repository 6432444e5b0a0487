# ==============================================================================
# handoff.mk
# Hand-off views of hitorg and their checks
# ==============================================================================

# These targets read the final files of both levels and never rebuild them. A
# missing input fails the target. The views go to $(HANDOFF_OUT), the check
# reports to $(HANDOFF_CHECKS). HANDOFF_TOP, HANDOFF_TOP_DB and HANDOFF_TOP_RUN
# name the top's layout folder, database and sign-off run, HANDOFF_PARTITION
# and HANDOFF_PARTITION_RUN the partition's, and HANDOFF_EXTRA lists other
# files that go with the views, such as the spare tables. HANDOFF_DESIGN is
# the top's design file, whose clk period every session and check takes,
# HANDOFF_SDC_TEMPLATES the folder of the mode SDCs at that period, and
# HANDOFF_DIE_WIDTH the die width that the LEF check holds the abstract to.

HANDOFF_TOP       ?= $(BUILD)/hitorg
HANDOFF_TOP_DB    ?= 9_finish.odb
HANDOFF_TOP_RUN   ?= hitorg
HANDOFF_PARTITION ?= $(BUILD)/layer_pair
HANDOFF_PARTITION_RUN ?= layer_pair
HANDOFF_EXTRA     ?=
HANDOFF_SIGNOFF   ?= $(BUILD)/signoff
HANDOFF_OUT       ?= $(BUILD)/handoff
HANDOFF_CHECKS    ?= $(BUILD)/checks/handoff
HANDOFF_DESIGN    ?= design.json
HANDOFF_SDC_TEMPLATES ?= constraints/handoff
HANDOFF_DIE_WIDTH ?= 6128.64

HANDOFF_MODES   := func scan_shift scan_capture mbist
HANDOFF_CORNERS := slow typ fast
HANDOFF_TIMED   := slow fast
HANDOFF_JOBS    := 3

# The timer of the flat checks, and the layout tool that the sign-off runs,
# one thread a session with three sessions at a time
STA_RUN              ?= sta -no_init -no_splash -exit
HANDOFF_OPENROAD_RUN := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_PYTHON       := python3

# clk period of the design file in ns, empty if it cannot be read
HANDOFF_PERIOD = $(shell $(DESIGN_PERIOD) $(HANDOFF_DESIGN) 2> /dev/null)

# $(call handoff_need,FILES): stops with the first missing file
define handoff_need
	@for file in $(1); do \
	    if [ ! -r $$file ]; then echo "missing $$file: build the level or run its sign-off first"; exit 1; fi; \
	done
endef

# Stops when the design file gives no clk period
define handoff_period_need
	@if [ -z "$(HANDOFF_PERIOD)" ]; then echo "no clk period in $(HANDOFF_DESIGN)"; exit 1; fi
endef

# $(call handoff_spef,LEVEL,CORNER,FLOW SPEF): the sign-off's SPEF of the
# corner, which the views must carry; a missing one fails the target. The
# third argument is kept for the callers and not read.
handoff_spef = $(or $(firstword $(wildcard $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2)_*.spef)),\
    $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef)

# Inputs of the timing runs, one SPEF and partition view a corner
HANDOFF_ENV = CLK_PERIOD=$(HANDOFF_PERIOD) HANDOFF_DEF=$(HANDOFF_TOP)/final.def HANDOFF_NETLIST=$(HANDOFF_TOP)/final.v \
    HANDOFF_PARTITION_LEF=$(HANDOFF_PARTITION)/layer_pair.lef \
    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_PARTITION_LIB_$(shell echo $(corner) | tr a-z A-Z)=$(HANDOFF_PARTITION)/layer_pair_$(corner).lib \
        HANDOFF_SPEF_$(shell echo $(corner) | tr a-z A-Z)=$(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner),$(HANDOFF_TOP)/final.spef))

HANDOFF_TIMING_NEEDS = $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.v \
    $(HANDOFF_PARTITION)/layer_pair.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/layer_pair_$(corner).lib \
        $(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner)) $(call handoff_spef,$(HANDOFF_PARTITION_RUN),$(corner)))

.PHONY: handoff-views handoff-check handoff-sdc handoff-sdc-check handoff-sdc-check-bad \
        handoff-lef-check handoff-lef-check-bad handoff-arc-check handoff-arc-check-bad handoff-timing-views \
        handoff-period-check handoff-period-check-bad

# ------------------------------------------------------------------------------
# SDC of each mode
# ------------------------------------------------------------------------------

# The helper picks, for each clock, the register nearest the mean arrival at
# all three corners at once, which then stands in every -reference_pin of the
# mode's SDC.
handoff-sdc:
	$(call handoff_need,$(HANDOFF_TIMING_NEEDS) $(HANDOFF_DESIGN))
	$(call handoff_period_need)
	@mkdir -p $(HANDOFF_CHECKS) $(HANDOFF_OUT)
	@rm -f $(HANDOFF_CHECKS)/pick_* $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/hitorg_$(mode).sdc)
	@echo "[handoff] reference pins of $(HANDOFF_MODES) at $(HANDOFF_CORNERS)"
	@export $(HANDOFF_ENV); \
	printf '%s\n' $(HANDOFF_MODES) | xargs -P $(HANDOFF_JOBS) -n 1 sh -c \
	    'HANDOFF_MODE=$$0 HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_OUT=$(HANDOFF_CHECKS)/pick_$$0.tsv \
	        HANDOFF_WRITE_SDC=$(HANDOFF_CHECKS)/pick_$$0.sdc $(HANDOFF_OPENROAD_RUN) flow/handoff/sdc_reference.tcl > $(HANDOFF_CHECKS)/pick_$$0.log 2>&1 \
	        || echo "[handoff] reference pins of $$0 failed, see $(HANDOFF_CHECKS)/pick_$$0.log"'
	@for mode in $(HANDOFF_MODES); do \
	    tclsh flow/handoff/write_sdc.tcl $(HANDOFF_SDC_TEMPLATES)/hitorg_$$mode.sdc $(HANDOFF_CHECKS)/pick_$$mode.tsv \
	        $(HANDOFF_OUT)/hitorg_$$mode.sdc || exit 1; \
	done

# Each mode at the slow and fast corners, once with constraints/hitorg.sdc
# under the sign-off helper as the sign-off loads the top, once with the
# hand-off SDC alone as chip integration reads it. The constraints that the
# timer holds are also compared with those of the reference pins' session.
handoff-sdc-check: handoff-sdc
	$(call handoff_period_need)
	@echo "[handoff] SDC check in $(HANDOFF_MODES) at $(HANDOFF_TIMED)"
	@rm -f $(HANDOFF_CHECKS)/reference_* $(HANDOFF_CHECKS)/handoff_* $(HANDOFF_CHECKS)/sdc_check.txt \
	    $(HANDOFF_CHECKS)/exceptions.txt
	@start=$$(date +%s); \
	export $(HANDOFF_ENV); \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_TIMED); do echo $$mode $$corner; done; done \
	| xargs -P $(HANDOFF_JOBS) -n 2 sh -c \
	    'HANDOFF_MODE=$$0 HANDOFF_CORNERS=$$1 HANDOFF_OUT=$(HANDOFF_CHECKS)/reference_$${0}_$$1.tsv \
	        $(HANDOFF_OPENROAD_RUN) flow/handoff/sdc_reference.tcl > $(HANDOFF_CHECKS)/reference_$${0}_$$1.log 2>&1; \
	    HANDOFF_MODE=$$0 HANDOFF_CORNER=$$1 HANDOFF_SDC=$(HANDOFF_OUT)/hitorg_$$0.sdc \
	        HANDOFF_OUT=$(HANDOFF_CHECKS)/handoff_$${0}_$$1.tsv HANDOFF_EXCEPTIONS=$$([ $$1 = slow ] && echo 1 || echo 0) \
	        HANDOFF_WRITE_SDC=$(HANDOFF_CHECKS)/handoff_$${0}_$$1.sdc $(STA_RUN) flow/handoff/sdc_check.tcl > $(HANDOFF_CHECKS)/handoff_$${0}_$$1.log 2>&1; exit 0'; \
	tclsh flow/handoff/sdc_compare.tcl $(HANDOFF_CHECKS) "$(HANDOFF_MODES)" "$(HANDOFF_TIMED)" || status=1; \
	echo "[handoff] exception statements in $(HANDOFF_CHECKS)/exceptions.txt"; \
	echo "[handoff] SDC check done in $$(( $$(date +%s) - start )) s"; \
	exit $${status:-0}

# The functional SDC with pkt_valid misnamed must fail: the pattern matches
# nothing, and the port loses its budget.
handoff-sdc-check-bad:
	$(call handoff_need,$(HANDOFF_TIMING_NEEDS) $(HANDOFF_OUT)/hitorg_func.sdc $(HANDOFF_CHECKS)/reference_func_slow.tsv \
	    $(HANDOFF_CHECKS)/pick_func.sdc)
	$(call handoff_period_need)
	@rm -rf $(HANDOFF_CHECKS)_bad; mkdir -p $(HANDOFF_CHECKS)_bad
	@echo "[handoff] SDC check on a bad input: pkt_valid misnamed in the functional SDC"
	@sed 's/{pkt_valid pkt_eoe/{packet_valid pkt_eoe/' $(HANDOFF_OUT)/hitorg_func.sdc > $(HANDOFF_CHECKS)_bad/hitorg_func.sdc
	@if cmp -s $(HANDOFF_OUT)/hitorg_func.sdc $(HANDOFF_CHECKS)_bad/hitorg_func.sdc; then \
	    echo "FAIL the bad SDC is the same as the good one"; exit 1; \
	fi
	@cp $(HANDOFF_CHECKS)/reference_func_slow.tsv $(HANDOFF_CHECKS)/pick_func.sdc $(HANDOFF_CHECKS)_bad/
	@export $(HANDOFF_ENV); \
	HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_CHECKS)_bad/hitorg_func.sdc \
	    HANDOFF_OUT=$(HANDOFF_CHECKS)_bad/handoff_func_slow.tsv HANDOFF_EXCEPTIONS=0 \
	    HANDOFF_WRITE_SDC=$(HANDOFF_CHECKS)_bad/handoff_func_slow.sdc \
	    $(STA_RUN) flow/handoff/sdc_check.tcl > $(HANDOFF_CHECKS)_bad/handoff_func_slow.log 2>&1 || true; \
	if tclsh flow/handoff/sdc_compare.tcl $(HANDOFF_CHECKS)_bad func slow > /dev/null; then \
	    echo "FAIL the SDC check passed a bad input"; exit 1; \
	fi; \
	grep -E '^miss' $(HANDOFF_CHECKS)_bad/sdc_check.txt | head -n 4 || true; \
	if ! grep -q 'not found' $(HANDOFF_CHECKS)_bad/sdc_check.txt \
	        || ! grep -q 'unconstrained endpoints with the hand-off SDC' $(HANDOFF_CHECKS)_bad/sdc_check.txt; then \
	    echo "FAIL the bad input failed for another reason"; exit 1; \
	fi; \
	echo "PASS the SDC check fails on the bad input"

# ------------------------------------------------------------------------------
# LEF read-back
# ------------------------------------------------------------------------------

handoff-lef-check:
	$(call handoff_need,$(HANDOFF_TOP)/hitorg.lef $(HANDOFF_TOP)/final.v)
	@mkdir -p $(HANDOFF_CHECKS)
	@echo "[handoff] LEF check of $(HANDOFF_TOP)/hitorg.lef"
	@$(HANDOFF_PYTHON) flow/handoff/lef_check.py $(HANDOFF_TOP)/hitorg.lef $(HANDOFF_TOP)/final.v \
	    $(HANDOFF_CHECKS)/lef_check.txt --die-width $(HANDOFF_DIE_WIDTH)

# A copy cut to the notched outline must pass, and copies of it with one pin
# moved or an obstruction in the notch must fail with that miss.
handoff-lef-check-bad:
	$(call handoff_need,$(HANDOFF_TOP)/hitorg.lef $(HANDOFF_TOP)/final.v)
	@rm -rf $(HANDOFF_CHECKS)/lef_cases; mkdir -p $(HANDOFF_CHECKS)/lef_cases
	@echo "[handoff] LEF check on good and bad copies"
	@PYTHONPATH=flow/handoff $(HANDOFF_PYTHON) tests/cases/lef_cases.py $(HANDOFF_TOP)/hitorg.lef $(HANDOFF_CHECKS)/lef_cases \
	    --die-width $(HANDOFF_DIE_WIDTH)
	@status=0; \
	while IFS="$$(printf '\t')" read -r name expected finding; do \
	    $(HANDOFF_PYTHON) flow/handoff/lef_check.py $(HANDOFF_CHECKS)/lef_cases/$$name.lef $(HANDOFF_TOP)/final.v \
	        $(HANDOFF_CHECKS)/lef_cases/$$name.txt --die-width $(HANDOFF_DIE_WIDTH) > /dev/null && verdict=PASS || verdict=FAIL; \
	    if [ $$verdict = $$expected ] && grep -Eq "$$finding" $(HANDOFF_CHECKS)/lef_cases/$$name.txt; then \
	        echo "case $$name: $$verdict as expected"; \
	    else \
	        echo "case $$name: $$verdict, expected $$expected with '$$finding'"; status=1; \
	    fi; \
	    grep -E '^miss' $(HANDOFF_CHECKS)/lef_cases/$$name.txt | sed 's/^/    /' || true; \
	done < $(HANDOFF_CHECKS)/lef_cases/expected.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Boundary arcs
# ------------------------------------------------------------------------------

# The top's slow timing view against flat timing of the same paths, with the
# partition's own netlist and SPEF in place of its view
HANDOFF_ARC_NEEDS = $(HANDOFF_OUT)/hitorg_slow.lib $(HANDOFF_TOP)/final.v $(call handoff_spef,$(HANDOFF_TOP_RUN),slow) \
    $(HANDOFF_PARTITION)/layer_pair.v $(call handoff_spef,$(HANDOFF_PARTITION_RUN),slow)

HANDOFF_ARC_ENV = ARC_PERIOD=$(HANDOFF_PERIOD) ARC_PLAN=$(HANDOFF_CHECKS)/arc_plan.tsv ARC_OUT=$(HANDOFF_CHECKS)/arc_flat.tsv \
    ARC_TOP_NETLIST=$(HANDOFF_TOP)/final.v ARC_PARTITION_NETLIST=$(HANDOFF_PARTITION)/layer_pair.v \
    ARC_TOP_SPEF=$(call handoff_spef,$(HANDOFF_TOP_RUN),slow,$(HANDOFF_TOP)/final.spef) \
    ARC_PARTITION_SPEF=$(call handoff_spef,$(HANDOFF_PARTITION_RUN),slow,$(HANDOFF_PARTITION)/layer_pair.spef)

handoff-arc-check:
	$(call handoff_need,$(HANDOFF_ARC_NEEDS))
	$(call handoff_period_need)
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_CHECKS)/arc_*
	@echo "[handoff] boundary arcs of $(HANDOFF_OUT)/hitorg_slow.lib against flat timing"
	@$(HANDOFF_PYTHON) flow/handoff/arc_check.py plan $(HANDOFF_OUT)/hitorg_slow.lib $(HANDOFF_CHECKS)/arc_plan.tsv
	@$(HANDOFF_ARC_ENV) $(STA_RUN) flow/handoff/arc_flat.tcl > $(HANDOFF_CHECKS)/arc_flat.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_CHECKS)/arc_flat.log; exit 1; }
	@$(HANDOFF_PYTHON) flow/handoff/arc_check.py compare $(HANDOFF_OUT)/hitorg_slow.lib $(HANDOFF_CHECKS)/arc_plan.tsv \
	    --flat $(HANDOFF_CHECKS)/arc_flat.tsv --report $(HANDOFF_CHECKS)/arc_check.txt

# A copy of the view with the setup of hit_data[0] moved by 50 ps must fail.
handoff-arc-check-bad:
	$(call handoff_need,$(HANDOFF_OUT)/hitorg_slow.lib $(HANDOFF_CHECKS)/arc_plan.tsv $(HANDOFF_CHECKS)/arc_flat.tsv)
	@echo "[handoff] boundary arc check on a bad input: hit_data[0] setup moved by 50 ps"
	@$(HANDOFF_PYTHON) flow/handoff/arc_check.py shift $(HANDOFF_OUT)/hitorg_slow.lib $(HANDOFF_CHECKS)/arc_bad.lib \
	    --shift 'hit_data[0]:0.05'
	@if $(HANDOFF_PYTHON) flow/handoff/arc_check.py compare $(HANDOFF_CHECKS)/arc_bad.lib $(HANDOFF_CHECKS)/arc_plan.tsv \
	        --flat $(HANDOFF_CHECKS)/arc_flat.tsv --report $(HANDOFF_CHECKS)/arc_bad.txt > /dev/null; then \
	    echo "FAIL the arc check passed a bad input"; exit 1; \
	fi; \
	grep -E '^miss' $(HANDOFF_CHECKS)/arc_bad.txt || true; \
	if [ "$$(grep -c '^miss' $(HANDOFF_CHECKS)/arc_bad.txt)" != 2 ] \
	        || [ "$$(grep -c '^miss: hit_data\[0\] ' $(HANDOFF_CHECKS)/arc_bad.txt)" != 2 ]; then \
	    echo "FAIL the bad input failed for another reason"; exit 1; \
	fi; \
	echo "PASS the arc check fails on the bad input"

# ------------------------------------------------------------------------------
# Clock periods
# ------------------------------------------------------------------------------

# Every mode's hand-off SDC, and the constraints of both sessions of the SDC
# check as the timer held them, must create clk at the design file's period
# (40 ns in scan shift), pclk at 20 ns (40 ns) and tck at 100 ns.
HANDOFF_PERIOD_NEEDS = $(HANDOFF_DESIGN) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/hitorg_$(mode).sdc \
    $(HANDOFF_CHECKS)/pick_$(mode).sdc $(HANDOFF_CHECKS)/handoff_$(mode)_slow.sdc)

handoff-period-check:
	$(call handoff_need,$(HANDOFF_PERIOD_NEEDS))
	@echo "[handoff] clock periods of $(HANDOFF_MODES) against $(HANDOFF_DESIGN)"
	@$(HANDOFF_PYTHON) flow/handoff/period_check.py check --design $(HANDOFF_DESIGN) --modes "$(HANDOFF_MODES)" \
	    --sdc $(HANDOFF_OUT) --held $(HANDOFF_CHECKS) --report $(HANDOFF_CHECKS)/period_check.txt

# The functional SDC with clk at the other grade's period must fail on that
# line alone.
handoff-period-check-bad:
	$(call handoff_need,$(HANDOFF_PERIOD_NEEDS))
	$(call handoff_period_need)
	@rm -rf $(HANDOFF_CHECKS)/period_bad; mkdir -p $(HANDOFF_CHECKS)/period_bad
	@other=$$([ "$(HANDOFF_PERIOD)" = 8.503 ] && echo 8.000 || echo 8.503); \
	echo "[handoff] period check on a bad input: clk at $$other ns in the functional SDC"; \
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/hitorg_$(mode).sdc) $(HANDOFF_CHECKS)/period_bad/; \
	sed "s/^\(create_clock  *-name  *clk  *-period  *\)[0-9.]*/\1$$other/" $(HANDOFF_OUT)/hitorg_func.sdc \
	    > $(HANDOFF_CHECKS)/period_bad/hitorg_func.sdc; \
	if cmp -s $(HANDOFF_OUT)/hitorg_func.sdc $(HANDOFF_CHECKS)/period_bad/hitorg_func.sdc; then \
	    echo "FAIL the bad SDC is the same as the good one"; exit 1; \
	fi; \
	if $(HANDOFF_PYTHON) flow/handoff/period_check.py check --design $(HANDOFF_DESIGN) --modes "$(HANDOFF_MODES)" \
	        --sdc $(HANDOFF_CHECKS)/period_bad --held $(HANDOFF_CHECKS) \
	        --report $(HANDOFF_CHECKS)/period_bad/period_check.txt > /dev/null; then \
	    echo "FAIL the period check passed a bad input"; exit 1; \
	fi; \
	grep -E '^miss' $(HANDOFF_CHECKS)/period_bad/period_check.txt || true; \
	if [ "$$(grep -c '^miss' $(HANDOFF_CHECKS)/period_bad/period_check.txt)" != 1 ] \
	        || ! grep -q "^miss: func: hitorg_func.sdc creates clk at $$other" $(HANDOFF_CHECKS)/period_bad/period_check.txt; then \
	    echo "FAIL the bad input failed for another reason"; exit 1; \
	fi; \
	echo "PASS the period check fails on the bad input"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/hitorg.lef $(HANDOFF_TOP)/final.v
HANDOFF_PARTITION_VIEWS := $(HANDOFF_PARTITION)/layer_pair.gds $(HANDOFF_PARTITION)/layer_pair.lef \
    $(HANDOFF_PARTITION)/layer_pair.v

# The timing views of both levels, one corner a session, on the sign-off's
# extraction of that corner. The top's view times the partitions by the
# partition's hand-off view of the same corner.
handoff-timing-views:
	$(call handoff_need,$(HANDOFF_TIMING_NEEDS))
	$(call handoff_period_need)
	@mkdir -p $(HANDOFF_OUT)
	@for corner in $(HANDOFF_CORNERS); do \
	    spef=$$(ls $(HANDOFF_SIGNOFF)/$(HANDOFF_PARTITION_RUN)/parasitics/$${corner}_*.spef); \
	    CLK_PERIOD=$(HANDOFF_PERIOD) FLOW_BUILD=$(HANDOFF_PARTITION) VIEW_LEVEL=layer_pair VIEW_CORNER=$$corner VIEW_SPEF=$$spef \
	        VIEW_OUT=$(HANDOFF_OUT) $(PNR_RUN) flow/handoff/timing_view.tcl \
	        > $(HANDOFF_OUT)/layer_pair_$$corner.log 2>&1 \
	        || { tail -n 5 $(HANDOFF_OUT)/layer_pair_$$corner.log; exit 1; }; \
	    spef=$$(ls $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/parasitics/$${corner}_*.spef); \
	    CLK_PERIOD=$(HANDOFF_PERIOD) FLOW_BUILD=$(HANDOFF_TOP) VIEW_DB=$(HANDOFF_TOP_DB) VIEW_LEVEL=hitorg VIEW_CORNER=$$corner VIEW_SPEF=$$spef \
	        VIEW_PARTITION_LIB=$(HANDOFF_OUT)/layer_pair_$$corner.lib \
	        VIEW_OUT=$(HANDOFF_OUT) $(PNR_RUN) flow/handoff/timing_view.tcl \
	        > $(HANDOFF_OUT)/hitorg_$$corner.log 2>&1 \
	        || { tail -n 5 $(HANDOFF_OUT)/hitorg_$$corner.log; exit 1; }; \
	    echo "[handoff] timing views of $$corner"; \
	done

# Every view that chip integration takes, with the SPEF of each corner and
# the SDC of each mode, and their checksums
handoff-views: handoff-sdc handoff-timing-views
	$(call handoff_need,$(HANDOFF_TOP_VIEWS) $(HANDOFF_PARTITION_VIEWS) $(HANDOFF_EXTRA))
	@echo "[handoff] views in $(HANDOFF_OUT)"
	@rm -f $(HANDOFF_OUT)/hitorg.sdc $(HANDOFF_OUT)/hitorg_modes.sdc $(HANDOFF_OUT)/hitorg.spef $(HANDOFF_OUT)/layer_pair.spef
	@cp $(HANDOFF_TOP)/final.gds $(HANDOFF_OUT)/hitorg.gds
	@cp $(HANDOFF_TOP)/final.v $(HANDOFF_OUT)/hitorg.v
	@cp $(HANDOFF_TOP)/hitorg.lef $(HANDOFF_OUT)/
	@cp $(HANDOFF_PARTITION)/layer_pair.gds $(HANDOFF_PARTITION)/layer_pair.lef $(HANDOFF_PARTITION)/layer_pair.v \
	    $(HANDOFF_EXTRA) $(HANDOFF_OUT)/
	@rm -f $(HANDOFF_OUT)/*.log
	@$(foreach corner,$(HANDOFF_CORNERS),\
	    cp $(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner),$(HANDOFF_TOP)/final.spef) $(HANDOFF_OUT)/hitorg_$(corner).spef; \
	    cp $(call handoff_spef,$(HANDOFF_PARTITION_RUN),$(corner),$(HANDOFF_PARTITION)/layer_pair.spef) $(HANDOFF_OUT)/layer_pair_$(corner).spef;)
	@cd $(HANDOFF_OUT) && rm -f SHA256SUMS && sha256sum * > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@ls $(HANDOFF_OUT)

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

# Each check runs even when one before it fails, and each must fail on its
# bad input.
handoff-check:
	@status=0; \
	for check in handoff-sdc-check handoff-period-check handoff-lef-check handoff-arc-check \
	             handoff-sdc-check-bad handoff-period-check-bad handoff-lef-check-bad handoff-arc-check-bad; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { status=1; echo "[handoff] $$check failed"; }; \
	done; \
	exit $$status
