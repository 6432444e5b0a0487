# ==============================================================================
# Makefile
# Synthesis and layout stages of each level
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD ?= build

.PHONY: all help FORCE
all: place-layer_pair

FORCE:

# ------------------------------------------------------------------------------
# Stage machinery
# ------------------------------------------------------------------------------

# A speed grade's build adds its variables (STAMP_VARS) to every stamp.
STAMP_VARS ?=

# Each stage writes one checkpoint under $(BUILD)/LEVEL/ and reruns only when
# the contents of its inputs change: its stamp holds a hash of its scripts, the
# tool versions and the previous stage's checkpoint, and is rewritten only when
# that hash differs. File dates do not count, since a fresh checkout has new
# ones while the build folder is kept. Both tools write the same checkpoint
# from the same inputs, so a rerun that changes nothing stops the chain there.

# $(call stamp,STAMP,INPUT FILES)
define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2); echo '$(TOOL_VERSIONS)$(STAMP_VARS)'; } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm -f $$new; else mv -f $$new $(1); echo "$(1): inputs changed"; fi
endef

# $(call run_stage,LEVEL,STAGE,COMMAND): runs the command with FLOW_BUILD set,
# logs it, fails on an unmatched constraint and records the run time.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	log=$(BUILD)/$(1)/logs/$(2).log; \
	if ! FLOW_BUILD=$(BUILD)/$(1) $(3) > $$log 2>&1; then \
	    tail -n 30 $$log; echo "[$(1)] $(2) failed, see $$log"; exit 1; \
	fi; \
	if grep -Eq '$(PNR_LOG_FAIL)' $$log; then \
	    grep -E '$(PNR_LOG_FAIL)' $$log | head -n 10; \
	    echo "[$(1)] $(2): a constraint matches nothing, see $$log"; exit 1; \
	fi; \
	echo "[$(1)] $(2) done in $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.txt
endef

# $(eval $(call synth_stage,LEVEL,TOP,RTL FILES,SDC))
define synth_stage
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD)/$(1)/reports
	$$(call run_stage,$(1),1_synth,FLOW_TOP=$(2) FLOW_RTL="$(3)" FLOW_SDC=$(4) FLOW_NETLIST=$$@ FLOW_REPORTS=$(BUILD)/$(1)/reports $(SYNTH_RUN))

$(BUILD)/$(1)/1_synth.stamp: FORCE
	$$(call stamp,$$@,$(3) $(4) $(SDC_ARRIVAL) $(SYNTH_SCRIPT) flow/common/kit.tcl)
endef

# $(eval $(call layout_stage,LEVEL,STAGE,SCRIPT,PREVIOUS OUTPUT,OTHER INPUTS))
# A stage whose script is not written yet stops with a message.
define layout_stage
ifneq ($(wildcard $(3)),)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call run_stage,$(1),$(2),$(PNR_RUN) $(3))

$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(4) FORCE
	$$(call stamp,$$@,$(3) $(5) $(BUILD)/$(1)/$(4))
else
$(BUILD)/$(1)/$(2).odb: FORCE
	@echo "[$(1)] $(2): $(3) is not written yet"; exit 1
endif
endef

# Clock arrival procedures of sign-off, which the constraints source
SDC_ARRIVAL := /opt/signoff/sdc.tcl

COMMON_LAYOUT := flow/common/kit.tcl flow/common/report.tcl flow/common/pins.tcl

# ------------------------------------------------------------------------------
# layer_pair
# ------------------------------------------------------------------------------

LAYER_PAIR_RTL ?= rtl/hitorg_pkg.sv rtl/clock_gate.sv rtl/sram_2p_512x32.sv \
                  rtl/mbist_collar.sv rtl/superstrip_state.sv rtl/hit_writer.sv \
                  rtl/bucket_reader.sv rtl/spill_queue.sv rtl/layer_pair.sv
LAYER_PAIR_SDC    := constraints/layer_pair.sdc
LAYER_PAIR_CONFIG := flow/layer_pair/config.tcl $(LAYER_PAIR_SETTINGS) $(LAYER_PAIR_GRADE_INPUTS)
LP                := $(BUILD)/layer_pair

$(eval $(call synth_stage,layer_pair,layer_pair,$(LAYER_PAIR_RTL),$(LAYER_PAIR_SDC)))

$(eval $(call layout_stage,layer_pair,2_floorplan,flow/layer_pair/floorplan.tcl,1_synth.v,\
    $(LAYER_PAIR_CONFIG) $(COMMON_LAYOUT) flow/common/scan.tcl flow/common/tracks.tcl))
$(eval $(call layout_stage,layer_pair,3_pdn,flow/layer_pair/pdn.tcl,2_floorplan.odb,\
    $(LAYER_PAIR_CONFIG) $(COMMON_LAYOUT)))
$(eval $(call layout_stage,layer_pair,4_place,flow/layer_pair/place.tcl,3_pdn.odb,\
    $(LAYER_PAIR_CONFIG) $(COMMON_LAYOUT) flow/common/scan.tcl flow/common/layers.tcl \
    $(LAYER_PAIR_SDC) $(SDC_ARRIVAL)))

LAYER_PAIR_TIMED := $(LAYER_PAIR_CONFIG) $(COMMON_LAYOUT) flow/common/layers.tcl \
                    flow/layer_pair/timing.tcl $(LAYER_PAIR_SDC) $(SDC_ARRIVAL)

$(eval $(call layout_stage,layer_pair,5_stitch,flow/layer_pair/stitch.tcl,4_place.odb,\
    $(LAYER_PAIR_CONFIG) $(COMMON_LAYOUT) flow/common/scan.tcl flow/common/layers.tcl \
    $(LAYER_PAIR_SDC) $(SDC_ARRIVAL)))
$(eval $(call layout_stage,layer_pair,6_cts,flow/layer_pair/cts.tcl,5_stitch.odb,\
    $(LAYER_PAIR_TIMED) flow/common/clock_sizing.tcl))
$(eval $(call layout_stage,layer_pair,7_grt,flow/layer_pair/grt.tcl,6_cts.odb,\
    $(LAYER_PAIR_TIMED) flow/common/antenna.tcl))
$(eval $(call layout_stage,layer_pair,8_drt,flow/layer_pair/drt.tcl,7_grt.odb,$(LAYER_PAIR_TIMED) tools/route_hooks.tcl))
$(eval $(call layout_stage,layer_pair,9_fill,flow/layer_pair/fill.tcl,8_drt.odb,\
    $(LAYER_PAIR_TIMED) flow/common/scan.tcl))

# Hand-off files of the routed partition, written by the fill stage
LAYER_PAIR_FINAL := $(LP)/layer_pair.def $(LP)/layer_pair.v $(LP)/layer_pair.spef
$(LAYER_PAIR_FINAL): $(LP)/9_fill.odb ;

# GDS by KLayout from the final DEF, the cells' and the SRAM's layouts
$(LP)/layer_pair.gds: $(LP)/9_fill.odb $(LP)/layer_pair.def flow/common/gds.py flow/common/kit.tcl
	$(call run_stage,layer_pair,10_gds,$(GDS_RUN) -rd def_file=$(LP)/layer_pair.def -rd gds_file=$@ \
	    -rd top_cell=layer_pair -r flow/common/gds.py)

# Abstract for the top: LEF and one timing view a corner, each written in a
# session of its own, from the constraints without port drivers
LAYER_PAIR_VIEWS := $(LP)/layer_pair.lef $(LP)/layer_pair_slow.lib $(LP)/layer_pair_typ.lib \
                    $(LP)/layer_pair_fast.lib
$(LP)/layer_pair.lef: $(LP)/9_fill.odb flow/layer_pair/abstract.tcl $(LAYER_PAIR_TIMED)
	$(call run_stage,layer_pair,11_abstract_lef,FLOW_VIEW=lef $(PNR_RUN) flow/layer_pair/abstract.tcl)
$(LP)/layer_pair_%.lib: $(LP)/9_fill.odb $(LP)/layer_pair.spef flow/layer_pair/abstract.tcl $(LAYER_PAIR_TIMED)
	$(call run_stage,layer_pair,11_abstract_$*,FLOW_VIEW=$* $(PNR_RUN) flow/layer_pair/abstract.tcl)

# Timing of the placed and of the routed partition in each sign-off mode, at
# the slow and fast corners
LAYER_PAIR_MODES := func scan_shift scan_capture mbist
$(LP)/reports/4_place_%.txt: $(LP)/4_place.odb flow/layer_pair/modes.tcl $(LAYER_PAIR_SDC)
	$(call run_stage,layer_pair,4_place_$*,FLOW_STAGE=4_place FLOW_MODE=$* $(PNR_RUN) flow/layer_pair/modes.tcl)
$(LP)/reports/9_fill_%.txt: $(LP)/9_fill.odb $(LP)/layer_pair.spef flow/layer_pair/modes.tcl $(LAYER_PAIR_SDC)
	$(call run_stage,layer_pair,9_fill_$*,FLOW_STAGE=9_fill FLOW_MODE=$* $(PNR_RUN) flow/layer_pair/modes.tcl)

# Clock arrival and slew of the routed partition, one corner a session
LAYER_PAIR_CORNERS := slow typ fast
$(LP)/reports/9_fill_clocks_%.txt: $(LP)/9_fill.odb $(LP)/layer_pair.spef flow/layer_pair/clocks.tcl $(LAYER_PAIR_SDC)
	$(call run_stage,layer_pair,9_fill_clocks_$*,FLOW_CORNER=$* $(PNR_RUN) flow/layer_pair/clocks.tcl)

# Pictures of the placed and of the routed partition
$(LP)/layer_pair.png: $(LP)/4_place.odb flow/common/image.tcl
	@echo "[layer_pair] picture"
	@IMAGE_DEF=$(LP)/4_place.def IMAGE_OUT=$@ $(VIEWER_RUN) flow/common/image.tcl > $(LP)/logs/image.log 2>&1
$(LP)/layer_pair_routed.png: $(LP)/layer_pair.def flow/common/image.tcl
	@echo "[layer_pair] picture of the routed partition"
	@IMAGE_DEF=$(LP)/layer_pair.def IMAGE_OUT=$@ $(VIEWER_RUN) flow/common/image.tcl \
	    > $(LP)/logs/image_routed.log 2>&1

.PHONY: synth-layer_pair floorplan-layer_pair pdn-layer_pair place-layer_pair \
        timing-layer_pair stitch-layer_pair cts-layer_pair grt-layer_pair route-layer_pair \
        fill-layer_pair gds-layer_pair routed-timing-layer_pair abstract-layer_pair \
        layer_pair clean-layer_pair
synth-layer_pair:     $(LP)/1_synth.v
floorplan-layer_pair: $(LP)/2_floorplan.odb
pdn-layer_pair:       $(LP)/3_pdn.odb
place-layer_pair:     $(LP)/4_place.odb $(LP)/layer_pair.png
timing-layer_pair:    $(foreach mode,$(LAYER_PAIR_MODES),$(LP)/reports/4_place_$(mode).txt)
stitch-layer_pair:    $(LP)/5_stitch.odb
cts-layer_pair:       $(LP)/6_cts.odb
grt-layer_pair:       $(LP)/7_grt.odb
route-layer_pair:     $(LP)/8_drt.odb
fill-layer_pair:      $(LP)/9_fill.odb
gds-layer_pair:       $(LP)/layer_pair.gds
abstract-layer_pair:  $(LAYER_PAIR_VIEWS)
routed-timing-layer_pair: $(foreach mode,$(LAYER_PAIR_MODES),$(LP)/reports/9_fill_$(mode).txt) \
                      $(foreach corner,$(LAYER_PAIR_CORNERS),$(LP)/reports/9_fill_clocks_$(corner).txt)
layer_pair:           gds-layer_pair abstract-layer_pair routed-timing-layer_pair \
                      $(LP)/layer_pair_routed.png

clean-layer_pair:
	rm -rf $(LP)

help:
	@echo "make synth-LEVEL | floorplan-LEVEL | pdn-LEVEL | place-LEVEL | timing-LEVEL"
	@echo "later stages: stitch-, cts-, grt-, route-, fill-, gds-, abstract-LEVEL"
	@echo "make layer_pair builds the partition's GDS, abstract and routed timing"
	@echo "BUILD=folder puts every level's stages under folder/LEVEL"

# ------------------------------------------------------------------------------
# Other parts of the project
# ------------------------------------------------------------------------------

-include flow/hitorg/hitorg.mk
-include eco/spill_count/eco.mk
-include eco/spares/spares.mk
-include eco/idle_status/idle.mk
-include r14/r14.mk
-include g125/g125.mk
-include s256/s256.mk
-include r14/layout.mk
-include r14/own_checks.mk
-include eco/idle_status/checks.mk
-include flow/checks/idle_checks.mk
-include eco/spares/checks.mk
-include flow/checks/spares_checks.mk
-include model/model.mk
include tools/equiv.mk
include tools/gates.mk
include tools/spill_wrap.mk
include flow/checks/checks.mk
-include flow/checks/signoff_checks.mk
-include flow/checks/clock_slew.mk
-include flow/handoff/handoff.mk

# ------------------------------------------------------------------------------
# Sign-off and continuous integration
# ------------------------------------------------------------------------------

# The sign-off command judges what the stages built; each run gets a folder
# of its own, since a run empties its folder first.
SIGNOFF      := signoff
SIGNOFF_JOBS ?= 6
CI           := $(BUILD)/ci

.PHONY: ci ci-function ci-flow ci-early early-layer_pair early-hitorg early-hitorg-reference \
        signoff-layer_pair signoff-hitorg

include flow/common/reference.mk

ci: ci-function ci-flow ci-early ci-wrap ci-spares ci-verdict ci-r14 ci-g125 ci-g125-early ci-s256 ci-s256-early

# Testbench, design files and mutants on the RTL, and the testbench of
# release 1.1 on its patched copy. The mutant run keeps few of its jobs busy
# and takes longest, so the released configurations go beside it, the two
# streams sharing the six jobs.
CI_MUTANT_JOBS  ?= 4
CI_RELEASE_JOBS ?= 2

ci-function: eco-src idle-src
	@mkdir -p $(CI)
	@$(SIGNOFF) run signoff/hitorg.toml --only lock,design,bench,coverage,mutants -j $(CI_MUTANT_JOBS) \
	    --out $(CI)/hitorg_function > $(CI)/hitorg_function.log 2>&1 & mutants=$$!; \
	function=0; releases=0; \
	{ $(SIGNOFF) run signoff/layer_pair.toml --only lock,design,bench,coverage -j $(CI_RELEASE_JOBS) \
	      --out $(CI)/layer_pair_function && \
	  $(SIGNOFF) run signoff/hitorg_spill_count.toml --only lock,design,bench -j $(CI_RELEASE_JOBS) \
	      --out $(CI)/hitorg_spill_count_function && \
	  $(SIGNOFF) run signoff/layer_pair_spares.toml --only lock,design -j $(CI_RELEASE_JOBS) \
	      --out $(CI)/layer_pair_spares_function && \
	  $(SIGNOFF) run signoff/hitorg_spares.toml --only lock,design -j $(CI_RELEASE_JOBS) \
	      --out $(CI)/hitorg_spares_function && \
	  $(SIGNOFF) run signoff/hitorg_idle_status.toml --only lock,design,bench -j $(CI_RELEASE_JOBS) \
	      --out $(CI)/hitorg_idle_status_function; } > $(CI)/releases_function.log 2>&1 || releases=1; \
	wait $$mutants || function=1; \
	cat $(CI)/hitorg_function.log $(CI)/releases_function.log; \
	[ $$function = 0 ] && [ $$releases = 0 ]

# Release 1.1's counter across 2^32, which its testbench cannot reach
.PHONY: ci-wrap
ci-wrap: spill-wrap spill-wrap-bad

# The verdict of a whole sign-off run on small runs
.PHONY: ci-verdict
ci-verdict: signoff-verdict-check

# Release 1.2's spare check on a small generated layout and its two bad
# copies, since CI builds no routed layout
.PHONY: ci-spares
ci-spares: spare-check-fixture

# The partition through placement, its proof against the RTL, and its floorplan
ci-flow: place-layer_pair timing-layer_pair equiv-layer_pair check-floorplan-layer_pair

# Constraints of both levels before routing. CI places the top on views of
# release 1.0's partition made from its reference table, so that it routes
# no partition; early-hitorg takes the routed views instead.
ci-early: early-layer_pair early-hitorg-reference

early-layer_pair: $(LP)/4_place.odb
	$(SIGNOFF) run signoff/layer_pair.toml --early $(LP)/4_place.def -j $(SIGNOFF_JOBS) --out $(CI)/layer_pair_early

early-hitorg: $(HO)/5_stitch.odb $(LAYER_PAIR_VIEWS)
	$(SIGNOFF) run signoff/hitorg.toml --early $(HO)/5_stitch.def -j $(SIGNOFF_JOBS) --out $(CI)/hitorg_early

early-hitorg-reference: $(REFERENCE_LP_VIEWS)/layer_pair.lef
	$(MAKE) --no-print-directory $(call reference_top_views,$(REFERENCE_LP_VIEWS)) $(HO)/5_stitch.odb
	$(call reference_install,$(REFERENCE_LP_VIEWS),$(LP))
	$(SIGNOFF) run signoff/hitorg.toml --early $(HO)/5_stitch.def -j $(SIGNOFF_JOBS) --out $(CI)/hitorg_early

# Pictures of the routed levels for the records under runs/; the top's is the
# current release's, the ECO's layout
.PHONY: pictures
pictures: $(EC)/final.def $(LP)/layer_pair.def
	@HITORG_IMAGE_DEF=$(EC)/final.def HITORG_IMAGE=runs/hitorg_routed HITORG_IMAGE_WIDTH=900 HITORG_IMAGE_WHOLE=1 \
	    $(VIEWER_RUN) flow/hitorg/image.tcl > $(EC)/logs/routed_image.log 2>&1
	@IMAGE_DEF=$(LP)/layer_pair.def IMAGE_OUT=runs/layer_pair_routed.png IMAGE_WIDTH=900 \
	    $(VIEWER_RUN) flow/common/image.tcl > $(LP)/logs/routed_image.log 2>&1

# Tables of the routed top for the documents, committed under doc/generated/,
# and named after the run that made the layout (TABLES_RUN). They describe
# the current release's top, the ECO's (TABLES_TOP and TABLES_CHAINS name
# release 1.0's files to make its tables).
TABLES_RUN    ?= the current build
TABLES_TOP    ?= $(EC)
TABLES_CHAINS ?= $(EC)/reports/eco_chains.txt
.PHONY: tables
tables: $(TABLES_TOP)/final.def $(TABLES_TOP)/scan_chains.txt $(LP)/layer_pair.lef
	@mkdir -p doc/generated
	python3 flow/hitorg/floorplan_tables.py $(TABLES_TOP)/final.def $(LP)/layer_pair.lef \
	    doc/generated/floorplan.rst --run "$(TABLES_RUN)"
	python3 flow/hitorg/chain_table.py $(TABLES_TOP)/scan_chains.txt $(TABLES_CHAINS) \
	    $(LP)/reports/9_fill_chains.txt doc/generated/scan_chains.rst --run "$(TABLES_RUN)"

.PHONY: signoff

# Every level from the checkout to GDS, release 1.1's ECO on release 1.0's
# top, the sign-off command on each, and the project's own checks of what the
# command does not measure on both tops, each of them also on its bad input.
# Every step runs even when one before it fails, and the summary names each
# step's outcome. The verdict (build/signoff/verdict.txt) names each failed
# step, and a listed miss (flow/checks/listed_misses.txt) with its figure; the
# target fails unless every step passed, so a listed miss fails it too. The
# gate-level log is build/signoff/gates.log.
OWN_CHECKS := check-floorplan-layer_pair-final check-floorplan-layer_pair-bad \
              flat-timing flat-timing-bad tm2-spacing ir-load ir-load-bad clock-slew clock-slew-bad cell-count

# The same checks on release 1.1's top, the spill counter ECO
OWN_CHECKS_ECO := spill-wrap spill-wrap-bad flat-timing-eco flat-timing-eco-bad tm2-spacing-eco \
                  ir-load-eco ir-load-eco-bad clock-slew-eco cell-count-eco

# The same checks on release 1.2's layouts, the spare groups, and the spare
# check on both levels
SPARE_CHECKS := spare-check-layer_pair spare-check-layer_pair-bad spare-check-hitorg spare-check-hitorg-bad

# The gate-level runs read only the netlists and chain files, so they run
# beside the sign-off runs, on all three tops.
GATE_CHECKS := gates gates-bad gates-eco gates-eco-bad

# $(call signoff_steps,STEPS,SUMMARY): runs each step even when one before it
# fails, and adds its outcome to the summary. Every line that a step prints
# starts with the step's name in brackets. A step whose name ends in -bad runs
# bad inputs: the FAIL and ERROR lines of their runs are the failures that the
# step demands, and the step passes only when each bad input fails as it must.
define signoff_steps
for step in $(1); do \
	    case $$step in *-bad) echo "[$$step] bad inputs, each of which must fail; the step passes when they all do";; esac; \
	    { if $(MAKE) --no-print-directory $$step 2>&1; then result=passed; else result=FAILED; fi; \
	      echo $$result > $(SIGNOFF_RESULTS)/$$step; } | sed -u "s|^|[$$step] |"; \
	    result=$$(cat $(SIGNOFF_RESULTS)/$$step 2>/dev/null || echo FAILED); \
	    echo "$$step $$result" | tee -a $(2); \
	done
endef
SIGNOFF_RESULTS = $(BUILD)/signoff/results

# The run's verdict: every failed step, a listed miss with its figure, and the
# counts; it fails unless every step passed
SIGNOFF_VERDICT = python3 flow/checks/signoff_summary.py --misses flow/checks/listed_misses.txt --build $(BUILD)

# Releases 1.0 and 1.1 in one stream, release 1.2 in a second and releases
# 1.3 and 1.4 in a third, which starts once the 1.2 partition's run has
# ended, since both tops read it. The 125 MHz grade's stream signs off its partition at
# once and its top once the first stream has ended, and then the derivative's
# levels. The gate-level runs go beside them in the background; the summary
# lists every step.
SIGNOFF_STEPS_1_1      := signoff-layer_pair signoff-hitorg signoff-hitorg_spill_count $(OWN_CHECKS) $(OWN_CHECKS_ECO)
SIGNOFF_STEPS_1_2_PART := signoff-layer_pair_spares
SIGNOFF_STEPS_1_2      := signoff-hitorg_spares $(SPARE_CHECKS) $(OWN_CHECKS_SPARES)
SIGNOFF_STEPS_1_3      := signoff-hitorg_idle_status $(OWN_CHECKS_IDLE) $(SPARE_CHECKS_IDLE) \
                          signoff-hitorg_r14 $(OWN_CHECKS_R14) handoff-release-1.4
SIGNOFF_ALL_STEPS      := $(SIGNOFF_STEPS_1_1) $(SIGNOFF_STEPS_1_2_PART) $(SIGNOFF_STEPS_1_2) $(SIGNOFF_STEPS_1_3) \
                          $(GATE_CHECKS) $(GATE_CHECKS_SPARES) $(GATE_CHECKS_IDLE) $(GATE_CHECKS_R14) $(SIGNOFF_STEPS_G125_PART) \
                          $(SIGNOFF_STEPS_G125) $(GATE_CHECKS_G125) $(SIGNOFF_STEPS_S256) $(GATE_CHECKS_S256)

signoff: layer_pair hitorg eco-spill_count $(EC)/hitorg.lef spares idle-status r14-layout g125-src g125-layout g125-spares \
         s256-final
	@start=$$(date +%s); rm -rf $(SIGNOFF_RESULTS); mkdir -p $(BUILD)/signoff $(SIGNOFF_RESULTS); \
	$(SIGNOFF_VERDICT) --clear-reports || exit 1; \
	for part in summary_1_1 summary_1_2 summary_1_3 gates_summary gates_spares_summary summary_g125 \
	    gates_g125_summary summary_s256 gates_s256_summary; do \
	    : > $(BUILD)/signoff/$$part.txt; \
	done; \
	( $(call signoff_steps,$(GATE_CHECKS),$(BUILD)/signoff/gates_summary.txt) ) > $(BUILD)/signoff/gates.log 2>&1 & \
	gates=$$!; \
	( $(call signoff_steps,$(GATE_CHECKS_SPARES) $(GATE_CHECKS_IDLE) $(GATE_CHECKS_R14),$(BUILD)/signoff/gates_spares_summary.txt) ) \
	    > $(BUILD)/signoff/gates_spares.log 2>&1 & \
	gates_spares=$$!; \
	rm -f $(BUILD)/signoff/stream_1_1.done; \
	( $(call signoff_steps,$(SIGNOFF_STEPS_G125_PART),$(BUILD)/signoff/summary_g125.txt); \
	  while [ ! -e $(BUILD)/signoff/stream_1_1.done ]; do sleep 30; done; \
	  $(call signoff_steps,$(SIGNOFF_STEPS_G125),$(BUILD)/signoff/summary_g125.txt); \
	  $(call signoff_steps,$(SIGNOFF_STEPS_S256),$(BUILD)/signoff/summary_s256.txt) ) \
	    > $(BUILD)/signoff/g125.log 2>&1 & \
	grade=$$!; \
	( $(call signoff_steps,$(GATE_CHECKS_G125),$(BUILD)/signoff/gates_g125_summary.txt); \
	  $(call signoff_steps,$(GATE_CHECKS_S256),$(BUILD)/signoff/gates_s256_summary.txt) ) \
	    > $(BUILD)/signoff/gates_g125.log 2>&1 & \
	gates_grade=$$!; \
	( $(call signoff_steps,$(SIGNOFF_STEPS_1_2_PART),$(BUILD)/signoff/summary_1_2.txt); \
	  ( $(call signoff_steps,$(SIGNOFF_STEPS_1_3),$(BUILD)/signoff/summary_1_3.txt) ) \
	      > $(BUILD)/signoff/release_1_3.log 2>&1 & \
	  release_1_3=$$!; \
	  $(call signoff_steps,$(SIGNOFF_STEPS_1_2),$(BUILD)/signoff/summary_1_2.txt); \
	  wait $$release_1_3 ) > $(BUILD)/signoff/release_1_2.log 2>&1 & \
	release_1_2=$$!; \
	$(call signoff_steps,$(SIGNOFF_STEPS_1_1),$(BUILD)/signoff/summary_1_1.txt); \
	touch $(BUILD)/signoff/stream_1_1.done; \
	wait $$release_1_2 $$gates $$gates_spares $$grade $$gates_grade; \
	cat $(BUILD)/signoff/summary_1_1.txt $(BUILD)/signoff/summary_1_2.txt $(BUILD)/signoff/summary_1_3.txt \
	    $(BUILD)/signoff/gates_summary.txt $(BUILD)/signoff/gates_spares_summary.txt \
	    $(BUILD)/signoff/summary_g125.txt $(BUILD)/signoff/gates_g125_summary.txt \
	    $(BUILD)/signoff/summary_s256.txt $(BUILD)/signoff/gates_s256_summary.txt > $(BUILD)/signoff/summary.txt; \
	cat $(BUILD)/signoff/summary_1_2.txt $(BUILD)/signoff/summary_1_3.txt $(BUILD)/signoff/gates_summary.txt \
	    $(BUILD)/signoff/gates_spares_summary.txt $(BUILD)/signoff/summary_g125.txt \
	    $(BUILD)/signoff/gates_g125_summary.txt $(BUILD)/signoff/summary_s256.txt \
	    $(BUILD)/signoff/gates_s256_summary.txt; \
	status=0; $(SIGNOFF_VERDICT) --summary $(BUILD)/signoff/summary.txt --steps "$(SIGNOFF_ALL_STEPS)" \
	    --seconds $$(( $$(date +%s) - start )) > $(BUILD)/signoff/verdict.txt || status=$$?; \
	cat $(BUILD)/signoff/verdict.txt; \
	exit $$status

# Whole sign-off of each level, outside CI. With nothing pending the release
# bars apply. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv.
SIGNOFF_PENDING := $(shell grep -Ev '^[[:space:]]*(\#|$$)' signoff/pending 2>/dev/null)
SIGNOFF_FLAGS   ?= $(if $(SIGNOFF_PENDING),,--release)

signoff-layer_pair: layer_pair
	$(SIGNOFF) run signoff/layer_pair.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/layer_pair

signoff-hitorg:
	$(SIGNOFF) run signoff/hitorg.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hitorg
