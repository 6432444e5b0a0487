# ==============================================================================
# layout.mk
# Release 1.4: the top level laid out anew on release 1.2's partition
# ==============================================================================

# The top runs the released stages in a build of its own, with release 1.4's
# RTL, on release 1.2's routed partition, which the mends leave unchanged.
# Its settings (r14/hitorg.tcl) keep release 1.3's die and pins and place the
# spare groups among the logic, as the grade's do.
R14_LAYOUT  := $(R14)/layout
R14_HO      := $(R14_LAYOUT)/hitorg
R14_TOP_DEF ?= $(IS)/final.def
R14_TOP_RTL := $(LAYER_PAIR_RTL) rtl/sync_2ff.sv rtl/reset_sync.sv rtl/road_intake.sv \
               rtl/packet_assembly.sv rtl/event_sequencer.sv $(R14)/src/rtl/spill_arbiter.sv \
               $(R14)/src/rtl/apb_registers.sv rtl/mbist_controller.sv $(R14)/src/rtl/tap_controller.sv \
               $(IS)/src/rtl/hitorg.sv
R14_PARTITION := $(SPARES_LP_VIEWS) $(SPL)/layer_pair.gds $(SPL)/reports/9_fill_chains.txt

R14_MAKE = HITORG_SETTINGS=r14/hitorg.tcl GRADE_TOP_DEF=$(R14_TOP_DEF) \
    $(MAKE) --no-print-directory BUILD=$(R14_LAYOUT) \
    HITORG_PARTITION_LEF=$(SPL)/layer_pair.lef \
    HITORG_PARTITION_LIB_SLOW=$(SPL)/layer_pair_slow.lib \
    HITORG_PARTITION_LIB_FAST=$(SPL)/layer_pair_fast.lib \
    HITORG_PARTITION_LIB_STEM=$(SPL)/layer_pair \
    HITORG_PARTITION_GDS=$(SPL)/layer_pair.gds \
    HITORG_PARTITION_CHAINS=$(SPL)/reports/9_fill_chains.txt HITORG_PARTITION_NETLIST= \
    HITORG_GRADE_INPUTS="$(R14_TOP_DEF) $(G125_SCRIPTS)" HITORG_RTL="$(R14_TOP_RTL)"

# make r14-layout R14_STAGES="place-hitorg timing-hitorg" runs some stages
R14_STAGES ?= hitorg hitorg-views

.PHONY: r14-layout
r14-layout: r14-src idle-src $(R14_TOP_DEF) $(R14_PARTITION)
	$(R14_MAKE) $(R14_STAGES)

# Spare table of the routed top, in release 1.2's columns
$(R14_HO)/spares.txt: $(R14_HO)/final.def flow/common/spare_list.py
	python3 flow/common/spare_list.py $< hitorg $@

.PHONY: r14-spares pictures-r14
r14-spares: $(R14_HO)/spares.txt

pictures-r14: $(R14_HO)/final.def $(SPL)/layer_pair.lef
	@HITORG_PARTITION_LEF=$(SPL)/layer_pair.lef HITORG_IMAGE_DEF=$(R14_HO)/final.def \
	    HITORG_IMAGE=runs/hitorg_r14 HITORG_IMAGE_WIDTH=900 HITORG_IMAGE_WHOLE=1 \
	    $(VIEWER_RUN) flow/hitorg/image.tcl > $(R14_HO)/logs/routed_image.log 2>&1

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

R14_SIGNOFF_FLAGS ?= --release

.PHONY: signoff-hitorg_r14
signoff-hitorg_r14: r14-src
	$(SIGNOFF) run signoff/hitorg_r14.toml $(R14_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/hitorg_r14

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Release 1.4's views: the new top with release 1.2's partition, the SDC of
# each mode and the spare tables of both levels. The timing views read the
# top's flow settings, so they get release 1.4's.
R14_HANDOFF = HANDOFF_TOP=$(R14_HO) HANDOFF_TOP_RUN=hitorg_r14 \
    HANDOFF_PARTITION=$(SPL) HANDOFF_PARTITION_RUN=layer_pair_spares \
    HANDOFF_DESIGN=$(R14)/src/design.json HANDOFF_EXTRA=$(R14)/spares.txt \
    HANDOFF_OUT=$(BUILD)/handoff_1.4 HANDOFF_CHECKS=$(BUILD)/checks/handoff_1.4

# Both levels' spare tables, the partition's first
$(R14)/spares.txt: $(SPL)/spares.txt $(R14_HO)/spares.txt
	{ cat $(SPL)/spares.txt; grep -v '^#' $(R14_HO)/spares.txt; } > $@

.PHONY: handoff-release-1.4
handoff-release-1.4: $(R14)/spares.txt
	HITORG_SETTINGS=r14/hitorg.tcl GRADE_TOP_DEF=$(R14_TOP_DEF) $(MAKE) --no-print-directory handoff-views $(R14_HANDOFF)
	HITORG_SETTINGS=r14/hitorg.tcl GRADE_TOP_DEF=$(R14_TOP_DEF) $(MAKE) --no-print-directory handoff-check $(R14_HANDOFF)
