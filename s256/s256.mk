# ==============================================================================
# s256.mk
# Release 3.0, the 256-superstrip derivative: sources, checks and layout
# ==============================================================================

S256       := $(BUILD)/s256
S256_PATCH := s256/s256.patch
S256_JOBS  ?= 6

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# Release 1.4's patched copy (make r14-src) with the derivative's patch:
# NSS = 256 in the package, the derivative's IDs in the APB registers, the TAP
# controller and the model, the design files of both levels, and the
# testbench lines that NSS = 256 needs. Every source of the derivative is read
# from this copy, since the package changes for both levels.
S256_CHANGED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(S256_PATCH) 2>/dev/null)

$(S256)/src.stamp: $(R14)/src/design.json FORCE
	$(call stamp,$@,$(S256_PATCH) $(R14_PATCH) $(IDLE_PATCH) $(ECO_PATCH) $(ECO_BASE))

$(S256)/src/design.json: $(S256)/src.stamp
	@rm -rf $(S256)/src
	@mkdir -p $(S256)/src
	@cp -r $(R14)/src/rtl $(R14)/src/tb $(R14)/src/design.json $(S256)/src/
	patch -s -p1 -d $(S256)/src < $(S256_PATCH)
	@echo "[s256] patched: $(S256_CHANGED)"

.PHONY: s256-src
s256-src: $(S256)/src/design.json

# ------------------------------------------------------------------------------
# Checks on the sources, at both levels
# ------------------------------------------------------------------------------

S256_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: signoff-hitorg_s256-function signoff-layer_pair_s256-function
signoff-hitorg_s256-function: s256-src
	$(SIGNOFF) run signoff/hitorg_s256.toml --only $(S256_FUNCTION) -j $(S256_JOBS) --out $(BUILD)/signoff/hitorg_s256_function

signoff-layer_pair_s256-function: s256-src
	$(SIGNOFF) run signoff/layer_pair_s256.toml --only $(S256_FUNCTION) -j $(S256_JOBS) --out $(BUILD)/signoff/layer_pair_s256_function

# ------------------------------------------------------------------------------
# Layout of both levels
# ------------------------------------------------------------------------------

# The derivative's levels run the released stages in a build of their own,
# with its sources, a settings file for each level and its own partition port
# budgets. The outline follows from the first synthesis by the released
# sizing rule.
S256_LAYOUT  := $(S256)/layout
S256_LP      := $(S256_LAYOUT)/layer_pair
S256_HO      := $(S256_LAYOUT)/hitorg
S256_BUDGETS := s256/port_budgets.tcl
S256_LP_RTL  := $(addprefix $(S256)/src/,$(LAYER_PAIR_RTL))
S256_TOP_RTL := $(S256_LP_RTL) $(addprefix $(S256)/src/rtl/,sync_2ff.sv reset_sync.sv road_intake.sv \
                packet_assembly.sv event_sequencer.sv spill_arbiter.sv apb_registers.sv mbist_controller.sv \
                tap_controller.sv hitorg.sv)
S256_SCRIPTS := flow/common/spare_groups.tcl flow/common/captures.tcl $(S256_BUDGETS)

S256_TRIAL   := $(S256_LP)/trial

S256_MAKE = PORT_BUDGETS=$(S256_BUDGETS) LAYER_PAIR_SETTINGS=s256/layer_pair.tcl HITORG_SETTINGS=s256/hitorg.tcl \
    $(MAKE) --no-print-directory BUILD=$(S256_LAYOUT) \
    HITORG_PARTITION_LEF=$(S256_TRIAL)/layer_pair.lef \
    HITORG_PARTITION_LIB_SLOW=$(S256_TRIAL)/layer_pair_budget_slow.lib \
    HITORG_PARTITION_LIB_FAST=$(S256_TRIAL)/layer_pair_budget_fast.lib \
    HITORG_PARTITION_CHAINS=$(S256_LP)/reports/5_stitch_chains.txt HITORG_PARTITION_NETLIST=$(S256_LP)/4_place.v \
    HITORG_PARTITION_GDS=$(S256_LP)/layer_pair.gds \
    STAMP_VARS=" PORT_BUDGETS=$(shell sha256sum $(S256_BUDGETS) 2>/dev/null | cut -c1-16)" \
    LAYER_PAIR_RTL="$(S256_LP_RTL)" HITORG_RTL="$(S256_TOP_RTL)" \
    LAYER_PAIR_GRADE_INPUTS="$(S256_SCRIPTS)" HITORG_GRADE_INPUTS="$(S256_SCRIPTS)"

# make s256-layout S256_STAGES="place-layer_pair timing-layer_pair" runs some stages
S256_STAGES ?= place-layer_pair timing-layer_pair

.PHONY: s256-layout
s256-layout: s256-src
	@$(S256_MAKE) $(S256_STAGES)

# ------------------------------------------------------------------------------
# Partition views for the top's trial
# ------------------------------------------------------------------------------

# The top is laid out against the globally routed partition: a LEF with the
# partition's outline, pins and supply pins, and a timing view for each
# corner whose port arcs use the whole budget (s256/budget_view.tcl), so that
# the top's placement, tree and repair time its side of each crossing
# against the budget. These rules serve the derivative's own build, which
# names its budgets in PORT_BUDGETS.
ifneq ($(PORT_BUDGETS),)
$(LP)/trial/layer_pair.lef: $(LP)/7_grt.odb s256/trial_lef.tcl
	@mkdir -p $(dir $@)
	$(call run_stage,layer_pair,trial_lef,$(PNR_RUN) s256/trial_lef.tcl)

$(LP)/trial/layer_pair_budget_%.lib: $(LP)/7_grt.odb s256/budget_view.tcl $(LAYER_PAIR_TIMED) $(PORT_BUDGETS)
	@mkdir -p $(dir $@)
	$(call run_stage,layer_pair,budget_view_$*,FLOW_VIEW=$* $(PNR_RUN) s256/budget_view.tcl)
endif

# ------------------------------------------------------------------------------
# Budgets across the partition edge
# ------------------------------------------------------------------------------

# Each port group's slack at the placed partition under its own constraints,
# and the top's side of each group at every copy against the budget views,
# with the window of budgets that both levels meet (S256_SPLIT_STAGE names
# the stage of both levels). A report, outside make signoff; a miss fails it
# at placement, the bar of the derivative's first step, and is reported at
# the later stages.
S256_SPLIT_STAGE ?= 4_place
S256_SPLIT_BAR   ?= $(if $(filter 4_place,$(S256_SPLIT_STAGE)),yes,no)
S256_SPLIT       := $(S256_LAYOUT)/reports/budget_split_$(S256_SPLIT_STAGE)

.PHONY: budget-split-s256
budget-split-s256: s256-src
	@$(S256_MAKE) $(S256_LP)/$(S256_SPLIT_STAGE).odb $(S256_HO)/$(S256_SPLIT_STAGE).odb
	@mkdir -p $(dir $(S256_SPLIT))
	FLOW_BUILD=$(S256_LP) FLOW_LEVEL=partition FLOW_STAGE=$(S256_SPLIT_STAGE) FLOW_OUT=$(S256_SPLIT)_partition.txt \
	    PORT_BUDGETS=$(S256_BUDGETS) LAYER_PAIR_SETTINGS=s256/layer_pair.tcl \
	    $(PNR_RUN) s256/budget_report.tcl > $(S256_SPLIT)_partition.log 2>&1 || { tail -n 5 $(S256_SPLIT)_partition.log; exit 1; }
	FLOW_BUILD=$(S256_HO) FLOW_LEVEL=top FLOW_STAGE=$(S256_SPLIT_STAGE) FLOW_OUT=$(S256_SPLIT)_top.txt \
	    FLOW_PARTITION_TABLE=$(S256_SPLIT)_partition.txt HITORG_SETTINGS=s256/hitorg.tcl \
	    HITORG_PARTITION_LEF=$(S256_TRIAL)/layer_pair.lef HITORG_PARTITION_LIB_SLOW=$(S256_TRIAL)/layer_pair_budget_slow.lib \
	    HITORG_PARTITION_LIB_FAST=$(S256_TRIAL)/layer_pair_budget_fast.lib HITORG_PARTITION_CHAINS= HITORG_PARTITION_NETLIST= \
	    $(PNR_RUN) s256/budget_report.tcl > $(S256_SPLIT)_top.log 2>&1 || { tail -n 5 $(S256_SPLIT)_top.log; exit 1; }
	@cat $(S256_SPLIT)_top.txt
	@if ! grep -q '^# 0 misses' $(S256_SPLIT)_top.txt; then \
	    if [ "$(S256_SPLIT_BAR)" = yes ]; then echo "[s256] a level misses its budget at $(S256_SPLIT_STAGE)"; exit 1; fi; \
	    echo "[s256] a level misses its budget at $(S256_SPLIT_STAGE), which is reported and not a bar here"; fi

# Bad input: the reset's budget 2.0 ns short, in the partition's constraints
# and in the views of the top, which the placed top must then miss.
S256_SPLIT_BAD := $(S256_LAYOUT)/reports/budget_split_bad

.PHONY: budget-split-s256-bad
budget-split-s256-bad: s256-src
	@$(S256_MAKE) $(S256_LP)/7_grt.odb $(S256_HO)/4_place.odb
	@rm -rf $(S256_SPLIT_BAD); mkdir -p $(S256_SPLIT_BAD)
	@awk '$$1 == "set" && $$2 == "budget_reset" { $$3 = $$3 - 2.0 } { print }' $(S256_BUDGETS) > $(S256_SPLIT_BAD)/port_budgets.tcl
	@grep -q "^set budget_reset" $(S256_SPLIT_BAD)/port_budgets.tcl || { echo "[s256] no reset budget to shorten"; exit 1; }
	@for corner in slow fast; do \
	    FLOW_BUILD=$(S256_LP) FLOW_VIEW=$$corner FLOW_VIEW_DIR=$(S256_SPLIT_BAD) PORT_BUDGETS=$(S256_SPLIT_BAD)/port_budgets.tcl \
	        LAYER_PAIR_SETTINGS=s256/layer_pair.tcl $(PNR_RUN) s256/budget_view.tcl > $(S256_SPLIT_BAD)/view_$$corner.log 2>&1 \
	        || { tail -n 5 $(S256_SPLIT_BAD)/view_$$corner.log; exit 1; }; \
	done
	@FLOW_BUILD=$(S256_LP) FLOW_LEVEL=partition FLOW_STAGE=4_place FLOW_OUT=$(S256_SPLIT_BAD)/partition.txt \
	    PORT_BUDGETS=$(S256_SPLIT_BAD)/port_budgets.tcl LAYER_PAIR_SETTINGS=s256/layer_pair.tcl \
	    $(PNR_RUN) s256/budget_report.tcl > $(S256_SPLIT_BAD)/partition.log 2>&1 || { tail -n 5 $(S256_SPLIT_BAD)/partition.log; exit 1; }
	@FLOW_BUILD=$(S256_HO) FLOW_LEVEL=top FLOW_STAGE=4_place FLOW_OUT=$(S256_SPLIT_BAD)/top.txt \
	    FLOW_PARTITION_TABLE=$(S256_SPLIT_BAD)/partition.txt HITORG_SETTINGS=s256/hitorg.tcl \
	    HITORG_PARTITION_LEF=$(S256_TRIAL)/layer_pair.lef HITORG_PARTITION_LIB_SLOW=$(S256_SPLIT_BAD)/layer_pair_budget_slow.lib \
	    HITORG_PARTITION_LIB_FAST=$(S256_SPLIT_BAD)/layer_pair_budget_fast.lib HITORG_PARTITION_CHAINS= HITORG_PARTITION_NETLIST= \
	    $(PNR_RUN) s256/budget_report.tcl > $(S256_SPLIT_BAD)/top.log 2>&1 || { tail -n 5 $(S256_SPLIT_BAD)/top.log; exit 1; }
	@grep "^rst_n" $(S256_SPLIT_BAD)/top.txt
	@if grep -q '^# 0 misses' $(S256_SPLIT_BAD)/top.txt; then echo "[s256] the short reset budget was not missed"; exit 1; fi
	@grep -Eq '^rst_n .* MISS +ok$$' $(S256_SPLIT_BAD)/top.txt || { echo "[s256] the miss is not the reset's"; exit 1; }
	@echo "[s256] the placed top misses the shortened reset budget, as it must"

# ------------------------------------------------------------------------------
# Early sign-off of both levels
# ------------------------------------------------------------------------------

# The placed partition, and the stitched top with the trial's partition LEF
# and budget views in place of the routed abstract
S256_EARLY_VIEWS := -D partition_lef=$(S256_TRIAL)/layer_pair.lef \
    -D partition_slow=$(S256_TRIAL)/layer_pair_budget_slow.lib \
    -D partition_typ=$(S256_TRIAL)/layer_pair_budget_typ.lib \
    -D partition_fast=$(S256_TRIAL)/layer_pair_budget_fast.lib -D layout_synth=$(S256_HO)/1_synth.v

.PHONY: s256-views early-layer_pair_s256 early-hitorg_s256
s256-views: s256-src
	@$(S256_MAKE) $(foreach corner,slow typ fast,$(S256_TRIAL)/layer_pair_budget_$(corner).lib) $(S256_TRIAL)/layer_pair.lef

early-layer_pair_s256: s256-src
	@$(S256_MAKE) $(S256_LP)/4_place.odb
	$(SIGNOFF) run signoff/layer_pair_s256.toml --early $(S256_LP)/4_place.def -j $(SIGNOFF_JOBS) \
	    --out $(CI)/layer_pair_s256_early

early-hitorg_s256: s256-views
	@$(S256_MAKE) $(S256_HO)/5_stitch.odb
	$(SIGNOFF) run signoff/hitorg_s256.toml --early $(S256_HO)/5_stitch.def $(S256_EARLY_VIEWS) -j $(SIGNOFF_JOBS) \
	    --out $(CI)/hitorg_s256_early

# ------------------------------------------------------------------------------
# Outline check
# ------------------------------------------------------------------------------

# The partition's LEF and the top's die, partitions, pins and pin order held
# to the outline derived from the first synthesis (specification, the
# derivative's sizing) and to the interface's pin order. The trial's LEF and
# placed top serve until the routed abstract and final DEF exist.
S256_PART_SIZE     := 1561.92 1334.34
S256_DIE           := 6410.88 3205.44
S256_OUTLINE_LEF   ?= $(firstword $(wildcard $(S256_LP)/layer_pair.lef) $(S256_TRIAL)/layer_pair.lef)
S256_OUTLINE_DEF   ?= $(firstword $(wildcard $(S256_FINAL_HO)/final.def) $(S256_HO)/4_place.def)
S256_OUTLINE_OUT   := $(BUILD)/checks/s256
s256_outline_check  = python3 s256/outline_check.py --part-lef $(1) --top-def $(2) --part-size $(S256_PART_SIZE) \
                          --die $(S256_DIE) --report $(3)

.PHONY: s256-outline-check s256-outline-check-bad
s256-outline-check:
	@echo "[s256] outline check of $(S256_OUTLINE_LEF) and $(S256_OUTLINE_DEF)"
	@$(call s256_outline_check,$(S256_OUTLINE_LEF),$(S256_OUTLINE_DEF),$(S256_OUTLINE_OUT)/outline.txt)

# A partition LEF one row (3.78 um) taller must fail its size item.
s256-outline-check-bad:
	@mkdir -p $(S256_OUTLINE_OUT)
	@python3 g125/outline_check.py bad-size --row-height 3.78 $(S256_OUTLINE_LEF) $(S256_OUTLINE_OUT)/partition_taller.lef
	@if $(call s256_outline_check,$(S256_OUTLINE_OUT)/partition_taller.lef,$(S256_OUTLINE_DEF),\
	        $(S256_OUTLINE_OUT)/outline_bad.txt) > /dev/null; then \
	    echo "[s256] the outline check passed a partition one row taller"; exit 1; fi
	@grep -q "^FAIL *part_size" $(S256_OUTLINE_OUT)/outline_bad.txt || \
	    { echo "[s256] the taller partition failed, but not on its size"; exit 1; }
	@grep "^FAIL" $(S256_OUTLINE_OUT)/outline_bad.txt
	@echo "[s256] the partition one row taller fails the outline check"

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

# The placed partition and the globally routed one with its chains, read with
# the derivative's settings, and three bad copies, each of which must fail
# its item: the clock pin moved to the opposite edge, a macro of the upper
# row flipped, and a spare flop put on a chain.
S256_FLOORPLAN     := $(BUILD)/checks/s256/floorplan
S256_FLOORPLAN_RUN := LAYER_PAIR_SETTINGS=s256/layer_pair.tcl tclsh flow/checks/floorplan_layer_pair.tcl --period 8.503

.PHONY: check-floorplan-layer_pair-s256 check-floorplan-layer_pair-s256-bad
check-floorplan-layer_pair-s256: s256-src
	@$(S256_MAKE) $(S256_LP)/7_grt.odb
	@mkdir -p $(S256_FLOORPLAN)
	@set -e; for case in placed:4_place: routed:7_grt:--require-chains; do \
	    name=$${case%%:*}; rest=$${case#*:}; stage=$${rest%%:*}; flags=$${rest#*:}; \
	    $(S256_FLOORPLAN_RUN) $$flags $(S256_LP)/$$stage.def > $(S256_FLOORPLAN)/$$name.log 2>&1 || true; \
	    grep -E '^(PASS|FAIL|SKIPPED|floorplan check)' $(S256_FLOORPLAN)/$$name.log; \
	    grep -q '^floorplan check: passed$$' $(S256_FLOORPLAN)/$$name.log; \
	done

check-floorplan-layer_pair-s256-bad: s256-src
	@$(S256_MAKE) $(S256_LP)/7_grt.odb
	@rm -rf $(S256_FLOORPLAN)_bad; mkdir -p $(S256_FLOORPLAN)_bad
	@python3 tests/cases/mutate_def.py --move-pin clk $(S256_LP)/4_place.def $(S256_FLOORPLAN)_bad/moved_pin.def
	@python3 tests/cases/mutate_def.py --flip-macro u_sram_l0_0.u_macro $(S256_LP)/4_place.def \
	    $(S256_FLOORPLAN)_bad/flipped_macro.def
	@flop=$$(grep -m 1 -o -E '^ *- spare_g[0-9]+_dff0 ' $(S256_LP)/7_grt.def | awk '{ print $$2 }' || true); \
	[ -n "$$flop" ] || { echo "[s256] floorplan check: no spare flop in $(S256_LP)/7_grt.def"; exit 1; }; \
	python3 tests/cases/mutate_def.py --spare-on-chain $$flop $(S256_LP)/7_grt.def $(S256_FLOORPLAN)_bad/spare_on_chain.def
	@for case in moved_pin:'pin sides': flipped_macro:'macro orientation': spare_on_chain:'scan chains':--require-chains; do \
	    name=$${case%%:*}; rest=$${case#*:}; item=$${rest%%:*}; flags=$${rest#*:}; \
	    if $(S256_FLOORPLAN_RUN) $$flags $(S256_FLOORPLAN)_bad/$$name.def > $(S256_FLOORPLAN)_bad/$$name.log 2>&1; then \
	        echo "[s256] floorplan check: $$name passed, the bad input was not caught"; exit 1; \
	    fi; \
	    grep -E "^FAIL +$$item" $(S256_FLOORPLAN)_bad/$$name.log || \
	        { echo "[s256] floorplan check: $$name did not fail on $$item"; exit 1; }; \
	done
	@echo "[s256] the three bad copies fail the floorplan check"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The lock, design and bench checks of both configurations, side by side
.PHONY: ci-s256 ci-s256-early
ci-s256: s256-src
	@mkdir -p $(CI)
	@$(SIGNOFF) run signoff/hitorg_s256.toml --only lock,design,bench -j 6 --out $(CI)/hitorg_s256_function \
	    > $(CI)/hitorg_s256_function.log 2>&1 & a=$$!; \
	$(SIGNOFF) run signoff/layer_pair_s256.toml --only lock,design,bench -j 6 --out $(CI)/layer_pair_s256_function \
	    > $(CI)/layer_pair_s256_function.log 2>&1 & b=$$!; \
	wait $$a; ra=$$?; wait $$b; rb=$$?; \
	cat $(CI)/hitorg_s256_function.log $(CI)/layer_pair_s256_function.log; \
	[ $$ra = 0 ] && [ $$rb = 0 ]

# The early sign-off of the placed partition and of the stitched top, the
# partition's placed netlist proved equal to its RTL, and the floorplan and
# outline checks with their bad inputs
ci-s256-early: early-layer_pair_s256 early-hitorg_s256
	@$(S256_MAKE) equiv-layer_pair
	$(MAKE) --no-print-directory check-floorplan-layer_pair-s256 check-floorplan-layer_pair-s256-bad \
	    s256-outline-check s256-outline-check-bad

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Both placed levels, for the records under runs/
.PHONY: pictures-s256
pictures-s256: s256-views
	@$(S256_MAKE) $(S256_LP)/4_place.odb $(S256_HO)/4_place.odb
	@HITORG_PARTITION_LEF=$(S256_TRIAL)/layer_pair.lef HITORG_IMAGE_DEF=$(S256_HO)/4_place.def \
	    HITORG_IMAGE=runs/hitorg_s256_placed HITORG_IMAGE_WIDTH=900 HITORG_IMAGE_WHOLE=1 \
	    $(VIEWER_RUN) flow/hitorg/image.tcl > $(S256_HO)/logs/placed_image.log 2>&1
	@IMAGE_DEF=$(S256_LP)/4_place.def IMAGE_OUT=runs/layer_pair_s256_placed.png IMAGE_WIDTH=900 \
	    $(VIEWER_RUN) flow/common/image.tcl > $(S256_LP)/logs/placed_image.log 2>&1

# Both routed levels of the derivative
.PHONY: pictures-s256-routed
pictures-s256-routed:
	$(call handoff_need,$(S256_FINAL_HO)/final.def $(S256_LP)/layer_pair.def $(S256_LP)/layer_pair.lef)
	@HITORG_PARTITION_LEF=$(S256_LP)/layer_pair.lef HITORG_IMAGE_DEF=$(S256_FINAL_HO)/final.def \
	    HITORG_IMAGE=runs/hitorg_s256 HITORG_IMAGE_WIDTH=900 HITORG_IMAGE_WHOLE=1 \
	    $(VIEWER_RUN) flow/hitorg/image.tcl > $(S256_FINAL_HO)/logs/routed_image.log 2>&1
	@IMAGE_DEF=$(S256_LP)/layer_pair.def IMAGE_OUT=runs/layer_pair_s256.png IMAGE_WIDTH=900 \
	    $(VIEWER_RUN) flow/common/image.tcl > $(S256_LP)/logs/routed_image.log 2>&1

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# The worst setup path of each class at both levels, placed and globally
# routed, for the run record
S256_PATHS := $(foreach level,layer_pair hitorg,$(foreach stage,4_place 7_grt,$(S256_LAYOUT)/reports/paths_$(level)_$(stage).txt))

.PHONY: paths-s256
paths-s256: s256-views
	@$(S256_MAKE) $(S256_LP)/7_grt.odb $(S256_HO)/7_grt.odb
	@set -e; for stage in 4_place 7_grt; do \
	    FLOW_BUILD=$(S256_LP) FLOW_LEVEL=layer_pair FLOW_STAGE=$$stage \
	        FLOW_OUT=$(S256_LAYOUT)/reports/paths_layer_pair_$$stage.txt PORT_BUDGETS=$(S256_BUDGETS) \
	        LAYER_PAIR_SETTINGS=s256/layer_pair.tcl $(PNR_RUN) s256/path_classes.tcl \
	        > $(S256_LAYOUT)/reports/paths_layer_pair_$$stage.log 2>&1; \
	    FLOW_BUILD=$(S256_HO) FLOW_LEVEL=hitorg FLOW_STAGE=$$stage \
	        FLOW_OUT=$(S256_LAYOUT)/reports/paths_hitorg_$$stage.txt HITORG_SETTINGS=s256/hitorg.tcl \
	        HITORG_PARTITION_LEF=$(S256_TRIAL)/layer_pair.lef HITORG_PARTITION_LIB_SLOW=$(S256_TRIAL)/layer_pair_budget_slow.lib \
	        HITORG_PARTITION_LIB_FAST=$(S256_TRIAL)/layer_pair_budget_fast.lib HITORG_PARTITION_CHAINS= \
	        HITORG_PARTITION_NETLIST= $(PNR_RUN) s256/path_classes.tcl > $(S256_LAYOUT)/reports/paths_hitorg_$$stage.log 2>&1; \
	done
	@cat $(S256_PATHS)

# ------------------------------------------------------------------------------
# The trial
# ------------------------------------------------------------------------------

# Both levels through global route, the budget reports placed and routed,
# the early sign-off of both levels, the equivalence proof of the placed
# partition, the outline check with its bad input, the path classes and the
# pictures: the figures of the derivative's first step
S256_TRIAL_STAGES := grt-layer_pair timing-layer_pair grt-hitorg timing-hitorg timing-hitorg-7_grt

.PHONY: s256-trial
s256-trial: s256-src
	@$(S256_MAKE) $(S256_TRIAL_STAGES)
	$(MAKE) --no-print-directory budget-split-s256 S256_SPLIT_STAGE=4_place
	$(MAKE) --no-print-directory budget-split-s256 S256_SPLIT_STAGE=7_grt
	$(MAKE) --no-print-directory early-layer_pair_s256 early-hitorg_s256
	@$(S256_MAKE) equiv-layer_pair
	$(MAKE) --no-print-directory check-floorplan-layer_pair-s256 check-floorplan-layer_pair-s256-bad \
	    s256-outline-check s256-outline-check-bad paths-s256 pictures-s256

# ------------------------------------------------------------------------------
# The top on the routed partition
# ------------------------------------------------------------------------------

# The derivative's top for sign-off, laid out in a build of its own against
# the routed partition's abstract and timing views, with the trial's
# settings. The trial's top stays in the layout build for the budget reports.
S256_FINAL    := $(S256)/final
S256_FINAL_HO := $(S256_FINAL)/hitorg

S256_FINAL_MAKE = LAYER_PAIR_SETTINGS=s256/layer_pair.tcl HITORG_SETTINGS=s256/hitorg.tcl \
    $(MAKE) --no-print-directory BUILD=$(S256_FINAL) \
    HITORG_PARTITION_LEF=$(S256_LP)/layer_pair.lef \
    HITORG_PARTITION_LIB_SLOW=$(S256_LP)/layer_pair_slow.lib \
    HITORG_PARTITION_LIB_FAST=$(S256_LP)/layer_pair_fast.lib \
    HITORG_PARTITION_LIB_STEM=$(S256_LP)/layer_pair \
    HITORG_PARTITION_GDS=$(S256_LP)/layer_pair.gds \
    HITORG_PARTITION_CHAINS=$(S256_LP)/reports/9_fill_chains.txt HITORG_PARTITION_NETLIST= \
    HITORG_RTL="$(S256_TOP_RTL)" HITORG_GRADE_INPUTS="$(S256_SCRIPTS)"

S256_PARTITION_FINAL := $(addprefix $(S256_LP)/,layer_pair.lef layer_pair_slow.lib layer_pair_typ.lib \
                        layer_pair_fast.lib layer_pair.gds reports/9_fill_chains.txt)

# make s256-final S256_FINAL_STAGES="place-hitorg timing-hitorg" runs some stages
S256_FINAL_STAGES ?= hitorg hitorg-views

.PHONY: s256-partition s256-final
s256-partition: s256-src
	@$(S256_MAKE) layer_pair routed-timing-layer_pair

s256-final: s256-partition
	@$(S256_FINAL_MAKE) $(S256_FINAL_STAGES)

# ------------------------------------------------------------------------------
# Released levels unchanged
# ------------------------------------------------------------------------------

# Every netlist, DEF, SPEF, Liberty, LEF and GDS (apart from its record
# dates) of the released levels in this build, compared with those of a
# reference build (SAME_REFERENCE, such as an exit run's), after a change to a
# shared script. The bad input is a copy of the reference's partition with one
# DEF coordinate moved by one unit.
SAME_FOLDERS := layer_pair hitorg eco_spill_count spares idle_status g125/layout r14/layout
SAME_OUT     := $(BUILD)/checks/same_build

.PHONY: released-same released-same-bad
released-same:
	@test -n "$(SAME_REFERENCE)" || { echo "[same] name the reference build in SAME_REFERENCE"; exit 1; }
	@mkdir -p $(SAME_OUT)
	python3 flow/checks/same_build.py $(SAME_REFERENCE) $(BUILD) $(addprefix --folder ,$(SAME_FOLDERS)) \
	    --report $(SAME_OUT)/released.txt

released-same-bad:
	@test -n "$(SAME_REFERENCE)" || { echo "[same] name the reference build in SAME_REFERENCE"; exit 1; }
	@rm -rf $(SAME_OUT)/bad; mkdir -p $(SAME_OUT)/bad/layer_pair
	@cp $(SAME_REFERENCE)/layer_pair/layer_pair.def $(SAME_REFERENCE)/layer_pair/layer_pair.v $(SAME_OUT)/bad/layer_pair/
	@python3 -c "import re,sys; p=sys.argv[1]; t=open(p).read(); \
	    t=re.sub(r'\+ PLACED \( (\d+) ', lambda m: '+ PLACED ( %d ' % (int(m.group(1)) + 1), t, count=1); \
	    open(p, 'w').write(t)" $(SAME_OUT)/bad/layer_pair/layer_pair.def
	@mkdir -p $(SAME_OUT)/bad/reference/layer_pair
	@cp $(SAME_REFERENCE)/layer_pair/layer_pair.def $(SAME_REFERENCE)/layer_pair/layer_pair.v $(SAME_OUT)/bad/reference/layer_pair/
	@if python3 flow/checks/same_build.py $(SAME_OUT)/bad/reference $(SAME_OUT)/bad --folder layer_pair \
	        --report $(SAME_OUT)/bad.txt; then echo "[same] the moved coordinate was not found"; exit 1; fi
	@grep "DIFFERS" $(SAME_OUT)/bad.txt
# ------------------------------------------------------------------------------
# Fault runs' bad input
# ------------------------------------------------------------------------------

# The testbench with the fault runs' traffic no longer kept off the faulted
# superstrips. Its bench check must fail, and both fault runs must fail on the
# faulted-superstrip assertion.
S256_FAULT_BAD := $(S256)/fault_guard_bad

$(S256_FAULT_BAD)/design.json: $(S256)/src/design.json s256/fixtures.py
	python3 s256/fixtures.py fault-guard $< $(S256_FAULT_BAD)

.PHONY: s256-fault-guard-bad
s256-fault-guard-bad: $(S256_FAULT_BAD)/design.json
	@rm -rf $(S256_FAULT_BAD)/signoff
	@if $(SIGNOFF) run signoff/hitorg_s256.toml -D design=$< --only bench -j 3 --out $(S256_FAULT_BAD)/signoff \
	    > $(S256_FAULT_BAD)/signoff.log 2>&1; then echo "[s256] the bench passed with traffic on faulted superstrips"; exit 1; fi
	@for run in apb mbist_tap; do \
	    grep -m 1 -h "whose bucket words hold an injected fault" $(S256_FAULT_BAD)/signoff/bench/run.test=$$run,*.log \
	        || { echo "[s256] run $$run did not fail on the faulted-superstrip assertion"; exit 1; }; \
	done
	@echo "[s256] the fault runs failed on traffic to a faulted superstrip"

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------

.PHONY: signoff-layer_pair_s256 signoff-hitorg_s256
signoff-layer_pair_s256: s256-src
	$(SIGNOFF) run signoff/layer_pair_s256.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/layer_pair_s256

signoff-hitorg_s256: s256-src
	$(SIGNOFF) run signoff/hitorg_s256.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hitorg_s256

# Steps of make signoff: the partition first, since the top's own checks read
# its run, then the top, its own checks and the hand-off
SIGNOFF_STEPS_S256 = signoff-layer_pair_s256 signoff-hitorg_s256 $(OWN_CHECKS_S256) handoff-release-3.0

-include s256/own_checks.mk
-include s256/handoff.mk
-include s256/gates.mk
