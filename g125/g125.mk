# ==============================================================================
# g125.mk
# Release 2.0, the 125 MHz grade: patched sources, the checks on the sources
# and the phase report of the testbench's clocks
# ==============================================================================

G125       := $(BUILD)/g125
G125_PATCH := g125/g125_bench.patch
G125_JOBS  ?= 6

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The grade has release 1.4's function: its RTL is the files that release
# 1.4's design file names (release 1.3's sources with the mends of release
# 1.4). The grade's patch changes a copy of release 1.4's testbench and design
# file: pclk and tck drift against clk, the paired-start windows scale with
# the period, a phase monitor records the clk phases that their edges reach,
# and both levels' design files give clk at 8.000 ns. The patch was written on
# release 1.3's design file, so the mended files take their release 1.3 names
# while it is applied, and release 1.4's in both design files after it.
$(G125)/src.stamp: $(R14)/src/design.json FORCE
	$(call stamp,$@,$(G125_PATCH) $(R14_PATCH) $(IDLE_PATCH) $(ECO_PATCH) $(ECO_BASE))

$(G125)/src/design.json: $(G125)/src.stamp
	@rm -rf $(G125)/src
	@mkdir -p $(G125)/src
	@cp -r $(R14)/src/tb $(R14)/src/design.json $(G125)/src/
	@sed -i $(R14_OLD_NAMES) $(G125)/src/design.json
	patch -s -p1 -d $(G125)/src < $(G125_PATCH)
	@sed -i $(R14_NEW_NAMES) $(G125)/src/design.json $(G125)/src/layer_pair.json
	@echo "[g125] patched: $$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(G125_PATCH) | tr '\n' ' ')"

.PHONY: g125-src
g125-src: $(G125)/src/design.json

# ------------------------------------------------------------------------------
# Checks on the sources, at both levels
# ------------------------------------------------------------------------------

G125_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: signoff-hitorg_g125-function signoff-layer_pair_g125-function
signoff-hitorg_g125-function: g125-src
	$(SIGNOFF) run signoff/hitorg_g125.toml --only $(G125_FUNCTION) -j $(G125_JOBS) --out $(BUILD)/signoff/hitorg_g125_function

signoff-layer_pair_g125-function: g125-src
	$(SIGNOFF) run signoff/layer_pair_g125.toml --only $(G125_FUNCTION) -j $(G125_JOBS) --out $(BUILD)/signoff/layer_pair_g125_function

# ------------------------------------------------------------------------------
# Phase report
# ------------------------------------------------------------------------------

# Five bench runs: the grade's testbench at 8.000 and 8.503 ns, release 1.3's
# testbench with the grade's phase monitor added at both periods, and release
# 1.3's as released at 8.503 ns, whose logs show that the monitor drives
# nothing. Release 1.3's at 8.000 ns fails on the watchdog of run
# mbist_tap, the fault that the grade's patch mends, so its exit status is not
# taken; the report reads every log and fails unless that run alone failed.
G125_FIX := $(G125)/fixtures

$(G125_FIX)/grade_8503.json: $(G125)/src/design.json g125/fixtures.py
	@mkdir -p $(G125_FIX)
	python3 g125/fixtures.py design $< $@ 8.503

$(G125_FIX)/r13/tb/hitorg_tb.sv: $(G125)/src/design.json g125/fixtures.py
	@mkdir -p $(dir $@)
	python3 g125/fixtures.py monitor $(IS)/src/tb/hitorg_tb.sv $@

$(G125_FIX)/r13_%.json: $(G125_FIX)/r13/tb/hitorg_tb.sv
	python3 g125/fixtures.py design $(IS)/src/design.json $@ $* \
	    $(IS)/src/tb/hitorg_tb.sv=$(G125_FIX)/r13/tb/hitorg_tb.sv \
	    +$(G125)/src/tb/hitorg_phase_monitor.sv=$(G125_FIX)/r13/tb/hitorg_tb.sv

G125_BENCH := $(G125)/bench

.PHONY: g125-bench
g125-bench: $(G125)/src/design.json $(G125_FIX)/grade_8503.json $(G125_FIX)/r13_8.0.json $(G125_FIX)/r13_8.503.json
	@mkdir -p $(G125_BENCH)
	@set -e; \
	run() { $(SIGNOFF) run signoff/hitorg_g125.toml -D design=$$2 --only bench -j 3 --out $(G125_BENCH)/$$1 \
	            > $(G125_BENCH)/$$1.log 2>&1; echo "[g125] bench $$1: $$(tail -n 1 $(G125_BENCH)/$$1.log)"; }; \
	run grade_8000 $(G125)/src/design.json & a=$$!; \
	run grade_8503 $(G125_FIX)/grade_8503.json & b=$$!; \
	run r13_8000 $(G125_FIX)/r13_8.0.json & c=$$!; \
	run r13_8503 $(G125_FIX)/r13_8.503.json & d=$$!; \
	run r13_plain $(IS)/src/design.json & e=$$!; \
	wait $$a $$b $$c $$d $$e

# Every bin reached by the pclk and tck edges of each class of runs with the
# grade's testbench at both periods, and release 1.3's fault at 8.000 ns
.PHONY: g125-phases g125-phases-bad
g125-phases: g125-bench
	python3 g125/phases.py --out $(G125)/phases.rst \
	    r13_8503=$(G125_BENCH)/r13_8503/bench \
	    --fault r13_8000=$(G125_BENCH)/r13_8000/bench \
	    --require grade_8000=$(G125_BENCH)/grade_8000/bench grade_8503=$(G125_BENCH)/grade_8503/bench
	python3 g125/phases.py --same $(G125_BENCH)/r13_8503/bench $(G125_BENCH)/r13_plain/bench
	@grep -q "^SIGNOFF PARTIAL" $(G125_BENCH)/grade_8000.log && grep -q "^SIGNOFF PARTIAL" $(G125_BENCH)/grade_8503.log \
	    || { echo "[g125] the grade's testbench failed a run at 8.000 or 8.503 ns"; exit 1; }

# Bad inputs: release 1.3's testbench at 8.000 ns as a required folder, the
# grade's testbench at 8.000 ns as a fault folder, and the grade's logs at
# 8.503 ns as the monitor's copy of release 1.3's; each must fail
g125-phases-bad: g125-bench
	@if python3 g125/phases.py --out $(G125)/phases_bad_1.rst --require r13_8000=$(G125_BENCH)/r13_8000/bench \
	    > $(G125)/phases_bad_1.log; then echo "[g125] release 1.3's testbench passed the phase check"; exit 1; fi
	@if python3 g125/phases.py --out $(G125)/phases_bad_2.rst --fault grade_8000=$(G125_BENCH)/grade_8000/bench \
	    > $(G125)/phases_bad_2.log; then echo "[g125] the grade's testbench showed release 1.3's fault"; exit 1; fi
	@if python3 g125/phases.py --same $(G125_BENCH)/grade_8503/bench $(G125_BENCH)/r13_plain/bench \
	    > $(G125)/phases_bad_3.log; then echo "[g125] the grade's logs passed as release 1.3's"; exit 1; fi
	@grep -h "^Verdict" $(G125)/phases_bad_1.rst $(G125)/phases_bad_2.rst
	@head -n 3 $(G125)/phases_bad_3.log
	@echo "[g125] the three bad inputs failed the phase check"

# ------------------------------------------------------------------------------
# Layout of both levels
# ------------------------------------------------------------------------------

# The grade's levels run the released stages in a build of their own, with
# clk at 8.000 ns in every constraint that the flow reads, a settings file
# for each level, and release 1.3's RTL. The floorplans take the partition's
# outline and pins from release 1.3's partition, and the top's die and pins
# from release 1.3's top.
G125_PERIOD    := 8.0
G125_LAYOUT    := $(G125)/layout
G125_LP        := $(G125_LAYOUT)/layer_pair
G125_HO        := $(G125_LAYOUT)/hitorg
G125_PART_DEF  := $(BUILD)/spares/layer_pair/layer_pair.def
G125_TOP_DEF   := $(IS)/final.def
G125_PART_LEF  := $(BUILD)/spares/layer_pair/layer_pair.lef
G125_TOP_RTL   := $(LAYER_PAIR_RTL) rtl/sync_2ff.sv rtl/reset_sync.sv rtl/road_intake.sv \
                  rtl/packet_assembly.sv rtl/event_sequencer.sv $(R14)/src/rtl/spill_arbiter.sv \
                  $(R14)/src/rtl/apb_registers.sv rtl/mbist_controller.sv $(R14)/src/rtl/tap_controller.sv \
                  $(IS)/src/rtl/hitorg.sv
G125_SCRIPTS   := flow/common/spare_groups.tcl flow/common/reference_pins.tcl

G125_MAKE = CLK_PERIOD=$(G125_PERIOD) LAYER_PAIR_SETTINGS=g125/layer_pair.tcl HITORG_SETTINGS=g125/hitorg.tcl \
    GRADE_PART_DEF=$(G125_PART_DEF) GRADE_TOP_DEF=$(G125_TOP_DEF) \
    $(MAKE) --no-print-directory BUILD=$(G125_LAYOUT) STAMP_VARS=" CLK_PERIOD=$(G125_PERIOD)" \
    LAYER_PAIR_GRADE_INPUTS="$(G125_PART_DEF) $(G125_SCRIPTS)" HITORG_GRADE_INPUTS="$(G125_TOP_DEF) $(G125_SCRIPTS)" \
    HITORG_RTL="$(G125_TOP_RTL)"

G125_SOURCES := eco-src idle-src r14-src $(G125_PART_DEF) $(G125_TOP_DEF)

# make g125-layout STAGES="place-layer_pair timing-layer_pair" runs some stages
G125_STAGES ?= layer_pair hitorg hitorg-views

.PHONY: g125-layout
g125-layout: $(G125_SOURCES)
	$(G125_MAKE) $(G125_STAGES)

.PHONY: hitorg-views
hitorg-views: $(HITORG_VIEWS)

# Spare tables of both routed levels, in release 1.2's columns
$(G125_LP)/spares.txt: $(G125_LP)/layer_pair.def flow/common/spare_list.py
	python3 flow/common/spare_list.py $< layer_pair $@

$(G125_HO)/spares.txt: $(G125_HO)/final.def flow/common/spare_list.py
	python3 flow/common/spare_list.py $< hitorg $@

.PHONY: g125-spares
g125-spares: $(G125_LP)/spares.txt $(G125_HO)/spares.txt

# Pictures of both routed grade levels for the records under runs/
.PHONY: pictures-g125
pictures-g125: $(G125_HO)/final.def $(G125_LP)/layer_pair.def $(G125_LP)/layer_pair.lef
	@HITORG_PARTITION_LEF=$(G125_LP)/layer_pair.lef HITORG_IMAGE_DEF=$(G125_HO)/final.def \
	    HITORG_IMAGE=runs/hitorg_g125 HITORG_IMAGE_WIDTH=900 HITORG_IMAGE_WHOLE=1 \
	    $(VIEWER_RUN) flow/hitorg/image.tcl > $(G125_HO)/logs/routed_image.log 2>&1
	@IMAGE_DEF=$(G125_LP)/layer_pair.def IMAGE_OUT=runs/layer_pair_g125.png IMAGE_WIDTH=900 \
	    $(VIEWER_RUN) flow/common/image.tcl > $(G125_LP)/logs/routed_image.log 2>&1

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------

# With no grade row in tb/pending the release bars apply.
G125_PENDING       := $(shell grep -Ev '^[[:space:]]*(\#|$$)' tb/pending 2>/dev/null)
G125_SIGNOFF_FLAGS ?= $(if $(G125_PENDING),,--release)

.PHONY: signoff-layer_pair_g125 signoff-hitorg_g125
signoff-layer_pair_g125: g125-src
	$(SIGNOFF) run signoff/layer_pair_g125.toml $(G125_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/layer_pair_g125

signoff-hitorg_g125: g125-src
	$(SIGNOFF) run signoff/hitorg_g125.toml $(G125_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hitorg_g125

# ------------------------------------------------------------------------------
# Continuous integration and sign-off steps
# ------------------------------------------------------------------------------

# The lock, design and bench checks of both grade configurations, side by side
.PHONY: ci-g125
ci-g125: g125-src
	@mkdir -p $(CI)
	@$(SIGNOFF) run signoff/hitorg_g125.toml --only lock,design,bench -j 6 --out $(CI)/hitorg_g125_function \
	    > $(CI)/hitorg_g125_function.log 2>&1 & a=$$!; \
	$(SIGNOFF) run signoff/layer_pair_g125.toml --only lock,design,bench -j 6 --out $(CI)/layer_pair_g125_function \
	    > $(CI)/layer_pair_g125_function.log 2>&1 & b=$$!; \
	wait $$a; ra=$$?; wait $$b; rb=$$?; \
	cat $(CI)/hitorg_g125_function.log $(CI)/layer_pair_g125_function.log; \
	[ $$ra = 0 ] && [ $$rb = 0 ]

# The grade's early sign-off of the placed partition and of the stitched top,
# and the period check with its bad inputs, for CI. Release 1.3's die and
# pins, and the grade partition's views for the top, come from reference
# tables, so CI routes no layout.
G125_CI_REFERENCE = G125_PART_DEF=$(CI_REFERENCE)/layer_pair_spares.def \
                    G125_TOP_DEF=$(CI_REFERENCE)/hitorg_idle_status.def $(call reference_top_views,$(REFERENCE_G125_VIEWS))

.PHONY: ci-g125-early
ci-g125-early: eco-src idle-src
	$(MAKE) --no-print-directory $(G125_CI_REFERENCE) $(REFERENCE_G125_VIEWS)/layer_pair.lef g125-layout \
	    G125_STAGES="place-layer_pair stitch-hitorg"
	$(call reference_install,$(REFERENCE_G125_VIEWS),$(G125_LP))
	@mkdir -p $(CI)
	$(SIGNOFF) run signoff/layer_pair_g125.toml --early $(G125_LP)/4_place.def -j $(SIGNOFF_JOBS) \
	    --out $(CI)/layer_pair_g125_early
	$(SIGNOFF) run signoff/hitorg_g125.toml --early $(G125_HO)/5_stitch.def -j $(SIGNOFF_JOBS) \
	    --out $(CI)/hitorg_g125_early
	$(MAKE) --no-print-directory g125-period-check g125-period-check-bad

# The grade's stream in make signoff: the partition's sign-off at once, then,
# once the stream of releases 1.0 and 1.1 has ended, the top's sign-off, the
# own checks of the grade's layouts with their bad inputs, the period and
# outline checks, the wrap run, the phase report and the hand-off. Four
# top-level sign-off runs side by side, with CI running beside them, overran
# the machine's 47 GB, so no more than three run at once. The gate-level runs go in a stream of their
# own. The lists of own checks come from the includes below, so this one is
# expanded late.
SIGNOFF_STEPS_G125_PART := signoff-layer_pair_g125
SIGNOFF_STEPS_G125 = signoff-hitorg_g125 g125-period-check g125-period-check-bad \
                     g125-outline-check g125-outline-check-bad $(OWN_CHECKS_G125) \
                     spill-wrap-g125 spill-wrap-g125-bad g125-phases g125-phases-bad handoff-release-2.1

-include g125/handoff.mk
-include g125/checks.mk
-include g125/own_checks.mk
