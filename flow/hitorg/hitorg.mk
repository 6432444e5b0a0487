# ==============================================================================
# hitorg.mk
# Stages of the top level from synthesis to GDS
# ==============================================================================

include tools/hitorg_tools.mk

HO := $(BUILD)/hitorg

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------

# The top places layer_pair from the abstract that the partition flow writes.
# Other views can be named on the command line (HITORG_PARTITION_LEF, the two
# Liberty files, HITORG_PARTITION_GDS and HITORG_PARTITION_CHAINS), such as a
# copy of one consistent set while the partition flow runs again.
HITORG_PARTITION_LEF      ?= $(LP)/layer_pair.lef
HITORG_PARTITION_LIB_SLOW ?= $(LP)/layer_pair_slow.lib
HITORG_PARTITION_LIB_FAST ?= $(LP)/layer_pair_fast.lib
HITORG_PARTITION_GDS      ?= $(LP)/layer_pair.gds
HITORG_PARTITION_VIEWS    := $(HITORG_PARTITION_LEF) $(HITORG_PARTITION_LIB_SLOW) \
                             $(HITORG_PARTITION_LIB_FAST)
export HITORG_PARTITION_LEF HITORG_PARTITION_LIB_SLOW HITORG_PARTITION_LIB_FAST

# The partition's chain lengths: its chain report once it is stitched, its
# placed netlist until then.
HITORG_PARTITION_CHAINS  ?= $(LP)/reports/5_stitch_chains.txt
HITORG_PARTITION_NETLIST ?= $(LP)/4_place.v
HITORG_CHAIN_SOURCE      := $(firstword $(wildcard $(HITORG_PARTITION_CHAINS) $(HITORG_PARTITION_NETLIST)))
export HITORG_PARTITION_CHAINS HITORG_PARTITION_NETLIST

ifeq ($(wildcard flow/layer_pair/abstract.tcl),)
$(filter-out $(wildcard $(HITORG_PARTITION_VIEWS)),$(HITORG_PARTITION_VIEWS)):
	@echo "[hitorg] $@ is missing: the partition flow has no abstract yet"; exit 1
endif

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# layer_pair's own sources declare the black box; the rest is the top's logic.
HITORG_RTL ?= $(LAYER_PAIR_RTL) rtl/sync_2ff.sv rtl/reset_sync.sv \
              rtl/road_intake.sv rtl/packet_assembly.sv rtl/event_sequencer.sv \
              rtl/spill_arbiter.sv rtl/apb_registers.sv rtl/mbist_controller.sv \
              rtl/tap_controller.sv rtl/hitorg.sv
HITORG_SDC     := constraints/hitorg.sdc
HITORG_ARRIVAL := /opt/signoff/sdc.tcl
HITORG_CONFIG  := flow/hitorg/config.tcl $(HITORG_SETTINGS) $(HITORG_GRADE_INPUTS)
HITORG_LAYOUT  := $(HITORG_CONFIG) $(COMMON_LAYOUT) $(HITORG_PARTITION_VIEWS)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(HO)/1_synth.v: $(HO)/1_synth.stamp
	@mkdir -p $(HO)/reports
	$(call run_stage,hitorg,1_synth,FLOW_TOP=hitorg FLOW_RTL="$(HITORG_RTL)" FLOW_SDC=$(HITORG_SDC) FLOW_NETLIST=$@ FLOW_REPORTS=$(HO)/reports $(HITORG_SYNTH_RUN))

$(HO)/1_synth.stamp: $(HITORG_PARTITION_VIEWS) FORCE
	$(call stamp,$@,$(HITORG_RTL) $(HITORG_SDC) $(HITORG_ARRIVAL) $(SYNTH_SCRIPT) \
	    $(HITORG_SYNTH_SCRIPT) flow/common/kit.tcl $(HITORG_PARTITION_VIEWS))

$(eval $(call layout_stage,hitorg,2_floorplan,flow/hitorg/floorplan.tcl,1_synth.v,\
    $(HITORG_LAYOUT) flow/common/tracks.tcl flow/common/layers.tcl $(HITORG_SDC) $(HITORG_ARRIVAL)))
$(eval $(call layout_stage,hitorg,3_pdn,flow/hitorg/pdn.tcl,2_floorplan.odb,\
    $(HITORG_LAYOUT)))
$(eval $(call layout_stage,hitorg,4_place,flow/hitorg/place.tcl,3_pdn.odb,\
    $(HITORG_LAYOUT) flow/common/layers.tcl $(HITORG_SDC) $(HITORG_ARRIVAL)))

$(eval $(call layout_stage,hitorg,5_stitch,flow/hitorg/stitch.tcl,4_place.odb,\
    $(HITORG_LAYOUT) flow/common/layers.tcl flow/hitorg/checks.tcl $(HITORG_SDC) $(HITORG_ARRIVAL) $(HITORG_CHAIN_SOURCE)))

$(eval $(call layout_stage,hitorg,6_cts,flow/hitorg/cts.tcl,5_stitch.odb,\
    $(HITORG_LAYOUT) flow/common/layers.tcl flow/hitorg/checks.tcl flow/hitorg/clocks.tcl flow/common/clock_sizing.tcl tools/hitorg_hooks.tcl \
    $(HITORG_SDC) $(HITORG_ARRIVAL)))

$(eval $(call layout_stage,hitorg,7_grt,flow/hitorg/grt.tcl,6_cts.odb,\
    $(HITORG_LAYOUT) flow/common/layers.tcl flow/hitorg/checks.tcl flow/hitorg/clocks.tcl flow/common/clock_sizing.tcl tools/hitorg_hooks.tcl \
    flow/hitorg/congestion.tcl $(HITORG_SDC) $(HITORG_ARRIVAL)))

$(eval $(call layout_stage,hitorg,8_route,flow/hitorg/route.tcl,7_grt.odb,\
    $(HITORG_LAYOUT) flow/common/layers.tcl flow/hitorg/checks.tcl tools/route_hooks.tcl \
    tools/hitorg_hooks.tcl $(HITORG_SDC) $(HITORG_ARRIVAL)))

$(eval $(call layout_stage,hitorg,9_finish,flow/hitorg/finish.tcl,8_route.odb,\
    $(HITORG_LAYOUT) flow/common/layers.tcl flow/hitorg/checks.tcl flow/hitorg/clocks.tcl tools/hitorg_hooks.tcl \
    $(HITORG_SDC) $(HITORG_ARRIVAL)))

# Hand-off files of the routed top, written by the finish stage
HITORG_FINAL := $(HO)/final.def $(HO)/final.v $(HO)/final.spef
$(HITORG_FINAL): $(HO)/9_finish.odb

# GDS by KLayout from the final DEF, with the cells', the SRAM's and the
# partition's layouts merged
$(HO)/final.gds: $(HO)/9_finish.odb $(HO)/final.def $(HITORG_PARTITION_GDS) $(HITORG_PARTITION_LEF) flow/hitorg/gds.py flow/common/kit.tcl
	$(call run_stage,hitorg,10_gds,$(GDS_RUN) -rd def_file=$(HO)/final.def -rd gds_file=$@ -rd top_cell=hitorg \
	    -rd block_lef=$(HITORG_PARTITION_LEF) -rd block_gds=$(HITORG_PARTITION_GDS) -r flow/hitorg/gds.py)

# The partition's hit budget that the routed top leaves
$(HO)/reports/hit_budget.txt: $(HO)/9_finish.odb flow/hitorg/budget.tcl flow/hitorg/clocks.tcl \
    tools/hitorg_hooks.tcl $(HITORG_SDC)
	$(call run_stage,hitorg,budget,$(PNR_RUN) flow/hitorg/budget.tcl)

# Timing of each stage in each sign-off mode
HITORG_MODES  := func scan_shift scan_capture mbist
HITORG_STAGES := 4_place 5_stitch 6_cts 7_grt 8_route 9_finish

define hitorg_mode
$(HO)/reports/$(1)_$(2).txt: $(HO)/$(1).odb flow/hitorg/modes.tcl $(HITORG_SDC) $(HITORG_ARRIVAL)
	$$(call run_stage,hitorg,$(1)_$(2),HITORG_STAGE=$(1) HITORG_MODE=$(2) $(PNR_RUN) flow/hitorg/modes.tcl)
endef
$(foreach stage,$(HITORG_STAGES),$(foreach mode,$(HITORG_MODES),$(eval $(call hitorg_mode,$(stage),$(mode)))))

# Pictures of the floorplan with its grid, and of the placed top
$(HO)/floorplan.png: $(HO)/3_pdn.odb flow/hitorg/image.tcl
	@echo "[hitorg] floorplan picture"
	@HITORG_IMAGE_DEF=$(HO)/3_pdn.def HITORG_IMAGE=$(HO)/floorplan HITORG_IMAGE_GRID=1 \
	    $(VIEWER_RUN) flow/hitorg/image.tcl > $(HO)/logs/floorplan_image.log 2>&1

$(HO)/placement.png: $(HO)/4_place.odb flow/hitorg/image.tcl
	@echo "[hitorg] placement picture"
	@HITORG_IMAGE_DEF=$(HO)/4_place.def HITORG_IMAGE=$(HO)/placement \
	    $(VIEWER_RUN) flow/hitorg/image.tcl > $(HO)/logs/placement_image.log 2>&1

.PHONY: hitorg synth-hitorg floorplan-hitorg place-hitorg timing-hitorg stitch-hitorg cts-hitorg \
        grt-hitorg route-hitorg finish-hitorg gds-hitorg budget-hitorg clean-hitorg \
        $(foreach stage,$(HITORG_STAGES),timing-hitorg-$(stage))
synth-hitorg:     $(HO)/1_synth.v
floorplan-hitorg: $(HO)/3_pdn.odb $(HO)/floorplan.png
place-hitorg:     $(HO)/4_place.odb $(HO)/placement.png
timing-hitorg:    $(foreach mode,$(HITORG_MODES),$(HO)/reports/4_place_$(mode).txt)
$(foreach stage,$(HITORG_STAGES),$(eval timing-hitorg-$(stage): $(foreach mode,$(HITORG_MODES),$(HO)/reports/$(stage)_$(mode).txt)))
stitch-hitorg:    $(HO)/5_stitch.odb
cts-hitorg:       $(HO)/6_cts.odb
grt-hitorg:       $(HO)/7_grt.odb
route-hitorg:     $(HO)/8_route.odb
finish-hitorg:    $(HO)/9_finish.odb
gds-hitorg:       $(HO)/final.gds
budget-hitorg:    $(HO)/reports/hit_budget.txt
hitorg:           gds-hitorg budget-hitorg timing-hitorg-9_finish

clean-hitorg:
	rm -rf $(HO)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The block's LEF and a timing view for each corner, each written in a session
# of its own, and one folder with every view that chip integration takes.
HITORG_VIEWS := $(HO)/hitorg.lef $(HO)/hitorg_slow.lib $(HO)/hitorg_typ.lib $(HO)/hitorg_fast.lib

$(HO)/hitorg.lef: $(HO)/9_finish.odb $(HO)/final.def flow/hitorg/abstract.tcl flow/hitorg/lef_outline.py $(HITORG_CONFIG)
	$(call run_stage,hitorg,11_abstract_lef,FLOW_VIEW=lef $(PNR_RUN) flow/hitorg/abstract.tcl)
	python3 flow/hitorg/lef_outline.py $(HO)/final.def $@

# A top laid out on another build's partition names that partition's views
# in HITORG_PARTITION_LIB_STEM.
HITORG_PARTITION_LIB_STEM ?= $(LP)/layer_pair

$(HO)/hitorg_%.lib: $(HO)/9_finish.odb $(HO)/final.spef $(HITORG_PARTITION_LIB_STEM)_%.lib flow/hitorg/abstract.tcl $(HITORG_SDC)
	$(call run_stage,hitorg,11_abstract_$*,FLOW_VIEW=$* HITORG_PARTITION_LIB_VIEW=$(HITORG_PARTITION_LIB_STEM)_$*.lib \
	    $(PNR_RUN) flow/hitorg/abstract.tcl)

# The views are collected and checked by flow/handoff/handoff.mk, from the
# signed-off layouts and the sign-off's extraction. Release 1.0's go to a
# folder of their own; make handoff gives the current release's.
.PHONY: handoff-release-1.0
handoff-release-1.0: $(HITORG_VIEWS) $(HO)/final.gds $(HO)/final.v $(HO)/final.spef $(LAYER_PAIR_VIEWS) $(LP)/layer_pair.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_OUT=$(BUILD)/handoff_1.0 HANDOFF_CHECKS=$(BUILD)/checks/handoff_1.0
	$(MAKE) --no-print-directory handoff-check HANDOFF_OUT=$(BUILD)/handoff_1.0 HANDOFF_CHECKS=$(BUILD)/checks/handoff_1.0
