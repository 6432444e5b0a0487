# ==============================================================================
# handoff.mk
# Hand-off views of the 125 MHz grade and their checks
# ==============================================================================

# Release 2.1 hands off both levels of the grade's layout, as release 1.2
# did, with the SDC of each mode at the design file's clk period and the
# spare table of both levels. The targets read the grade's final files and
# sign-off runs and never rebuild them. The other G125_HANDOFF variables can
# name another layout, such as a released one while the grade is built.
G125_HANDOFF_TOP_DB    ?= 9_finish.odb
G125_HANDOFF_TOP_RUN   ?= hitorg_g125
G125_HANDOFF_PART_RUN  ?= layer_pair_g125
G125_HANDOFF_DESIGN    ?= $(G125)/src/design.json
G125_HANDOFF_TEMPLATES ?= constraints/handoff_g125
G125_HANDOFF_OUT       ?= $(BUILD)/handoff_2.1
G125_HANDOFF_CHECKS    ?= $(BUILD)/checks/handoff_2.1
G125_HANDOFF_RUN       ?= the current build
G125_HANDOFF_RELEASE   ?= 2.1

# The timing views read each level's flow settings, so they get the grade's.
G125_HANDOFF_SETTINGS ?= LAYER_PAIR_SETTINGS=g125/layer_pair.tcl HITORG_SETTINGS=g125/hitorg.tcl \
    GRADE_PART_DEF=$(G125_PART_DEF) GRADE_TOP_DEF=$(G125_TOP_DEF)

G125_HANDOFF = HANDOFF_TOP=$(G125_HO) HANDOFF_TOP_DB=$(G125_HANDOFF_TOP_DB) HANDOFF_TOP_RUN=$(G125_HANDOFF_TOP_RUN) \
    HANDOFF_PARTITION=$(G125_LP) HANDOFF_PARTITION_RUN=$(G125_HANDOFF_PART_RUN) \
    HANDOFF_DESIGN=$(G125_HANDOFF_DESIGN) HANDOFF_SDC_TEMPLATES=$(G125_HANDOFF_TEMPLATES) \
    HANDOFF_EXTRA=$(G125_HANDOFF_CHECKS)/spares.txt \
    HANDOFF_OUT=$(G125_HANDOFF_OUT) HANDOFF_CHECKS=$(G125_HANDOFF_CHECKS)

# ------------------------------------------------------------------------------
# Spare table
# ------------------------------------------------------------------------------

# Each level's table against its final DEF: every spare component listed once
# with its cell and position, and every group whole. The merged table that
# the hand-off carries is written only when the check passes.
G125_HANDOFF_SPARES_LP ?= $(G125_LP)/spares.txt
G125_HANDOFF_SPARES_HO ?= $(G125_HO)/spares.txt
G125_HANDOFF_GROUP     := eco/spares/spares.json

# $(call g125_spare_table,PARTITION TABLE,TOP TABLE,REPORT,OPTIONS)
g125_spare_table = python3 flow/handoff/spare_table.py --group $(G125_HANDOFF_GROUP) --release $(G125_HANDOFF_RELEASE) \
    --run "$(G125_HANDOFF_RUN)" --level layer_pair $(1) $(G125_LP)/layer_pair.def \
    --level hitorg $(2) $(G125_HO)/final.def --report $(3) $(4)

G125_SPARE_NEEDS = $(G125_HANDOFF_SPARES_LP) $(G125_HANDOFF_SPARES_HO) $(G125_LP)/layer_pair.def \
    $(G125_HO)/final.def $(G125_HANDOFF_GROUP)

.PHONY: g125-spare-table g125-spare-table-bad
g125-spare-table:
	$(call handoff_need,$(G125_SPARE_NEEDS))
	@mkdir -p $(G125_HANDOFF_CHECKS)
	@rm -f $(G125_HANDOFF_CHECKS)/spares.txt
	@echo "[handoff] spare tables of both levels against their DEF"
	@$(call g125_spare_table,$(G125_HANDOFF_SPARES_LP),$(G125_HANDOFF_SPARES_HO),$(G125_HANDOFF_CHECKS)/spare_table.txt,--text $(G125_HANDOFF_CHECKS)/spares.txt)

# The top's table without its first flop and the partition's with one cell
# moved by a site must fail on those two cells alone.
G125_SPARE_BAD := $(G125_HANDOFF_CHECKS)/spare_table_bad

g125-spare-table-bad:
	$(call handoff_need,$(G125_SPARE_NEEDS))
	@rm -rf $(G125_SPARE_BAD); mkdir -p $(G125_SPARE_BAD)
	@echo "[handoff] spare table check on a bad input: a flop left out and a cell moved"
	@awk '!/^#/ && !done && $$2 ~ /_dff0$$/ { done = 1; print $$2 > "$(G125_SPARE_BAD)/dropped.txt"; next } { print }' \
	    $(G125_HANDOFF_SPARES_HO) > $(G125_SPARE_BAD)/hitorg_spares.txt
	@awk '!/^#/ && !done && NF == 6 { done = 1; $$4 = sprintf("%.3f", $$4 + 0.48); print $$2 > "$(G125_SPARE_BAD)/moved.txt" } { print }' \
	    $(G125_HANDOFF_SPARES_LP) > $(G125_SPARE_BAD)/layer_pair_spares.txt
	@if [ ! -s $(G125_SPARE_BAD)/dropped.txt ] || [ ! -s $(G125_SPARE_BAD)/moved.txt ]; then \
	    echo "FAIL no bad copy could be made"; exit 1; \
	fi
	@if $(call g125_spare_table,$(G125_SPARE_BAD)/layer_pair_spares.txt,$(G125_SPARE_BAD)/hitorg_spares.txt,$(G125_SPARE_BAD)/spare_table.txt) > /dev/null; then \
	    echo "FAIL the spare table check passed a bad input"; exit 1; \
	fi; \
	grep -E '^miss' $(G125_SPARE_BAD)/spare_table.txt || true; \
	dropped=$$(cat $(G125_SPARE_BAD)/dropped.txt); moved=$$(cat $(G125_SPARE_BAD)/moved.txt); \
	if [ "$$(grep -c '^miss' $(G125_SPARE_BAD)/spare_table.txt)" != 3 ] \
	        || ! grep -q "^miss: hitorg: $$dropped is in the DEF and not in the table" $(G125_SPARE_BAD)/spare_table.txt \
	        || ! grep -q "^miss: hitorg: group .* has no dff0" $(G125_SPARE_BAD)/spare_table.txt \
	        || ! grep -q "^miss: layer_pair: $$moved at " $(G125_SPARE_BAD)/spare_table.txt; then \
	    echo "FAIL the bad input failed for another reason"; exit 1; \
	fi; \
	echo "PASS the spare table check fails on the bad input"

# ------------------------------------------------------------------------------
# Release 2.1
# ------------------------------------------------------------------------------

# The spare table first, since the views carry it, then the views of both
# levels and release 1.0's checks, then the grade's own: the spare table's
# bad input, and the outline check, which holds the abstracts that the
# hand-off carries to release 1.3's outline and pins. Each check runs even
# when one before it fails.
.PHONY: handoff-release-2.1
handoff-release-2.1:
	$(MAKE) --no-print-directory g125-spare-table
	$(G125_HANDOFF_SETTINGS) $(MAKE) --no-print-directory handoff-views $(G125_HANDOFF)
	@status=0; \
	$(G125_HANDOFF_SETTINGS) $(MAKE) --no-print-directory handoff-check $(G125_HANDOFF) || status=1; \
	for check in g125-spare-table-bad g125-outline-check g125-outline-check-bad; do \
	    $(MAKE) --no-print-directory $$check G125_CHECK_OUT=$(G125_HANDOFF_CHECKS)/outline \
	        || { status=1; echo "[handoff] $$check failed"; }; \
	done; \
	exit $$status
