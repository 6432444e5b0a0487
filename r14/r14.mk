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

# ------------------------------------------------------------------------------
# New tests on release 1.3's RTL
# ------------------------------------------------------------------------------

# The spill and mbist_apb runs carry the new tests. The fixture runs them on
# release 1.3's RTL, where each test must fail with its own message, so the
# runs' verdict is not taken and their logs are read instead.
R14_FIX         := $(R14)/fixtures
R14_BEFORE      := $(R14)/tests_before
R14_RTL_RENAMES := $(foreach file,$(filter rtl/%,$(R14_SOURCES)),$(R14)/src/$(file)=$(call R14_1_3,$(file)))

R14_SPILL_FAILS  := "spill_valid still low" "spill_ready only while spill_valid is high: traffic did not drain"
R14_STATUS_FAILS := "at the first read 9000 cycles after a start at rest" \
                    "at the first read 3000 cycles after a rejected start" \
                    "after a run with a late start 80 cycles before its end" \
                    "shows busy beside done or pass"

$(R14_FIX)/before.json: $(R14)/src/design.json r14/fixtures.py
	@mkdir -p $(R14_FIX)
	python3 r14/fixtures.py runs $< $@ spill mbist_apb -- $(R14_RTL_RENAMES)

# The same runs on release 1.4's RTL, the check's bad input
$(R14_FIX)/after.json: $(R14)/src/design.json r14/fixtures.py
	@mkdir -p $(R14_FIX)
	python3 r14/fixtures.py runs $< $@ spill mbist_apb --

# $(call r14_failures,DESIGN FILE,FOLDER): the two runs, then every expected
# failure looked up in their logs
define r14_failures
	@rm -rf $(2)
	-$(SIGNOFF) run signoff/hitorg_r14.toml -D design=$(1) --only bench -j 2 --out $(2) > $(2).log 2>&1
	@missing=0; \
	check() { \
	    log=$(2)/bench/run.test=$$1.log; shift; \
	    grep -q "^BENCH FAIL" $$log || { echo "[r14] run $$log did not fail"; missing=1; }; \
	    for message in "$$@"; do \
	        grep -m 1 "ERROR.*$$message" $$log || { echo "[r14] no failure: $$message"; missing=1; }; \
	    done; \
	}; \
	check spill $(R14_SPILL_FAILS); \
	check mbist_apb $(R14_STATUS_FAILS); \
	[ $$missing = 0 ] && echo "[r14] every new test failed on $(1)"
endef

.PHONY: r14-tests-before r14-tests-before-bad
r14-tests-before: $(R14_FIX)/before.json
	$(call r14_failures,$<,$(R14_BEFORE))

r14-tests-before-bad: $(R14_FIX)/after.json
	@if $(MAKE) --no-print-directory r14-failures-after; then \
	    echo "[r14] the new tests failed on release 1.4's RTL"; exit 1; fi
	@echo "[r14] the check fails on release 1.4's RTL, where the new tests pass"

.PHONY: r14-failures-after
r14-failures-after: $(R14_FIX)/after.json
	$(call r14_failures,$<,$(R14)/tests_after)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The lock, design and bench checks of release 1.4, beside the new tests on
# release 1.3's RTL and their bad input
.PHONY: ci-r14
ci-r14: r14-src $(R14_FIX)/before.json $(R14_FIX)/after.json
	@mkdir -p $(CI)
	@$(SIGNOFF) run signoff/hitorg_r14.toml --only lock,design,bench -j 4 --out $(CI)/hitorg_r14_function \
	    > $(CI)/hitorg_r14_function.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory r14-tests-before > $(CI)/r14_tests_before.log 2>&1 & before=$$!; \
	$(MAKE) --no-print-directory r14-tests-before-bad > $(CI)/r14_tests_before_bad.log 2>&1 & bad=$$!; \
	status=0; wait $$bench || status=1; wait $$before || status=1; wait $$bad || status=1; \
	cat $(CI)/hitorg_r14_function.log $(CI)/r14_tests_before.log $(CI)/r14_tests_before_bad.log; \
	exit $$status
