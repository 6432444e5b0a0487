# ==============================================================================
# idle_checks.mk
# Release 1.3: mask list and spare check of the top
# ==============================================================================

# These targets read release 1.2's and release 1.3's files and never rebuild
# them. A missing file fails the check itself. Outputs go to $(IDLE_CHECKS_OUT).
IDLE_CHECKS_OUT ?= $(BUILD)/checks_idle
IDLE_PYTHON     := $(or $(PYTHON_EXE),/opt/eda/bin/python3)

.PHONY: mask-list mask-list-bad spare-check-idle spare-check-idle-bad

# ------------------------------------------------------------------------------
# Mask list
# ------------------------------------------------------------------------------

# Both tops XORed layer by layer in hierarchical mode, four layers at a time.
# The bad input is a copy of the new top with one spare cell moved by one
# site, which must fail on the layers below Metal1.
MASK_OLD      ?= $(BUILD)/spares/hitorg/final.gds
MASK_NEW      ?= $(BUILD)/idle_status/final.gds
MASK_SHIFTED  ?= spare_g1_nand0
MASK_LIST     := $(IDLE_PYTHON) flow/checks/mask_list.py --top hitorg --jobs 4
MASK_BAD      := $(IDLE_CHECKS_OUT)/mask_list_bad

mask-list:
	@mkdir -p $(IDLE_CHECKS_OUT)
	@echo "[idle_status] mask list of $(MASK_NEW) against $(MASK_OLD)"
	@$(MASK_LIST) $(MASK_OLD) $(MASK_NEW) $(IDLE_CHECKS_OUT)/mask_list.txt > /dev/null || status=$$?; \
	grep -E '^(masks to remake|fault|run time|PASS|FAIL)' $(IDLE_CHECKS_OUT)/mask_list.txt \
	    || echo "FAIL no report from the mask list"; \
	exit $${status:-0}

mask-list-bad:
	@rm -rf $(MASK_BAD); mkdir -p $(MASK_BAD)
	@echo "[idle_status] mask list on a copy of $(MASK_NEW) with $(MASK_SHIFTED) moved by one site"
	@$(IDLE_PYTHON) tests/cases/shift_spare.py --instance $(MASK_SHIFTED) $(MASK_NEW) $(MASK_BAD)/shifted.gds
	@report=$(MASK_BAD)/mask_list.txt; \
	if $(MASK_LIST) $(MASK_OLD) $(MASK_BAD)/shifted.gds $$report > /dev/null; then \
	    echo "FAIL mask list: the moved spare cell was not caught"; exit 1; \
	fi; \
	if grep -E '^fault: reading' $$report || ! grep -q -E '^top cell ' $$report; then \
	    echo "FAIL mask list: the bad input could not be read"; exit 1; \
	fi; \
	if ! grep -E '^fault: base layer ' $$report; then \
	    echo "FAIL mask list: the bad input did not fail on a base layer"; exit 1; \
	fi
	@echo "PASS mask list fails on the moved spare cell"

# ------------------------------------------------------------------------------
# Spare check with the cells in service
# ------------------------------------------------------------------------------

# The top's groups after the gate edit: the cells in service must be spares
# in use, every other spare stays tied, and the distance counts whole groups
# alone. The bad inputs are the list with a spare that is not in the layout,
# and the list with a spare that the edit left tied.
SPARE_IDLE_DEF   ?= $(BUILD)/idle_status/final.def
SPARE_IDLE_LIST  ?= $(BUILD)/idle_status/in_service.txt
SPARE_IDLE_TABLE ?= $(BUILD)/spares/hitorg/spares.txt
SPARE_IDLE_BAD   := $(IDLE_CHECKS_OUT)/spare_check_bad
SPARE_IDLE_CHECK  = $(SPARE_CHECK) --bound $(SPARE_TOP_BOUND) --share-max $(SPARE_TOP_SHARE)

spare-check-idle:
	@mkdir -p $(IDLE_CHECKS_OUT)
	@echo "[idle_status] spare check of $(SPARE_IDLE_DEF) with $(SPARE_IDLE_LIST)"
	@$(SPARE_IDLE_CHECK) --in-service $(SPARE_IDLE_LIST) $(SPARE_IDLE_DEF) $(IDLE_CHECKS_OUT)/spare_check.txt \
	    > /dev/null || status=$$?; \
	grep -E '^(PASS|FAIL|spare check)' $(IDLE_CHECKS_OUT)/spare_check.txt || echo "FAIL no report from the spare check"; \
	[ -z "$$status" ] || echo "faults listed in $(IDLE_CHECKS_OUT)/spare_check.txt"; \
	exit $${status:-0}

# The tied spare is the first of the 1.2 table that the list does not name.
spare-check-idle-bad:
	@rm -rf $(SPARE_IDLE_BAD); mkdir -p $(SPARE_IDLE_BAD)
	@echo "[idle_status] spare check on bad lists of cells in service"
	@for file in $(SPARE_IDLE_LIST) $(SPARE_IDLE_TABLE); do \
	    if [ ! -r $$file ]; then echo "FAIL spare check: missing $$file"; exit 1; fi; \
	done
	@{ cat $(SPARE_IDLE_LIST); echo; echo "spare_g999_nand0 1.3"; } > $(SPARE_IDLE_BAD)/missing_cell.txt
	@{ cat $(SPARE_IDLE_LIST); echo; awk 'NR == FNR { sub(/#.*/, ""); if (NF) listed[$$1] = 1; next } \
	    !/^#/ && NF == 6 && !($$2 in listed) { print $$2, "1.3"; exit }' $(SPARE_IDLE_LIST) $(SPARE_IDLE_TABLE); } \
	    > $(SPARE_IDLE_BAD)/still_tied.txt
	@for name in missing_cell still_tied; do \
	    report=$(SPARE_IDLE_BAD)/$$name.report.txt; \
	    added=$$(tail -n 1 $(SPARE_IDLE_BAD)/$$name.txt | cut -d ' ' -f 1); \
	    if $(SPARE_IDLE_CHECK) --in-service $(SPARE_IDLE_BAD)/$$name.txt $(SPARE_IDLE_DEF) $$report > /dev/null; then \
	        echo "FAIL spare check: $$name passed, the bad input was not caught"; exit 1; \
	    fi; \
	    if ! grep -q -E '^PASS +reading ' $$report; then \
	        grep -E '^FAIL +reading ' $$report; \
	        echo "FAIL spare check: $$name could not be read"; exit 1; \
	    fi; \
	    if ! grep -q -E '^FAIL +service ' $$report || ! grep -E "^ +$$added is listed in service" $$report; then \
	        echo "FAIL spare check: $$name did not fail on service for $$added"; exit 1; \
	    fi; \
	done
	@echo "PASS spare check fails on both bad lists of cells in service"
