# ==============================================================================
# idle.mk
# Release 1.3: STATUS.idle and the new IDs, in metal and via layers alone, on
# release 1.2's routed top
# ==============================================================================

IS         := $(BUILD)/idle_status
IDLE_PATCH := eco/idle_status/idle_status.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The patch changes a copy of release 1.1's patched RTL, testbench and design
# file. Files that neither patch touches are read from the checkout, and files
# that only release 1.1's touches from release 1.1's copy.
IDLE_CHANGED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(IDLE_PATCH) 2>/dev/null)
IDLE_RTL     := $(foreach file,$(HITORG_RTL),$(if $(filter $(file),$(IDLE_CHANGED)),$(IS)/src/$(file),\
                    $(if $(filter $(file),$(ECO_CHANGED)),$(EC)/src/$(file),$(file))))

$(IS)/src.stamp: $(EC)/src/design.json FORCE
	$(call stamp,$@,$(IDLE_PATCH) $(ECO_PATCH) $(ECO_BASE))

$(IS)/src/design.json: $(IS)/src.stamp
	@rm -rf $(IS)/src
	@mkdir -p $(IS)/src
	@cp -r $(EC)/src/rtl $(EC)/src/tb $(EC)/src/design.json $(IS)/src/
	patch -s -p1 -d $(IS)/src < $(IDLE_PATCH)
	@echo "[idle_status] patched: $(IDLE_CHANGED)"

.PHONY: idle-src
idle-src: $(IS)/src/design.json

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

# The release's script with the same partition views as release 1.1's
# synthesis, so that the cone comparison sees only the patch.
$(IS)/1_synth.v: $(IS)/1_synth.stamp
	@mkdir -p $(IS)/reports
	$(call run_stage,idle_status,1_synth,FLOW_TOP=hitorg FLOW_RTL="$(IDLE_RTL)" FLOW_SDC=$(HITORG_SDC) \
	    FLOW_NETLIST=$@ FLOW_REPORTS=$(IS)/reports $(HITORG_SYNTH_RUN))

$(IS)/1_synth.stamp: $(IS)/src/design.json $(HITORG_PARTITION_VIEWS) FORCE
	$(call stamp,$@,$(IDLE_RTL) $(HITORG_SDC) $(HITORG_ARRIVAL) $(SYNTH_SCRIPT) \
	    $(HITORG_SYNTH_SCRIPT) flow/common/kit.tcl $(HITORG_PARTITION_VIEWS))

.PHONY: synth-idle_status
synth-idle_status: $(IS)/1_synth.v

# ------------------------------------------------------------------------------
# Cone comparison
# ------------------------------------------------------------------------------

# Release 1.1's synthesized netlist against the 1.3 synthesis. The list must
# hold exactly the four endpoints of the plan, and no new register or
# endpoint; anything else stops the stage.
IDLE_ENDPOINTS := u_apb_registers.read_data_q[6] u_apb_registers.prdata_q[6] \
                  u_apb_registers.prdata_q[0] u_tap_controller.dr_q[28]

$(IS)/reports/cones.txt: $(IS)/cones.stamp
	$(call run_stage,idle_status,2_cones,python3 flow/eco/cones.py --patterns 16384 --prefix idle_ \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) $(EC)/1_synth.v $(IS)/1_synth.v $(IS)/cones_edits.tcl $@)
	python3 eco/idle_status/endpoints.py $@ $(IDLE_ENDPOINTS) > $(IS)/reports/endpoints.txt || { cat $(IS)/reports/endpoints.txt; exit 1; }
	@cat $(IS)/reports/endpoints.txt

$(IS)/cones.stamp: $(IS)/1_synth.v $(EC)/1_synth.v FORCE
	$(call stamp,$@,flow/eco/cones.py eco/idle_status/endpoints.py $(ECO_LIBS) $(EC)/1_synth.v $(IS)/1_synth.v)

.PHONY: cones-idle_status
cones-idle_status: $(IS)/reports/cones.txt

# ------------------------------------------------------------------------------
# Gate edit on release 1.2's routed top
# ------------------------------------------------------------------------------

# Survey, edit plan, edit, scratch route of the changed nets, splice and
# final views; each step has a stamp of its inputs' contents.
IDLE_SCRIPT := eco/idle_status/idle.tcl
IDLE_TOOLS  := $(IDLE_SCRIPT) flow/common/kit.tcl flow/common/report.tcl flow/common/layers.tcl \
               flow/hitorg/config.tcl tools/route_hooks.tcl
IDLE_START  := $(SPT)/final.odb
IDLE_ENV    := $(SPARES_TOP_ENV) IDLE_START=$(IDLE_START)

$(IS)/survey.txt: $(IS)/survey.stamp
	$(call run_stage,idle_status,3_survey,$(IDLE_ENV) IDLE_STEP=survey $(PNR_RUN) $(IDLE_SCRIPT))

$(IS)/survey.stamp: $(IDLE_START) $(SPARES_PARTITION_VIEWS) FORCE
	$(call stamp,$@,$(IDLE_TOOLS) $(IDLE_START) $(SPARES_PARTITION_VIEWS))

IDLE_CELL_LEF := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
IDLE_LIBS     := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(SPL)/layer_pair_slow.lib

$(IS)/edits.txt: $(IS)/plan.stamp
	$(call run_stage,idle_status,4_plan,python3 eco/idle_status/plan.py $(foreach lib,$(IDLE_LIBS),--lib $(lib)) \
	    --lef $(IDLE_CELL_LEF) --def $(SPT)/final.def $(SPT)/final.v $(IS)/1_synth.v $(IS)/survey.txt \
	    $@ $(IS)/in_service.txt $(IS)/reports/plan.txt)

$(IS)/plan.stamp: $(IS)/survey.txt $(IS)/reports/cones.txt FORCE
	$(call stamp,$@,eco/idle_status/plan.py eco/spares/plan.py flow/eco/cones.py $(IDLE_LIBS) $(IDLE_CELL_LEF) \
	    $(SPT)/final.def $(SPT)/final.v $(IS)/1_synth.v $(IS)/survey.txt)

$(IS)/idle_1_edit.def: $(IS)/edit.stamp
	$(call run_stage,idle_status,5_edit,$(IDLE_ENV) IDLE_STEP=edit $(PNR_RUN) $(IDLE_SCRIPT))

$(IS)/edit.stamp: $(IS)/edits.txt FORCE
	$(call stamp,$@,$(IDLE_TOOLS) $(IDLE_START) $(SPARES_PARTITION_VIEWS) $(IS)/edits.txt)

$(IS)/idle_2_ties.def: $(IS)/route_ties.stamp
	$(call run_stage,idle_status,6_route_ties,$(IDLE_ENV) IDLE_STEP=route IDLE_ROUTE=ties $(PNR_RUN) $(IDLE_SCRIPT))

$(IS)/route_ties.stamp: $(IS)/idle_1_edit.def FORCE
	$(call stamp,$@,$(IDLE_TOOLS) $(SPARES_PARTITION_VIEWS) $(IS)/idle_1_edit.def $(IS)/changed_ties.txt)

$(IS)/idle_3_ties.def: $(IS)/idle_2_ties.def eco/idle_status/splice.py eco/spares/splice.py
	$(call run_stage,idle_status,7_splice_ties,python3 eco/idle_status/splice.py --start $(SPT)/final.def \
	    --nets $(IS)/changed_nets.txt --take $(IS)/changed_ties.txt $(IS)/idle_1_edit.def $(IS)/idle_2_ties.def $@)

$(IS)/idle_2_logic.def: $(IS)/route_logic.stamp
	$(call run_stage,idle_status,8_route_logic,$(IDLE_ENV) IDLE_STEP=route IDLE_ROUTE=logic $(PNR_RUN) $(IDLE_SCRIPT))

$(IS)/route_logic.stamp: $(IS)/idle_3_ties.def FORCE
	$(call stamp,$@,$(IDLE_TOOLS) $(SPARES_PARTITION_VIEWS) $(IS)/idle_3_ties.def $(IS)/changed_logic.txt)

$(IS)/idle_4_splice.def: $(IS)/idle_2_logic.def eco/idle_status/splice.py eco/spares/splice.py
	$(call run_stage,idle_status,9_splice_logic,python3 eco/idle_status/splice.py --start $(SPT)/final.def \
	    --nets $(IS)/changed_nets.txt --take $(IS)/changed_logic.txt $(IS)/idle_3_ties.def $(IS)/idle_2_logic.def $@)

$(IS)/final.odb: $(IS)/final.stamp
	$(call run_stage,idle_status,10_final,$(IDLE_ENV) IDLE_STEP=final $(PNR_RUN) $(IDLE_SCRIPT))

$(IS)/final.stamp: $(IS)/idle_4_splice.def FORCE
	$(call stamp,$@,$(IDLE_TOOLS) $(SPARES_PARTITION_VIEWS) $(IS)/idle_4_splice.def)

IDLE_FINAL := $(IS)/final.def $(IS)/final.v $(IS)/final.spef $(IS)/hitorg_abstract.lef
$(IDLE_FINAL): $(IS)/final.odb ;

$(IS)/final.gds: $(IS)/final.odb $(SPL)/layer_pair.gds $(SPL)/layer_pair.lef flow/hitorg/gds.py flow/common/kit.tcl
	$(call run_stage,idle_status,11_gds,$(GDS_RUN) -rd def_file=$(IS)/final.def -rd gds_file=$@ -rd top_cell=hitorg \
	    -rd block_lef=$(SPL)/layer_pair.lef -rd block_gds=$(SPL)/layer_pair.gds -r flow/hitorg/gds.py)

$(IS)/hitorg.lef: $(IS)/final.odb flow/hitorg/lef_outline.py
	cp $(IS)/hitorg_abstract.lef $@
	python3 flow/hitorg/lef_outline.py $(IS)/final.def $@

# The chains are release 1.2's: the edit touches no scan pin.
$(IS)/scan_chains.txt: $(SPT)/scan_chains.txt
	cp $< $@
$(IS)/reports/eco_chains.txt: $(SPT)/reports/eco_chains.txt
	@mkdir -p $(dir $@)
	cp $< $@

# Spare table of both levels, the cells in service marked
IDLE_RUN ?= the current build
$(IS)/spares.txt: $(IS)/final.odb $(SPL)/spares.txt $(SPT)/spares.txt eco/idle_status/service.py
	python3 eco/idle_status/service.py --run "$(IDLE_RUN)" --in-service $(IS)/in_service.txt --text $@ \
	    $(SPL)/spares.txt $(SPT)/spares.txt

.PHONY: idle-status
idle-status: $(IS)/final.gds $(IS)/hitorg.lef $(IS)/scan_chains.txt $(IS)/reports/eco_chains.txt $(IS)/spares.txt

# ------------------------------------------------------------------------------
# Checks of the edit
# ------------------------------------------------------------------------------

# The 1.2 and 1.3 layout netlists, compared as the synthesized ones were:
# the same four endpoints, and every other endpoint proved unchanged.
IDLE_LAYOUT_LIBS := $(firstword $(ECO_LIBS)) $(word 2,$(ECO_LIBS)) $(SPL)/layer_pair_slow.lib

.PHONY: idle-layout-cones idle-layout-cones-bad
idle-layout-cones:
	@mkdir -p $(IS)/reports/layout_cones
	python3 flow/eco/cones.py --patterns 16384 --prefix idle_ $(foreach lib,$(IDLE_LAYOUT_LIBS),--lib $(lib)) \
	    $(SPT)/final.v $(IS)/final.v $(IS)/reports/layout_cones/edits.tcl $(IS)/reports/layout_cones.txt
	python3 eco/idle_status/endpoints.py $(IS)/reports/layout_cones.txt $(IDLE_ENDPOINTS)

# Release 1.1's cone list against the 1.3 plan must fail on its endpoints.
idle-layout-cones-bad:
	@test -f $(EC)/reports/cones.txt || { echo "[idle_status] $(EC)/reports/cones.txt is missing"; exit 1; }
	@if python3 eco/idle_status/endpoints.py $(EC)/reports/cones.txt $(IDLE_ENDPOINTS) \
	        > $(IS)/reports/endpoints_bad.txt; then \
	    cat $(IS)/reports/endpoints_bad.txt; echo "[idle_status] the bad cone list was not caught"; exit 1; \
	fi
	@grep -q '^ENDPOINTS FAIL: changed endpoint .* is not in the plan' $(IS)/reports/endpoints_bad.txt \
	    || { cat $(IS)/reports/endpoints_bad.txt; echo "[idle_status] the bad cone list failed for another reason"; exit 1; }
	@grep '^ENDPOINTS FAIL' $(IS)/reports/endpoints_bad.txt | head -n 3
	@echo "[idle_status] the bad cone list fails as expected"

# Worst paths into the four endpoints before and after the edit, with each
# release's sign-off extraction: setup at the slow corner, hold at the fast
# one. The 1.3 extraction comes from a timing run of its own, made before
# the sign-off run.
IDLE_TIMING_OUT := $(BUILD)/signoff_try/idle_timing

.PHONY: idle-timing-extract idle-timing signoff-hitorg_idle_status
idle-timing-extract: $(IS)/final.odb
	$(SIGNOFF) run signoff/hitorg_idle_status.toml --only timing -j $(SIGNOFF_JOBS) --out $(IDLE_TIMING_OUT)

# Reads what make idle-status built and rebuilds nothing, as release 1.2's
# runs do.
signoff-hitorg_idle_status:
	$(SIGNOFF) run signoff/hitorg_idle_status.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hitorg_idle_status

# $(call idle_endpoints,NAME,NETLIST,SIGNOFF FOLDER,CORNER)
define idle_endpoints
	ENDPOINT_CORNER=$(4) ENDPOINT_MODE=func ENDPOINT_NETLIST=$(2) \
	ENDPOINT_SPEF=$$(ls $(3)/parasitics/$(4)_*.spef) ENDPOINT_PARTITION_LIB=$(SPL)/layer_pair_$(4).lib \
	ENDPOINT_REPORT=$(IS)/reports/endpoints_$(1)_$(4).txt $(STA_RUN) eco/idle_status/timing.tcl
endef

idle-timing:
	@mkdir -p $(IS)/reports
	$(call idle_endpoints,before,$(SPT)/final.v,$(BUILD)/signoff/hitorg_spares,slow)
	$(call idle_endpoints,before,$(SPT)/final.v,$(BUILD)/signoff/hitorg_spares,fast)
	$(call idle_endpoints,after,$(IS)/final.v,$(IDLE_TIMING_OUT),slow)
	$(call idle_endpoints,after,$(IS)/final.v,$(IDLE_TIMING_OUT),fast)
	@for corner in slow fast; do \
	    echo "== $$corner: before"; sed -n '/^endpoint/,/^$$/p' $(IS)/reports/endpoints_before_$$corner.txt; \
	    echo "== $$corner: after"; sed -n '/^endpoint/,/^$$/p' $(IS)/reports/endpoints_after_$$corner.txt; \
	done | tee $(IS)/reports/endpoint_timing.txt

# ------------------------------------------------------------------------------
# Hand-off of release 1.3
# ------------------------------------------------------------------------------

# The top's views come from the edit and its sign-off run, with the spare
# table and the mask list; the partition's are release 1.2's.
IDLE_HANDOFF := HANDOFF_TOP=$(IS) HANDOFF_TOP_DB=final.odb HANDOFF_TOP_RUN=hitorg_idle_status \
                HANDOFF_PARTITION=$(SPL) HANDOFF_PARTITION_RUN=layer_pair_spares \
                HANDOFF_EXTRA="$(IS)/spares.txt $(BUILD)/checks_idle/mask_list.txt"

.PHONY: handoff
handoff: idle-status mask-list
	$(MAKE) --no-print-directory handoff-views $(IDLE_HANDOFF)
	$(MAKE) --no-print-directory handoff-check $(IDLE_HANDOFF)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The top with its spare groups, those in service marked with lines to the
# flops that they feed, for the run record
.PHONY: pictures-idle
pictures-idle: $(IS)/final.odb $(SPL)/layer_pair.lef
	python3 eco/idle_status/picture.py $(SPARES_PICTURE_LEFS) --lef $(SPL)/layer_pair.lef \
	    --in-service $(IS)/in_service.txt --width 1200 $(IS)/final.def runs/hitorg_idle_status.png
