# ==============================================================================
# r14.mk
# Release 1.4: release 1.3's sources with three mends
# ==============================================================================

R14       := $(BUILD)/r14
R14_PATCH := r14/mends.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The patch changes a copy of release 1.3's patched sources: the spill
# arbiter's read side, the APB registers and the TAP controller, the
# testbench and the design file. The mended files' names in release 1.3's
# design file and in release 1.4's are listed for the copies made from this
# one (R14_OLD_NAMES and R14_NEW_NAMES give sed expressions both ways).
R14_CHANGED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(R14_PATCH) 2>/dev/null)
R14_SOURCES := $(filter-out design.json,$(R14_CHANGED))
R14_1_3     = $(if $(filter $(1),$(IDLE_CHANGED)),$(IS)/src/$(1),$(if $(filter $(1),$(ECO_CHANGED)),$(EC)/src/$(1),$(1)))
R14_OLD_NAMES := $(foreach file,$(R14_SOURCES),-e 's|"$(R14)/src/$(file)"|"$(call R14_1_3,$(file))"|')
R14_NEW_NAMES := $(foreach file,$(R14_SOURCES),-e 's|"$(call R14_1_3,$(file))"|"$(R14)/src/$(file)"|')

$(R14)/src.stamp: $(IS)/src/design.json FORCE
	$(call stamp,$@,$(R14_PATCH) $(IDLE_PATCH) $(ECO_PATCH) $(ECO_BASE))

$(R14)/src/design.json: $(R14)/src.stamp
	@rm -rf $(R14)/src
	@mkdir -p $(R14)/src
	@cp -r $(IS)/src/rtl $(IS)/src/tb $(IS)/src/design.json $(R14)/src/
	patch -s -p1 -d $(R14)/src < $(R14_PATCH)
	@echo "[r14] patched: $(R14_CHANGED)"

.PHONY: r14-src
r14-src: $(R14)/src/design.json

