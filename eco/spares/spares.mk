# ==============================================================================
# spares.mk
# Release 1.2: spare cell groups on both routed levels
# ==============================================================================

SP   := $(BUILD)/spares
SPL  := $(SP)/layer_pair
SPT  := $(SP)/hitorg

SPARES_SCRIPT   := eco/spares/spares.tcl
SPARES_SETTINGS := eco/spares/spares.json
SPARES_CELL_LEF := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARES_TOOLS    := $(SPARES_SCRIPT) flow/common/kit.tcl flow/common/report.tcl flow/common/layers.tcl \
                   tools/route_hooks.tcl

# The top's stage reads the 1.2 partition's views.
SPARES_PARTITION_VIEWS := $(SPL)/layer_pair.lef $(SPL)/layer_pair_slow.lib $(SPL)/layer_pair_fast.lib
SPARES_TOP_ENV := HITORG_PARTITION_LEF=$(SPL)/layer_pair.lef \
                  HITORG_PARTITION_LIB_SLOW=$(SPL)/layer_pair_slow.lib \
                  HITORG_PARTITION_LIB_FAST=$(SPL)/layer_pair_fast.lib

# ------------------------------------------------------------------------------
# Stage of one level
# ------------------------------------------------------------------------------

# $(eval $(call spares_stage,LEVEL,FOLDER,START DATABASE,ENVIRONMENT,OTHER INPUTS))
# Survey of the start, group plan, placement, scratch route of the tie nets,
# splice and final views. Each step has a stamp of its inputs' contents.
define spares_stage
$(2)/survey.txt: $(2)/survey.stamp
	$$(call run_stage,spares/$(1),1_survey,$(4) SPARES_LEVEL=$(1) SPARES_STEP=survey SPARES_START=$(3) \
	    $(PNR_RUN) $(SPARES_SCRIPT))

$(2)/survey.stamp: $(3) $(5) FORCE
	$$(call stamp,$$@,$(SPARES_TOOLS) flow/$(1)/config.tcl $(3) $(5))

$(2)/plan.txt: $(2)/plan.stamp
	$$(call run_stage,spares/$(1),2_plan,python3 eco/spares/plan.py --level $(1) --settings $(SPARES_SETTINGS) \
	    --lef $(SPARES_CELL_LEF) $(2)/survey.txt $(2)/plan.txt $(2)/reports/spares_plan.txt)

$(2)/plan.stamp: $(2)/survey.txt FORCE
	@mkdir -p $(2)/reports
	$$(call stamp,$$@,eco/spares/plan.py $(SPARES_SETTINGS) $(SPARES_CELL_LEF) $(2)/survey.txt)

$(2)/spares_1_place.def: $(2)/place.stamp
	$$(call run_stage,spares/$(1),3_place,$(4) SPARES_LEVEL=$(1) SPARES_STEP=place SPARES_START=$(3) \
	    $(PNR_RUN) $(SPARES_SCRIPT))

$(2)/place.stamp: $(2)/plan.txt FORCE
	$$(call stamp,$$@,$(SPARES_TOOLS) flow/$(1)/config.tcl $(3) $(5) $(2)/plan.txt)

$(2)/spares_2_scratch.def: $(2)/route.stamp
	$$(call run_stage,spares/$(1),4_route,$(4) SPARES_LEVEL=$(1) SPARES_STEP=route $(PNR_RUN) $(SPARES_SCRIPT))

$(2)/route.stamp: $(2)/spares_1_place.def FORCE
	$$(call stamp,$$@,$(SPARES_TOOLS) flow/$(1)/config.tcl $(5) $(2)/spares_1_place.def)

$(2)/spares_3_splice.def: $(2)/spares_2_scratch.def eco/spares/splice.py
	$$(call run_stage,spares/$(1),5_splice,python3 eco/spares/splice.py $(2)/spares_1_place.def \
	    $(2)/spares_2_scratch.def $$@)

$(2)/final.stamp: $(2)/spares_3_splice.def FORCE
	$$(call stamp,$$@,$(SPARES_TOOLS) flow/$(1)/config.tcl $(5) $(2)/spares_3_splice.def)
endef

# ------------------------------------------------------------------------------
# Partition: release 1.0's routed layer_pair
# ------------------------------------------------------------------------------

$(eval $(call spares_stage,layer_pair,$(SPL),$(LP)/9_fill.odb,,))

$(SPL)/9_fill.odb: $(SPL)/final.stamp
	$(call run_stage,spares/layer_pair,6_final,SPARES_LEVEL=layer_pair SPARES_STEP=final $(PNR_RUN) $(SPARES_SCRIPT))

SPARES_LP_FINAL := $(SPL)/layer_pair.def $(SPL)/layer_pair.v $(SPL)/layer_pair.spef $(SPL)/spares.txt
$(SPARES_LP_FINAL): $(SPL)/9_fill.odb ;

$(SPL)/layer_pair.gds: $(SPL)/9_fill.odb flow/common/gds.py flow/common/kit.tcl
	$(call run_stage,spares/layer_pair,7_gds,$(GDS_RUN) -rd def_file=$(SPL)/layer_pair.def -rd gds_file=$@ \
	    -rd top_cell=layer_pair -r flow/common/gds.py)

# Abstract for the top, one view a session as for release 1.0
$(SPL)/layer_pair.lef: $(SPL)/9_fill.odb flow/layer_pair/abstract.tcl $(LAYER_PAIR_TIMED)
	$(call run_stage,spares/layer_pair,8_abstract_lef,FLOW_VIEW=lef $(PNR_RUN) flow/layer_pair/abstract.tcl)
$(SPL)/layer_pair_%.lib: $(SPL)/9_fill.odb $(SPL)/layer_pair.spef flow/layer_pair/abstract.tcl $(LAYER_PAIR_TIMED)
	$(call run_stage,spares/layer_pair,8_abstract_$*,FLOW_VIEW=$* $(PNR_RUN) flow/layer_pair/abstract.tcl)

# Chain report of the partition, the same chains as release 1.0's
$(SPL)/reports/9_fill_chains.txt: $(LP)/9_fill.odb
	@mkdir -p $(dir $@)
	cp $(LP)/reports/9_fill_chains.txt $@

SPARES_LP_VIEWS := $(SPL)/layer_pair.lef $(SPL)/layer_pair_slow.lib $(SPL)/layer_pair_typ.lib \
                   $(SPL)/layer_pair_fast.lib

# ------------------------------------------------------------------------------
# Top: release 1.1's routed hitorg, the spill counter ECO
# ------------------------------------------------------------------------------

$(eval $(call spares_stage,hitorg,$(SPT),$(EC)/final.odb,$(SPARES_TOP_ENV),$(SPARES_PARTITION_VIEWS) $(HITORG_CONFIG)))

$(SPT)/final.odb: $(SPT)/final.stamp
	$(call run_stage,spares/hitorg,6_final,$(SPARES_TOP_ENV) SPARES_LEVEL=hitorg SPARES_STEP=final \
	    $(PNR_RUN) $(SPARES_SCRIPT))

SPARES_TOP_FINAL := $(SPT)/final.def $(SPT)/final.v $(SPT)/final.spef $(SPT)/spares.txt $(SPT)/hitorg_abstract.lef
$(SPARES_TOP_FINAL): $(SPT)/final.odb ;

$(SPT)/final.gds: $(SPT)/final.odb $(SPL)/layer_pair.gds $(SPL)/layer_pair.lef flow/hitorg/gds.py flow/common/kit.tcl
	$(call run_stage,spares/hitorg,7_gds,$(GDS_RUN) -rd def_file=$(SPT)/final.def -rd gds_file=$@ -rd top_cell=hitorg \
	    -rd block_lef=$(SPL)/layer_pair.lef -rd block_gds=$(SPL)/layer_pair.gds -r flow/hitorg/gds.py)

$(SPT)/hitorg.lef: $(SPT)/final.odb flow/hitorg/lef_outline.py
	cp $(SPT)/hitorg_abstract.lef $@
	python3 flow/hitorg/lef_outline.py $(SPT)/final.def $@

# The chains are release 1.1's: no spare flop is on a chain.
$(SPT)/scan_chains.txt: $(EC)/final.odb
	cp $(EC)/scan_chains.txt $@
$(SPT)/reports/eco_chains.txt: $(EC)/final.odb
	@mkdir -p $(dir $@)
	cp $(EC)/reports/eco_chains.txt $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: spares spares-layer_pair spares-hitorg
spares-layer_pair: $(SPL)/layer_pair.gds $(SPARES_LP_VIEWS) $(SPL)/reports/9_fill_chains.txt
spares-hitorg: $(SPT)/final.gds $(SPT)/hitorg.lef $(SPT)/scan_chains.txt $(SPT)/reports/eco_chains.txt
spares: spares-layer_pair spares-hitorg

# ------------------------------------------------------------------------------
# Spare table
# ------------------------------------------------------------------------------

# Every spare cell of both levels; the documents' table lists the groups.
SPARES_RUN ?= the current build
$(SP)/spares.txt: $(SPL)/9_fill.odb $(SPT)/final.odb eco/spares/table.py
	python3 eco/spares/table.py --run "$(SPARES_RUN)" --text $@ $(SPL)/spares.txt $(SPT)/spares.txt

.PHONY: spare-tables
spare-tables: $(SPL)/9_fill.odb $(SPT)/final.odb
	@mkdir -p doc/generated
	python3 eco/spares/table.py --run "$(SPARES_RUN)" --text $(SP)/spares.txt --rst doc/generated/spares.rst \
	    $(SPL)/spares.txt $(SPT)/spares.txt

# ------------------------------------------------------------------------------
# Hand-off of release 1.2
# ------------------------------------------------------------------------------

# Both levels' views come from the spare stage and its sign-off runs. make
# handoff gives the current release's.
SPARES_HANDOFF := HANDOFF_TOP=$(SPT) HANDOFF_TOP_DB=final.odb HANDOFF_TOP_RUN=hitorg_spares \
                  HANDOFF_PARTITION=$(SPL) HANDOFF_PARTITION_RUN=layer_pair_spares \
                  HANDOFF_EXTRA=$(SP)/spares.txt HANDOFF_OUT=$(BUILD)/handoff_1.2 \
                  HANDOFF_CHECKS=$(BUILD)/checks/handoff_1.2

.PHONY: handoff-release-1.2
handoff-release-1.2: spares $(SP)/spares.txt
	$(MAKE) --no-print-directory handoff-views $(SPARES_HANDOFF)
	$(MAKE) --no-print-directory handoff-check $(SPARES_HANDOFF)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# These read what make spares built and rebuild nothing, so that a layout
# never changes under a run; the top's run needs the partition's.
.PHONY: signoff-layer_pair_spares signoff-hitorg_spares
signoff-layer_pair_spares:
	$(SIGNOFF) run signoff/layer_pair_spares.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/layer_pair_spares
signoff-hitorg_spares:
	$(SIGNOFF) run signoff/hitorg_spares.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hitorg_spares

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Both levels with their groups and each group's reach, for the run records
SPARES_PICTURE_LEFS := --lef $(SPARES_CELL_LEF) --lef $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
.PHONY: pictures-spares
pictures-spares: $(SPL)/9_fill.odb $(SPT)/final.odb $(SPL)/layer_pair.lef
	python3 eco/spares/picture.py $(SPARES_PICTURE_LEFS) --bound 200 --width 900 $(SPL)/layer_pair.def \
	    runs/layer_pair_spares.png
	python3 eco/spares/picture.py $(SPARES_PICTURE_LEFS) --lef $(SPL)/layer_pair.lef --bound 300 --width 1200 \
	    $(SPT)/final.def runs/hitorg_spares.png
