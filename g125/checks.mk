# ==============================================================================
# checks.mk
# Period and outline checks of the 125 MHz grade
# ==============================================================================

G125_CHECK_OUT := $(BUILD)/checks_g125
STA_RUN     ?= sta -no_init -no_splash -exit

.PHONY: g125-period-check g125-period-check-bad g125-outline-check g125-outline-check-bad

# ------------------------------------------------------------------------------
# Period check
# ------------------------------------------------------------------------------

# Every sign-off mode of the grade's configurations is loaded in the timer
# with its own variables and constraint files, on a netlist of its level.
# The netlist serves only for the ports, so the released synthesis stands in
# until the grade's own exists. The expected clk period is the design file's,
# which must also be the grade's.
G125_PERIOD_CONFIGS      ?= signoff/hitorg_g125.toml signoff/layer_pair_g125.toml
G125_PERIOD_TOP_NETLIST  ?= $(firstword $(wildcard $(G125_HO)/1_synth.v) $(HO)/1_synth.v)
G125_PERIOD_PART_NETLIST ?= $(firstword $(wildcard $(G125_LP)/1_synth.v) $(LP)/1_synth.v)
G125_PERIOD_PART_LIB     ?= $(LP)/layer_pair_slow.lib

# $(call g125_period_check,REPORT,WORK,CONFIGS)
g125_period_check = python3 g125/period_check.py check --period $(G125_PERIOD) --timer "$(STA_RUN)" \
    --netlist hitorg=$(G125_PERIOD_TOP_NETLIST) --netlist layer_pair=$(G125_PERIOD_PART_NETLIST) \
    --library layer_pair=$(G125_PERIOD_PART_LIB) --jobs 4 --work $(2) --report $(1) $(3)

g125-period-check: g125-src
	@rm -rf $(G125_CHECK_OUT)/period; mkdir -p $(G125_CHECK_OUT)/period
	@echo "[g125] period check of $(G125_PERIOD_CONFIGS)"
	@$(call g125_period_check,$(G125_CHECK_OUT)/period.txt,$(G125_CHECK_OUT)/period,$(G125_PERIOD_CONFIGS)) > /dev/null \
	    || status=$$?; \
	cat $(G125_CHECK_OUT)/period.txt 2> /dev/null || echo "FAIL no report from the period check"; \
	exit $${status:-0}

# Bad inputs, made from each configuration: every constraint file swapped for
# release 1.3's, whose clk period is fixed at 8.503 ns, and the func mode
# without its CLK_PERIOD variable. Each copy must be read with its four
# modes and then fail in func on the clk period.
G125_RELEASE_1_3 := 11a1b78
G125_PERIOD_BAD  := $(G125_CHECK_OUT)/period_bad

g125-period-check-bad: g125-src
	@rm -rf $(G125_PERIOD_BAD); mkdir -p $(G125_PERIOD_BAD)/released
	@echo "[g125] period check on bad copies of $(G125_PERIOD_CONFIGS)"
	@for level in hitorg layer_pair; do \
	    git show $(G125_RELEASE_1_3):constraints/$$level.sdc > $(G125_PERIOD_BAD)/released/$$level.sdc || exit 1; \
	done
	@for config in $(G125_PERIOD_CONFIGS); do \
	    stem=$$(basename $$config .toml); \
	    python3 g125/period_check.py bad --note "release 1.3's constraints" \
	        --sdc constraints/hitorg.sdc=$(G125_PERIOD_BAD)/released/hitorg.sdc \
	        --sdc constraints/layer_pair.sdc=$(G125_PERIOD_BAD)/released/layer_pair.sdc \
	        $$config $(G125_PERIOD_BAD)/$${stem}_released_sdc.toml || exit 1; \
	    python3 g125/period_check.py bad --note "func without CLK_PERIOD" --mode func --drop CLK_PERIOD \
	        $$config $(G125_PERIOD_BAD)/$${stem}_no_period_var.toml || exit 1; \
	done
	@for config in $(G125_PERIOD_CONFIGS); do \
	    stem=$$(basename $$config .toml); \
	    for case in released_sdc no_period_var; do \
	        name=$${stem}_$$case; report=$(G125_PERIOD_BAD)/$$name.txt; \
	        if $(call g125_period_check,$$report,$(G125_PERIOD_BAD)/$$name,$(G125_PERIOD_BAD)/$$name.toml) \
	            > /dev/null; then \
	            echo "FAIL period check: $$name passed, the bad input was not caught"; exit 1; \
	        fi; \
	        label=$$(awk -F'"' '/^name /{print $$2; exit}' $(G125_PERIOD_BAD)/$$name.toml); \
	        if ! grep -q -E "^PASS +$$label " $$report; then \
	            grep -E "^FAIL +$$label " $$report; echo "FAIL period check: $$name could not be read"; exit 1; \
	        fi; \
	        if ! grep -A1 -E "^FAIL +$$label/func " $$report | grep -q -E "^ +clk [0-9.]+ ns, not "; then \
	            echo "FAIL period check: $$name did not fail on the clk period of func"; exit 1; \
	        fi; \
	        echo "$$name: $$(grep -A1 -E "^FAIL +$$label/func " $$report | sed -n '2s/^ *//p')"; \
	    done; \
	done
	@echo "PASS period check fails on every bad input"

# ------------------------------------------------------------------------------
# Outline and pin check
# ------------------------------------------------------------------------------

# The grade's abstracts and routed top against release 1.3's: the partition's
# size and pins, the top's size, outline, obstructions and pins, and the top's
# pins and their order along each edge against release 1.3's routed top.
G125_OUTLINE_PART_LEF    ?= $(G125_LP)/layer_pair.lef
G125_OUTLINE_TOP_LEF     ?= $(G125_HO)/hitorg.lef
G125_OUTLINE_TOP_DEF     ?= $(G125_HO)/final.def
G125_OUTLINE_PART_1_3    ?= $(G125_PART_LEF)
G125_OUTLINE_TOP_1_3     ?= $(IS)/hitorg.lef
G125_OUTLINE_TOP_DEF_1_3 ?= $(G125_TOP_DEF)

# $(call g125_outline_check,REPORT,PARTITION_LEF,TOP_LEF,TOP_DEF)
g125_outline_check = python3 g125/outline_check.py check --part-lef $(2) --part-reference $(G125_OUTLINE_PART_1_3) \
    --top-lef $(3) --top-reference $(G125_OUTLINE_TOP_1_3) --top-def-reference $(G125_OUTLINE_TOP_DEF_1_3) \
    --top-def $(4) --report $(1)

g125-outline-check:
	@mkdir -p $(G125_CHECK_OUT)
	@echo "[g125] outline check of $(G125_OUTLINE_PART_LEF), $(G125_OUTLINE_TOP_LEF) and $(G125_OUTLINE_TOP_DEF)"
	@$(call g125_outline_check,$(G125_CHECK_OUT)/outline.txt,$(G125_OUTLINE_PART_LEF),$(G125_OUTLINE_TOP_LEF),\
	    $(G125_OUTLINE_TOP_DEF)) > /dev/null || status=$$?; \
	cat $(G125_CHECK_OUT)/outline.txt 2> /dev/null || echo "FAIL no report from the outline check"; \
	exit $${status:-0}

# Release 1.3's files against themselves must pass. Three bad copies of them
# must each be read and fail their item: the partition one row (3.78 um)
# taller, and the first south-edge signal pin on Metal2 or Metal4 moved east
# by one track of those layers (0.48 um), once in the top's abstract and once
# in its routed DEF.
G125_OUTLINE_BAD := $(G125_CHECK_OUT)/outline_bad
G125_ROW_UM      := 3.78
G125_TRACK_UM    := 0.48
G125_TRACK_LAYER := --layer Metal2 --layer Metal4

g125-outline-check-bad:
	@rm -rf $(G125_OUTLINE_BAD); mkdir -p $(G125_OUTLINE_BAD)
	@echo "[g125] outline check on release 1.3's files and bad copies of them"
	@$(call g125_outline_check,$(G125_OUTLINE_BAD)/release_1_3.txt,$(G125_OUTLINE_PART_1_3),$(G125_OUTLINE_TOP_1_3),\
	    $(G125_OUTLINE_TOP_DEF_1_3)) > /dev/null \
	    || { grep -E "^FAIL" $(G125_OUTLINE_BAD)/release_1_3.txt; echo "FAIL outline check: release 1.3 against itself failed"; exit 1; }
	@python3 g125/outline_check.py bad-size --row-height $(G125_ROW_UM) $(G125_OUTLINE_PART_1_3) \
	    $(G125_OUTLINE_BAD)/partition_taller.lef
	@python3 g125/outline_check.py bad-pin --dx $(G125_TRACK_UM) $(G125_TRACK_LAYER) $(G125_OUTLINE_TOP_1_3) \
	    $(G125_OUTLINE_BAD)/top_pin_moved.lef
	@python3 g125/outline_check.py bad-def-pin --dx $(G125_TRACK_UM) $(G125_TRACK_LAYER) $(G125_OUTLINE_TOP_DEF_1_3) \
	    $(G125_OUTLINE_BAD)/top_pin_moved.def
	@set -e; \
	run() { \
	    name=$$1; item=$$2; report=$(G125_OUTLINE_BAD)/$$name.txt; \
	    if python3 g125/outline_check.py check --part-lef $$3 --part-reference $(G125_OUTLINE_PART_1_3) \
	        --top-lef $$4 --top-reference $(G125_OUTLINE_TOP_1_3) --top-def-reference $(G125_OUTLINE_TOP_DEF_1_3) \
	        --top-def $$5 --report $$report > /dev/null; then \
	        echo "FAIL outline check: $$name passed, the bad input was not caught"; exit 1; \
	    fi; \
	    if grep -q -E "^FAIL +reading " $$report; then \
	        grep -E "^FAIL +reading " $$report; echo "FAIL outline check: $$name could not be read"; exit 1; \
	    fi; \
	    if ! grep -E "^FAIL +$$item " $$report; then \
	        echo "FAIL outline check: $$name did not fail on $$item"; exit 1; \
	    fi; \
	}; \
	run partition_taller part_size $(G125_OUTLINE_BAD)/partition_taller.lef $(G125_OUTLINE_TOP_1_3) \
	    $(G125_OUTLINE_TOP_DEF_1_3); \
	run top_pin_moved top_pins $(G125_OUTLINE_PART_1_3) $(G125_OUTLINE_BAD)/top_pin_moved.lef \
	    $(G125_OUTLINE_TOP_DEF_1_3); \
	run top_def_pin_moved def_pins $(G125_OUTLINE_PART_1_3) $(G125_OUTLINE_TOP_1_3) \
	    $(G125_OUTLINE_BAD)/top_pin_moved.def
	@echo "PASS outline check passes on release 1.3 and fails on its three bad copies"
