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

S256_MAKE = PORT_BUDGETS=$(S256_BUDGETS) LAYER_PAIR_SETTINGS=s256/layer_pair.tcl HITORG_SETTINGS=s256/hitorg.tcl \
    $(MAKE) --no-print-directory BUILD=$(S256_LAYOUT) \
    STAMP_VARS=" PORT_BUDGETS=$(shell sha256sum $(S256_BUDGETS) 2>/dev/null | cut -c1-16)" \
    LAYER_PAIR_RTL="$(S256_LP_RTL)" HITORG_RTL="$(S256_TOP_RTL)" \
    LAYER_PAIR_GRADE_INPUTS="$(S256_SCRIPTS)" HITORG_GRADE_INPUTS="$(S256_SCRIPTS)"

# make s256-layout S256_STAGES="place-layer_pair timing-layer_pair" runs some stages
S256_STAGES ?= place-layer_pair timing-layer_pair

.PHONY: s256-layout
s256-layout: s256-src
	$(S256_MAKE) $(S256_STAGES)
