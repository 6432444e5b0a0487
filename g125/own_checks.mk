# ==============================================================================
# own_checks.mk
# Release 2.0: own checks of the 125 MHz grade's layouts
# ==============================================================================

# Release 1.3's own checks on the grade's partition and top, each with its bad
# input, at the clk period of the grade's design files. They read the grade's
# layouts, sign-off runs and sources and never rebuild them, so a missing file
# fails the check. Outputs go to $(BUILD)/checks_g125 and $(BUILD)/gates_g125.

G125_CHECKS_OUT  = $(BUILD)/checks_g125
G125_DESIGN      = $(G125)/src/design.json
G125_PART_DESIGN = $(G125)/src/layer_pair.json
G125_BENCH_TOP   = $(G125)/src/tb/hitorg_tb.sv
G125_TOP         = $(G125_HO)
G125_PART        = $(G125_LP)

G125_CHECKS = CHECKS_TOP=$(G125_TOP) CHECKS_TOP_RUN=hitorg_g125 \
              CHECKS_PART=$(G125_PART) CHECKS_PART_RUN=layer_pair_g125 \
              CHECKS_DESIGN=$(G125_DESIGN) CHECKS_PART_DESIGN=$(G125_PART_DESIGN) \
              CHECKS_TAPS=$(G125_TOP)/reports/3_pdn_taps.txt CHECKS_OUT=$(G125_CHECKS_OUT)

G125_CLOCK_SLEW = CLOCK_SLEW_TOP=$(G125_TOP) CLOCK_SLEW_TOP_RUN=hitorg_g125 \
                  CLOCK_SLEW_PART=$(G125_PART) CLOCK_SLEW_PART_RUN=layer_pair_g125 \
                  CLOCK_SLEW_TOP_DESIGN=$(G125_DESIGN) CLOCK_SLEW_PART_DESIGN=$(G125_PART_DESIGN) \
                  CLOCK_SLEW_OUT=$(G125_CHECKS_OUT)/clock_slew

# Steps of make signoff, after the grade's sign-off runs. Each bad input
# follows the check whose outputs it reads.
OWN_CHECKS_G125  := check-floorplan-layer_pair-g125 check-floorplan-layer_pair-g125-bad \
                    flat-timing-g125 flat-timing-g125-bad tm2-spacing-g125 ir-load-g125 ir-load-g125-bad \
                    clock-slew-g125 clock-slew-g125-bad cell-count-g125 cell-area-g125 cell-area-g125-bad \
                    spare-check-layer_pair-g125 spare-check-layer_pair-g125-bad \
                    spare-check-hitorg-g125 spare-check-hitorg-g125-bad \
                    channel-width-g125 channel-width-g125-bad chain-balance-g125 chain-balance-g125-bad
GATE_CHECKS_G125 := gates-g125 gates-g125-bad

.PHONY: $(OWN_CHECKS_G125) $(GATE_CHECKS_G125) flat-timing-period-bad cell-area-g125-placed cell-area-g125-final

# ------------------------------------------------------------------------------
# Timing, layout and power
# ------------------------------------------------------------------------------

flat-timing-g125:
	$(MAKE) --no-print-directory flat-timing $(G125_CHECKS)

# Beside the released bad inputs, the top constraints with clk fixed at 8.503
# ns whatever the grade asks, as release 1.3's were, must fail on the period.
flat-timing-g125-bad:
	$(MAKE) --no-print-directory flat-timing-bad $(G125_CHECKS)
	$(MAKE) --no-print-directory flat-timing-period-bad $(G125_CHECKS)

G125_FIXED_PERIOD := 8.503
G125_FIXED_OUT     = $(FLAT_OUT)_period_bad

flat-timing-period-bad:
	$(call need_files,$(FLAT_NEEDS))
	@rm -rf $(G125_FIXED_OUT); mkdir -p $(G125_FIXED_OUT)
	@echo "[checks] flat timing on a bad input: the top constraints with clk fixed at $(G125_FIXED_PERIOD) ns"
	@sed -E '/^set clk_period /s/\$$clk_period_ns\}\]/$(G125_FIXED_PERIOD)}]/' constraints/hitorg.sdc \
	    > $(G125_FIXED_OUT)/hitorg.sdc
	@if cmp -s constraints/hitorg.sdc $(G125_FIXED_OUT)/hitorg.sdc; then \
	    echo "FAIL flat timing bad input: no clk period line in constraints/hitorg.sdc"; exit 1; fi
	@period=$$($(DESIGN_PERIOD) $(CHECKS_DESIGN)); \
	if [ "$$period" = "$(G125_FIXED_PERIOD)" ]; then \
	    echo "FAIL flat timing bad input: the design file gives $$period ns itself"; exit 1; fi; \
	export $(FLAT_ENV) FLAT_OUT=$(G125_FIXED_OUT) FLAT_MODE=func FLAT_CORNER=slow FLAT_CLK_PERIOD=$$period \
	    FLAT_SDC=$(G125_FIXED_OUT)/hitorg.sdc; \
	if $(STA_RUN) flow/checks/flat_timing.tcl > $(G125_FIXED_OUT)/func_slow.log 2>&1; then \
	    echo "FAIL flat timing passed with clk at $(G125_FIXED_PERIOD) ns"; exit 1; \
	fi; \
	grep -E '^flat timing: .* creates clk at $(G125_FIXED_PERIOD) ns' $(G125_FIXED_OUT)/func_slow.log \
	    || { echo "FAIL flat timing did not fail on the clk period, see $(G125_FIXED_OUT)/func_slow.log"; exit 1; }; \
	echo "PASS flat timing fails on a clk period other than the design file's"

# The port budgets against the grade's paths on both sides of the edge (a
# report, outside make signoff)
.PHONY: budget-split-g125
budget-split-g125:
	$(MAKE) --no-print-directory budget-split $(G125_CHECKS)

tm2-spacing-g125:
	$(MAKE) --no-print-directory tm2-spacing $(G125_CHECKS)

# The grade's power: the workload of its sign-off run and MBIST at 8.000 ns
ir-load-g125:
	$(MAKE) --no-print-directory ir-load $(G125_CHECKS)
ir-load-g125-bad:
	$(MAKE) --no-print-directory ir-load-bad $(G125_CHECKS)

clock-slew-g125:
	$(MAKE) --no-print-directory clock-slew $(G125_CLOCK_SLEW)
clock-slew-g125-bad:
	$(MAKE) --no-print-directory clock-slew-bad $(G125_CLOCK_SLEW)

cell-count-g125:
	$(MAKE) --no-print-directory cell-count CELL_COUNT_PART=$(G125_PART) CELL_COUNT_TOP=$(G125_TOP) \
	    CELL_COUNT_OUT=$(G125_CHECKS_OUT)/cell_count.txt CELL_COUNT_FLAGS=--spares CELL_COUNT_BUILD=

# Cell area by kind at placement and at the end, bounded as the grade asks:
# the partition's cells and macros within 54.0% of its core, the top's cells
# within release 1.2's top plus 3%, spare cells included at both levels.
G125_AREA_LEFS  = --lef $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  --lef $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                  --lef $(G125_PART)/layer_pair.lef
G125_AREA_TOP_REF  = $(SP)/hitorg/final.def
G125_AREA_BOUNDS   = --utilization layer_pair=54.0 --within hitorg=$(G125_AREA_TOP_REF):1.03
G125_AREA_OUT      = $(G125_CHECKS_OUT)/cell_area
G125_AREA          = python3 flow/checks/cell_count.py --copies layer_pair=4 --spares $(G125_AREA_LEFS) $(G125_AREA_BOUNDS)

cell-area-g125: cell-area-g125-placed cell-area-g125-final
cell-area-g125-placed:
	$(call need_files,$(G125_PART)/4_place.def $(G125_TOP)/4_place.def $(G125_PART)/layer_pair.lef $(G125_AREA_TOP_REF))
	@mkdir -p $(G125_AREA_OUT)
	$(G125_AREA) --stage placed layer_pair=$(G125_PART)/4_place.def hitorg=$(G125_TOP)/4_place.def \
	    | tee $(G125_AREA_OUT)/placed.txt
cell-area-g125-final:
	$(call need_files,$(G125_PART)/layer_pair.def $(G125_TOP)/final.def $(G125_PART)/layer_pair.lef $(G125_AREA_TOP_REF))
	@mkdir -p $(G125_AREA_OUT)
	$(G125_AREA) --stage final layer_pair=$(G125_PART)/layer_pair.def hitorg=$(G125_TOP)/final.def \
	    | tee $(G125_AREA_OUT)/final.txt

# Bad input: both final layouts with every spare cell written twice must
# fail both bounds.
cell-area-g125-bad:
	$(call need_files,$(G125_PART)/layer_pair.def $(G125_TOP)/final.def $(G125_PART)/layer_pair.lef $(G125_AREA_TOP_REF))
	@mkdir -p $(G125_AREA_OUT)
	python3 flow/checks/area_bad.py $(G125_PART)/layer_pair.def $(G125_AREA_OUT)/layer_pair_bad.def
	python3 flow/checks/area_bad.py $(G125_TOP)/final.def $(G125_AREA_OUT)/hitorg_bad.def
	@if $(G125_AREA) --stage bad layer_pair=$(G125_AREA_OUT)/layer_pair_bad.def hitorg=$(G125_AREA_OUT)/hitorg_bad.def \
	    > $(G125_AREA_OUT)/bad.txt 2>&1; then \
	    cat $(G125_AREA_OUT)/bad.txt; echo "FAIL cell area passed with the spare cells twice"; exit 1; fi
	@grep -q "^FAIL cell area layer_pair bad" $(G125_AREA_OUT)/bad.txt && grep -q "^FAIL cell area hitorg bad" $(G125_AREA_OUT)/bad.txt \
	    || { cat $(G125_AREA_OUT)/bad.txt; echo "FAIL cell area did not fail both bounds on the bad input"; exit 1; }
	@grep "^FAIL cell area" $(G125_AREA_OUT)/bad.txt
	@echo "PASS cell area fails at both levels with the spare cells twice"

# ------------------------------------------------------------------------------
# Partition floorplan and scan
# ------------------------------------------------------------------------------

# The placed partition and the routed one with its chains, read with the
# grade's settings. The census leaves the spare flops out by name.
G125_FLOORPLAN     = $(G125_CHECKS_OUT)/floorplan
G125_FLOORPLAN_ENV = LAYER_PAIR_SETTINGS=g125/layer_pair.tcl GRADE_PART_DEF=$(G125_PART_DEF)

# $(call g125_floorplan,NAME,DEF,FLAGS)
define g125_floorplan
	@mkdir -p $(G125_FLOORPLAN)
	@echo "[layer_pair] floorplan check of $(2)"
	@period=$$($(DESIGN_PERIOD) $(G125_PART_DESIGN)); \
	$(G125_FLOORPLAN_ENV) tclsh flow/checks/floorplan_layer_pair.tcl $(3) --period $$period $(2) \
	    > $(G125_FLOORPLAN)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|SKIPPED|floorplan check)' $(G125_FLOORPLAN)/$(1).log | tee $(G125_FLOORPLAN)/$(1).txt; \
	grep -q '^floorplan check: passed$$' $(G125_FLOORPLAN)/$(1).log || status=$${status:-1}; \
	exit $${status:-0}
endef

check-floorplan-layer_pair-g125:
	$(call g125_floorplan,placed,$(G125_PART)/4_place.def,)
	$(call g125_floorplan,final,$(G125_PART)/layer_pair.def,--require-chains)

# The released bad copies of the placed partition, and a copy of the routed
# one with a spare flop put on a chain, each of which must fail its item
G125_FLOORPLAN_BAD = $(G125_FLOORPLAN)_bad

check-floorplan-layer_pair-g125-bad:
	@rm -rf $(G125_FLOORPLAN_BAD); mkdir -p $(G125_FLOORPLAN_BAD)
	python3 tests/cases/mutate_def.py --move-pin clk $(G125_PART)/4_place.def $(G125_FLOORPLAN_BAD)/moved_pin.def
	python3 tests/cases/mutate_def.py --flip-macro u_sram_l0_0.u_macro $(G125_PART)/4_place.def \
	    $(G125_FLOORPLAN_BAD)/flipped_macro.def
	@flop=$$(grep -m 1 -o -E '^ *- spare_g[0-9]+_dff0 ' $(G125_PART)/layer_pair.def | awk '{ print $$2 }' || true); \
	[ -n "$$flop" ] || { echo "[layer_pair] floorplan check: no spare flop in $(G125_PART)/layer_pair.def"; exit 1; }; \
	python3 tests/cases/mutate_def.py --spare-on-chain $$flop $(G125_PART)/layer_pair.def \
	    $(G125_FLOORPLAN_BAD)/spare_on_chain.def
	@period=$$($(DESIGN_PERIOD) $(G125_PART_DESIGN)); \
	for case in moved_pin:'pin sides': flipped_macro:'macro orientation': spare_on_chain:'scan chains':--require-chains; do \
	    name=$${case%%:*}; rest=$${case#*:}; item=$${rest%%:*}; flags=$${rest#*:}; \
	    if $(G125_FLOORPLAN_ENV) tclsh flow/checks/floorplan_layer_pair.tcl $$flags --period $$period \
	            $(G125_FLOORPLAN_BAD)/$$name.def > $(G125_FLOORPLAN_BAD)/$$name.log 2>&1; then \
	        echo "[layer_pair] floorplan check: $$name passed, the bad input was not caught"; exit 1; \
	    fi; \
	    if ! grep -E "^FAIL +$$item" $(G125_FLOORPLAN_BAD)/$$name.log; then \
	        echo "[layer_pair] floorplan check: $$name did not fail on $$item"; exit 1; \
	    fi; \
	done
	@grep -q -E '^FAIL +scan chains +.*passes the spare spare_g' $(G125_FLOORPLAN_BAD)/spare_on_chain.log \
	    || { echo "[layer_pair] floorplan check: the spare on a chain was not named"; exit 1; }
	@echo "[layer_pair] floorplan check: the three bad inputs fail as expected"

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Bounds of the grade's groups, placed with the logic
G125_SPARE_LP_BOUND  := 200
G125_SPARE_LP_SHARE  := 3.5
G125_SPARE_TOP_BOUND := 300
G125_SPARE_TOP_SHARE := 6

G125_SPARES = SPARE_LP_DEF=$(G125_PART)/layer_pair.def SPARE_TOP_DEF=$(G125_TOP)/final.def \
              SPARE_LP_BOUND=$(G125_SPARE_LP_BOUND) SPARE_LP_SHARE=$(G125_SPARE_LP_SHARE) \
              SPARE_TOP_BOUND=$(G125_SPARE_TOP_BOUND) SPARE_TOP_SHARE=$(G125_SPARE_TOP_SHARE) \
              SPARE_OUT=$(G125_CHECKS_OUT)/spares

spare-check-layer_pair-g125:
	$(MAKE) --no-print-directory spare-check-layer_pair $(G125_SPARES)
spare-check-layer_pair-g125-bad:
	$(MAKE) --no-print-directory spare-check-layer_pair-bad $(G125_SPARES)
spare-check-hitorg-g125:
	$(MAKE) --no-print-directory spare-check-hitorg $(G125_SPARES)
spare-check-hitorg-g125-bad:
	$(MAKE) --no-print-directory spare-check-hitorg-bad $(G125_SPARES)

# ------------------------------------------------------------------------------
# Channels and chains of the top
# ------------------------------------------------------------------------------

G125_CHANNEL_MAX := 40

channel-width-g125:
	@mkdir -p $(G125_CHECKS_OUT)
	python3 flow/checks/channel_width.py --max $(G125_CHANNEL_MAX) $(G125_TOP)/final.def $(G125_PART)/layer_pair.lef \
	    $(G125_CHECKS_OUT)/channel_width.txt

# The east partition moved east by more than the bound, so that its channel
# is over the bound whatever its width was
channel-width-g125-bad:
	@rm -rf $(G125_CHECKS_OUT)/channel_width_bad; mkdir -p $(G125_CHECKS_OUT)/channel_width_bad
	python3 tests/cases/mutate_def.py --shift-east u_pair3 --by $$(( $(G125_CHANNEL_MAX) + 1 )) $(G125_TOP)/final.def \
	    $(G125_CHECKS_OUT)/channel_width_bad/shifted.def
	@report=$(G125_CHECKS_OUT)/channel_width_bad/shifted.txt; \
	if python3 flow/checks/channel_width.py --max $(G125_CHANNEL_MAX) $(G125_CHECKS_OUT)/channel_width_bad/shifted.def \
	        $(G125_PART)/layer_pair.lef $$report > /dev/null; then \
	    echo "FAIL channel width passed the moved partition"; exit 1; \
	fi; \
	grep -E '^  channel u_pair2 to u_pair3 is ' $$report || { echo "FAIL channel width did not fail on u_pair3"; exit 1; }; \
	rm -f $(G125_CHECKS_OUT)/channel_width_bad/shifted.def; \
	echo "PASS channel width fails on the moved partition"

# 16 chains within 5%, each with a lockup latch, counted with the routed
# partition's chains. The gate-level scan flush shifts each chain at the
# reported length.
G125_CHAINS  = $(G125_TOP)/reports/9_finish_chains.txt $(G125_PART)/reports/9_fill_chains.txt
CHAIN_CHECK := python3 flow/checks/chain_balance.py --chains 16 --partition-chains 4 --spread 5

chain-balance-g125:
	@mkdir -p $(G125_CHECKS_OUT)
	$(CHAIN_CHECK) $(G125_CHAINS) $(G125_CHECKS_OUT)/chain_balance.txt

# The top's report with chain 0 made 6% longer than the longest chain
chain-balance-g125-bad:
	@rm -rf $(G125_CHECKS_OUT)/chain_balance_bad; mkdir -p $(G125_CHECKS_OUT)/chain_balance_bad
	@bad=$(G125_CHECKS_OUT)/chain_balance_bad; \
	awk 'NR == FNR { if ($$1 ~ /^[0-9]+$$/ && $$2 > longest) longest = $$2; next } \
	     $$1 == "0" && $$2 ~ /^[0-9]+$$/ { $$2 = int(longest * 1.06) + 1 } 1' \
	    $(firstword $(G125_CHAINS)) $(firstword $(G125_CHAINS)) > $$bad/top_chains.txt; \
	if cmp -s $(firstword $(G125_CHAINS)) $$bad/top_chains.txt; then echo "FAIL chain balance: no chain 0 to change"; exit 1; fi; \
	if $(CHAIN_CHECK) $$bad/top_chains.txt $(lastword $(G125_CHAINS)) $$bad/report.txt > /dev/null; then \
	    echo "FAIL chain balance passed the long chain"; exit 1; \
	fi; \
	grep -E '^  top: spread ' $$bad/report.txt || { echo "FAIL chain balance did not fail on the spread"; exit 1; }; \
	echo "PASS chain balance fails on the long chain"

# ------------------------------------------------------------------------------
# Gate-level runs
# ------------------------------------------------------------------------------

# Every run of release 1.3's top on the grade's netlists, chain files and
# spare flops, with release 1.3's IDs and STATUS values and release 1.4's
# spill store read side. clk runs at the
# design file's period, and pclk and tck at the grade's testbench periods,
# which drift against clk. The other release is 1.1, and the chain files of
# release 1.3's top are the stale ones.
G125_GATES             = $(BUILD)/gates_g125
G125_GATES_TOP_CHAINS  = $(G125_TOP)/reports/9_finish_chains.txt $(G125_TOP)/scan_chains.txt
G125_GATES_PAIR_CHAINS = $(G125_PART)/reports/9_fill_chains.txt $(G125_PART)/scan_chains.txt
G125_GATES_CLOCKS      = python3 g125/gate_clocks.py $(G125_DESIGN) $(G125_BENCH_TOP)

G125_GATES_SET = GATES_TOP=$(G125_TOP)/final.v GATES_PAIR=$(G125_PART)/layer_pair.v \
                 GATES_TOP_CHAINS="$(G125_GATES_TOP_CHAINS)" GATES_PAIR_CHAINS="$(G125_GATES_PAIR_CHAINS)" \
                 GATES=$(G125_GATES) GATES_SPARES=1 GATES_SPILL_READ=buffer \
                 GATES_ID=$(IDLE_STATUS_ID) GATES_IDCODE=$(IDLE_STATUS_IDCODE) \
                 GATES_STATUS_REST=$(IDLE_STATUS_REST) GATES_STATUS_PASSED=$(IDLE_STATUS_PASSED) \
                 GATES_OTHER_ID=$(ECO_SPILL_COUNT_ID) GATES_OTHER_IDCODE=$(ECO_SPILL_COUNT_IDCODE) \
                 GATES_OTHER_STATUS_REST=$(HITORG_STATUS_REST) GATES_OTHER_STATUS_PASSED=$(HITORG_STATUS_PASSED) \
                 GATES_OTHER_TOP_CHAINS="$(SPARES_GATES_TOP_CHAINS)"

# $(call g125_gates,TARGETS): the runs with the grade's clocks, each of
# which must then name them in its file list
define g125_gates
	@for file in $(G125_TOP)/final.v $(G125_PART)/layer_pair.v $(G125_GATES_TOP_CHAINS) $(G125_GATES_PAIR_CHAINS) \
	        $(G125_DESIGN) $(G125_BENCH_TOP) $(SPARES_GATES_TOP_CHAINS); do \
	    test -f $$file || { echo "[gates] $$file is missing, so the grade cannot be run"; exit 1; }; \
	done
	@clocks="$$($(G125_GATES_CLOCKS))"; \
	echo "[gates] the grade's clocks: $$clocks"; \
	mkdir -p $(G125_GATES); start=$(G125_GATES)/start.$$$$; touch $$start; trap 'rm -f '$$start EXIT; \
	$(MAKE) --no-print-directory $(1) $(G125_GATES_SET) GATES_CLOCKS="$$clocks"; \
	lists=$$(find $(G125_GATES) -name files.f -newer $$start); \
	[ -n "$$lists" ] || { echo "[gates] no run wrote a file list"; exit 1; }; \
	for list in $$lists; do \
	    for word in $$clocks; do \
	        grep -qxF -- "$$word" $$list || { echo "[gates] $$list lacks $$word"; exit 1; }; \
	    done; \
	done; \
	echo "[gates] $$(echo $$lists | wc -w) runs at the grade's clocks"
endef

gates-g125:
	$(call g125_gates,gates)

# Release 1.3's bad inputs, with release 1.1's IDs and release 1.2's STATUS
# values; the stuck bit must also be reported at its address, 165, from both
# starts.
gates-g125-bad:
	$(call g125_gates,gates-bad scan-flush-chains-bad reset-x-spare-bad mbist-status-bad mbist-idle-bad)
	@for run in APB TAP; do \
	    grep -E "^ERROR: .*: $$run run: MBIST_ADDR\[10\] 0x000000a5, " $(G125_GATES)/mbist_bad/sim.log \
	        || { echo "[gates] mbist_bad: the $$run run did not report address 165 of macro 10"; exit 1; }; \
	done
