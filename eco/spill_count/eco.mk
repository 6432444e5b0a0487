# ==============================================================================
# eco.mk
# Release 1.1: spill counter as an ECO on release 1.0's routed top
# ==============================================================================

EC        := $(BUILD)/eco_spill_count
ECO_PATCH := eco/spill_count/spill_count.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The patch changes a copy of the release's RTL, testbench and design file.
# Files that it leaves alone are read from the checkout, so the partition's
# RTL is the very file that its sign-off read.
ECO_BASE    := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json
ECO_CHANGED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCH) 2>/dev/null)
ECO_RTL     := $(foreach file,$(HITORG_RTL),$(if $(filter $(file),$(ECO_CHANGED)),$(EC)/src/$(file),$(file)))

$(EC)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(ECO_BASE))

$(EC)/src/design.json: $(EC)/src.stamp
	@rm -rf $(EC)/src
	@mkdir -p $(EC)/src
	@cp -r rtl tb design.json $(EC)/src/
	patch -s -p1 -d $(EC)/src < $(ECO_PATCH)
	@echo "[eco_spill_count] patched: $(ECO_CHANGED)"

.PHONY: eco-src
eco-src: $(EC)/src/design.json

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

# The release's script, with the same partition views; only the top's
# netlist is made again.
$(EC)/1_synth.v: $(EC)/1_synth.stamp
	@mkdir -p $(EC)/reports
	$(call run_stage,eco_spill_count,1_synth,FLOW_TOP=hitorg FLOW_RTL="$(ECO_RTL)" FLOW_SDC=$(HITORG_SDC) \
	    FLOW_NETLIST=$@ FLOW_REPORTS=$(EC)/reports $(HITORG_SYNTH_RUN))

$(EC)/1_synth.stamp: $(EC)/src/design.json $(HITORG_PARTITION_VIEWS) FORCE
	$(call stamp,$@,$(ECO_RTL) $(HITORG_SDC) $(HITORG_ARRIVAL) $(SYNTH_SCRIPT) \
	    $(HITORG_SYNTH_SCRIPT) flow/common/kit.tcl $(HITORG_PARTITION_VIEWS))

.PHONY: synth-eco_spill_count
synth-eco_spill_count: $(EC)/1_synth.v

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

# Endpoints whose logic changed between the release's netlist and the
# patched one, with the cones to copy and the old nets that they read
ECO_KIT  := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
ECO_LIBS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(HITORG_PARTITION_LIB_SLOW)

$(EC)/edits.tcl: $(EC)/edits.stamp
	$(call run_stage,eco_spill_count,edits,python3 flow/eco/cones.py --patterns 16384 \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) $(HO)/1_synth.v $(EC)/1_synth.v $@ $(EC)/reports/cones.txt)

$(EC)/edits.stamp: $(EC)/1_synth.v $(HO)/1_synth.v FORCE
	$(call stamp,$@,flow/eco/cones.py $(ECO_LIBS) $(HO)/1_synth.v $(EC)/1_synth.v)

# ------------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------------

# One script from release 1.0's routed database to the final views; it
# writes a database after each of its steps.
ECO_LAYOUT := eco/spill_count/eco.tcl $(HITORG_LAYOUT) flow/common/layers.tcl flow/hitorg/checks.tcl \
              tools/route_hooks.tcl $(HITORG_SDC) $(HITORG_ARRIVAL)

$(EC)/final.odb: $(EC)/final.stamp
	$(call run_stage,eco_spill_count,2_eco,ECO_START=$(HO) $(PNR_RUN) eco/spill_count/eco.tcl)

$(EC)/final.stamp: $(EC)/edits.tcl $(HO)/9_finish.odb $(HO)/scan_chains.txt FORCE
	$(call stamp,$@,$(ECO_LAYOUT) $(EC)/edits.tcl $(HO)/9_finish.odb $(HO)/scan_chains.txt)

ECO_FINAL := $(EC)/final.def $(EC)/final.v $(EC)/final.spef $(EC)/scan_chains.txt
$(ECO_FINAL): $(EC)/final.odb ;

$(EC)/final.gds: $(EC)/final.odb $(EC)/final.def $(HITORG_PARTITION_GDS) $(HITORG_PARTITION_LEF) flow/hitorg/gds.py flow/common/kit.tcl
	$(call run_stage,eco_spill_count,3_gds,$(GDS_RUN) -rd def_file=$(EC)/final.def -rd gds_file=$@ -rd top_cell=hitorg \
	    -rd block_lef=$(HITORG_PARTITION_LEF) -rd block_gds=$(HITORG_PARTITION_GDS) -r flow/hitorg/gds.py)

.PHONY: eco-spill_count
eco-spill_count: $(EC)/final.gds

$(EC)/hitorg.lef: $(EC)/final.odb flow/hitorg/lef_outline.py
	cp $(EC)/hitorg_abstract.lef $@
	python3 flow/hitorg/lef_outline.py $(EC)/final.def $@

# ------------------------------------------------------------------------------
# Hand-off of release 1.1
# ------------------------------------------------------------------------------

# The views come from the ECO's database and its sign-off's extraction; the
# partition's are release 1.0's. make handoff gives the current release's.
ECO_HANDOFF := HANDOFF_TOP=$(EC) HANDOFF_TOP_DB=final.odb HANDOFF_TOP_RUN=hitorg_spill_count \
               HANDOFF_OUT=$(BUILD)/handoff_1.1 HANDOFF_CHECKS=$(BUILD)/checks/handoff_1.1

.PHONY: handoff-release-1.1
handoff-release-1.1: $(EC)/hitorg.lef $(EC)/final.gds $(EC)/final.v $(EC)/final.spef $(LAYER_PAIR_VIEWS) $(LP)/layer_pair.gds
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF)
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)

# ------------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# ------------------------------------------------------------------------------

.PHONY: signoff-hitorg_spill_count flat-timing-eco flat-timing-eco-bad clock-slew-eco tm2-spacing-eco \
        ir-load-eco ir-load-eco-bad cell-count-eco

signoff-hitorg_spill_count:
	$(SIGNOFF) run signoff/hitorg_spill_count.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hitorg_spill_count

# The release's checks, on the ECO's layout and sign-off run, each in a
# folder of its own
ECO_CHECKS := CHECKS_TOP=$(EC) CHECKS_TOP_RUN=hitorg_spill_count CHECKS_OUT=$(BUILD)/checks_eco

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing $(ECO_CHECKS)
flat-timing-eco-bad:
	$(MAKE) --no-print-directory flat-timing-bad $(ECO_CHECKS)
tm2-spacing-eco:
	$(MAKE) --no-print-directory tm2-spacing $(ECO_CHECKS)
ir-load-eco:
	$(MAKE) --no-print-directory ir-load $(ECO_CHECKS)
ir-load-eco-bad:
	$(MAKE) --no-print-directory ir-load-bad $(ECO_CHECKS)
clock-slew-eco:
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_TOP=$(EC) CLOCK_SLEW_TOP_RUN=hitorg_spill_count \
	    CLOCK_SLEW_OUT=$(BUILD)/checks_eco/clock_slew
cell-count-eco:
	$(MAKE) --no-print-directory cell-count CELL_COUNT_TOP=$(EC) CELL_COUNT_OUT=$(BUILD)/checks_eco/cell_count.txt
