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

# Release 1.3's patched copy (make idle-src) with the derivative's patch:
# NSS = 256 in the package, the derivative's IDs in the APB registers, the TAP
# controller and the model, the design files of both levels, and the
# testbench lines that NSS = 256 needs. Every source of the derivative is read
# from this copy, since the package changes for both levels.
S256_CHANGED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(S256_PATCH) 2>/dev/null)

$(S256)/src.stamp: $(IS)/src/design.json FORCE
	$(call stamp,$@,$(S256_PATCH) $(IDLE_PATCH) $(ECO_PATCH) $(ECO_BASE))

$(S256)/src/design.json: $(S256)/src.stamp
	@rm -rf $(S256)/src
	@mkdir -p $(S256)/src
	@cp -r $(IS)/src/rtl $(IS)/src/tb $(IS)/src/design.json $(S256)/src/
	patch -s -p1 -d $(S256)/src < $(S256_PATCH)
	@echo "[s256] patched: $(S256_CHANGED)"

.PHONY: s256-src
s256-src: $(S256)/src/design.json

# ------------------------------------------------------------------------------
# Checks on the sources, at both levels
# ------------------------------------------------------------------------------

S256_FUNCTION := lock,design,bench,coverage,mutants,equivalence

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
	$(S256_MAKE) $(S256_STAGES)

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
# the stage of both levels). A report, outside make signoff.
S256_SPLIT_STAGE ?= 4_place
S256_SPLIT       := $(S256_LAYOUT)/reports/budget_split_$(S256_SPLIT_STAGE)

.PHONY: budget-split-s256
budget-split-s256: s256-src
	$(S256_MAKE) $(S256_LP)/$(S256_SPLIT_STAGE).odb $(S256_HO)/$(S256_SPLIT_STAGE).odb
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
	@! grep -q '  MISS' $(S256_SPLIT)_top.txt

# ------------------------------------------------------------------------------
# Early sign-off of both levels
# ------------------------------------------------------------------------------

# The placed partition, and the stitched top with the trial's partition LEF
# and budget views in place of the routed abstract
S256_EARLY_VIEWS := -D partition_lef=$(S256_TRIAL)/layer_pair.lef \
    -D partition_slow=$(S256_TRIAL)/layer_pair_budget_slow.lib \
    -D partition_typ=$(S256_TRIAL)/layer_pair_budget_typ.lib \
    -D partition_fast=$(S256_TRIAL)/layer_pair_budget_fast.lib

.PHONY: s256-views early-layer_pair_s256 early-hitorg_s256
s256-views: s256-src
	$(S256_MAKE) $(foreach corner,slow typ fast,$(S256_TRIAL)/layer_pair_budget_$(corner).lib) $(S256_TRIAL)/layer_pair.lef

early-layer_pair_s256: s256-src
	$(S256_MAKE) $(S256_LP)/4_place.odb
	$(SIGNOFF) run signoff/layer_pair_s256.toml --early $(S256_LP)/4_place.def -j $(SIGNOFF_JOBS) \
	    --out $(CI)/layer_pair_s256_early

early-hitorg_s256: s256-views
	$(S256_MAKE) $(S256_HO)/5_stitch.odb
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
S256_OUTLINE_DEF   ?= $(firstword $(wildcard $(S256_HO)/final.def) $(S256_HO)/4_place.def)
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
