# ==============================================================================
# handoff.mk
# Hand-off views of release 3.0 and their checks
# ==============================================================================

# Release 3.0 hands off both levels of the derivative's layout with the SDC
# of each mode at the design file's clk period and the spare table of both
# levels, as release 2.1 does. The LEF check holds the top's abstract to the
# derivative's die, and the outline check to its sizing. The targets read the
# final files and sign-off runs and never rebuild them.
S256_HANDOFF_OUT    ?= $(BUILD)/handoff_3.0
S256_HANDOFF_CHECKS ?= $(BUILD)/checks/handoff_3.0
S256_HANDOFF_RUN    ?= the current build

# The timing views read each level's flow settings and the partition's port
# budgets, so they get the derivative's.
S256_HANDOFF_SETTINGS = LAYER_PAIR_SETTINGS=s256/layer_pair.tcl HITORG_SETTINGS=s256/hitorg.tcl \
    PORT_BUDGETS=$(S256_BUDGETS)

S256_HANDOFF = HANDOFF_TOP=$(S256_FINAL_HO) HANDOFF_TOP_DB=9_finish.odb HANDOFF_TOP_RUN=$(S256_TOP_RUN) \
    HANDOFF_PARTITION=$(S256_LP) HANDOFF_PARTITION_RUN=$(S256_PART_RUN) \
    HANDOFF_DESIGN=$(S256_DESIGN) HANDOFF_SDC_TEMPLATES=constraints/handoff \
    HANDOFF_DIE_WIDTH=$(firstword $(S256_DIE)) HANDOFF_EXTRA=$(S256_HANDOFF_CHECKS)/spares.txt \
    HANDOFF_OUT=$(S256_HANDOFF_OUT) HANDOFF_CHECKS=$(S256_HANDOFF_CHECKS)

# ------------------------------------------------------------------------------
# Spare tables
# ------------------------------------------------------------------------------

# Each routed level's spare cells in release 1.2's columns, checked against
# its DEF by release 2.1's table check and its bad input. The lists are
# written here and not by rules, which release 2.1's would override in the
# checks' own make.
S256_SPARE_TABLE = G125_LP=$(S256_LP) G125_HO=$(S256_FINAL_HO) G125_HANDOFF_RELEASE=3.0 \
    G125_HANDOFF_RUN="$(S256_HANDOFF_RUN)" G125_HANDOFF_CHECKS=$(S256_HANDOFF_CHECKS) \
    G125_HANDOFF_SPARES_LP=$(S256_LP)/spares.txt G125_HANDOFF_SPARES_HO=$(S256_FINAL_HO)/spares.txt

.PHONY: s256-spare-table s256-spare-table-bad
s256-spare-table:
	$(call handoff_need,$(S256_LP)/layer_pair.def $(S256_FINAL_HO)/final.def)
	python3 flow/common/spare_list.py $(S256_LP)/layer_pair.def layer_pair $(S256_LP)/spares.txt
	python3 flow/common/spare_list.py $(S256_FINAL_HO)/final.def hitorg $(S256_FINAL_HO)/spares.txt
	$(MAKE) --no-print-directory g125-spare-table $(S256_SPARE_TABLE)
s256-spare-table-bad:
	$(MAKE) --no-print-directory g125-spare-table-bad $(S256_SPARE_TABLE)

# ------------------------------------------------------------------------------
# Release 3.0
# ------------------------------------------------------------------------------

# The spare table first, since the views carry it, then the views of both
# levels and release 1.0's checks, then the spare table's bad input and the
# outline check with its bad input. Each check runs even when one before it
# fails.
.PHONY: handoff-release-3.0
handoff-release-3.0:
	$(MAKE) --no-print-directory s256-spare-table
	$(S256_HANDOFF_SETTINGS) $(MAKE) --no-print-directory handoff-views $(S256_HANDOFF)
	@status=0; \
	$(S256_HANDOFF_SETTINGS) $(MAKE) --no-print-directory handoff-check $(S256_HANDOFF) || status=1; \
	for check in s256-spare-table-bad s256-outline-check s256-outline-check-bad; do \
	    $(MAKE) --no-print-directory $$check || { status=1; echo "[handoff] $$check failed"; }; \
	done; \
	exit $$status
