# ==============================================================================
# spares_checks.mk
# Spare check of both levels and its bad inputs
# ==============================================================================

# These targets read the spare stage's DEFs and never rebuild them. A missing
# DEF fails the check itself. Outputs go to $(BUILD)/checks_spares.

SPARE_LP_DEF  ?= $(BUILD)/spares/layer_pair/layer_pair.def
SPARE_TOP_DEF ?= $(BUILD)/spares/hitorg/final.def
SPARE_LEF     := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_OUT     := $(BUILD)/checks_spares

# Distance bound in um and largest share of spares in percent
SPARE_LP_BOUND  := 200
SPARE_LP_SHARE  := 3.5
SPARE_TOP_BOUND := 300
SPARE_TOP_SHARE := 6

SPARE_CHECK := python3 flow/checks/spare_check.py --lef $(SPARE_LEF)

.PHONY: spare-check-layer_pair spare-check-hitorg spare-check-layer_pair-bad spare-check-hitorg-bad \
        spare-check-fixture

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# $(call spare_check,LEVEL,DEF,BOUND,SHARE)
define spare_check
	@mkdir -p $(SPARE_OUT)
	@echo "[$(1)] spare check of $(2)"
	@$(SPARE_CHECK) --bound $(3) --share-max $(4) $(2) $(SPARE_OUT)/$(1).txt > /dev/null || status=$$?; \
	grep -E '^(PASS|FAIL|spare check)' $(SPARE_OUT)/$(1).txt || echo "FAIL no report from the spare check"; \
	[ -z "$$status" ] || echo "faults listed in $(SPARE_OUT)/$(1).txt"; \
	exit $${status:-0}
endef

spare-check-layer_pair:
	$(call spare_check,layer_pair,$(SPARE_LP_DEF),$(SPARE_LP_BOUND),$(SPARE_LP_SHARE))

spare-check-hitorg:
	$(call spare_check,hitorg,$(SPARE_TOP_DEF),$(SPARE_TOP_BOUND),$(SPARE_TOP_SHARE))

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Two bad copies of a level's layout, each of which must be read and then fail
# its item: the group whose removal leaves a cell farthest from the rest
# removed with its tie net (distance), and one flop's scan enable taken off its
# tie net (tie-off).

# $(call spare_check_bad,LEVEL,DEF,BOUND,SHARE)
define spare_check_bad
	@rm -rf $(SPARE_OUT)/$(1)_bad; mkdir -p $(SPARE_OUT)/$(1)_bad
	@echo "[$(1)] spare check on bad copies of $(2)"
	@python3 flow/checks/spare_bad.py --lef $(SPARE_LEF) --bound $(3) $(2) $(SPARE_OUT)/$(1)_bad
	@for case in group_removed:distance floating_input:tie-off; do \
	    name=$${case%%:*}; item=$${case#*:}; \
	    report=$(SPARE_OUT)/$(1)_bad/$$name.txt; \
	    if $(SPARE_CHECK) --bound $(3) --share-max $(4) $(SPARE_OUT)/$(1)_bad/$$name.def $$report > /dev/null; then \
	        echo "FAIL spare check: $$name passed, the bad input was not caught"; exit 1; \
	    fi; \
	    if ! grep -q -E '^PASS +reading ' $$report; then \
	        grep -E '^FAIL +reading ' $$report; \
	        echo "FAIL spare check: $$name could not be read"; exit 1; \
	    fi; \
	    if ! grep -E "^FAIL +$$item " $$report; then \
	        echo "FAIL spare check: $$name did not fail on $$item"; exit 1; \
	    fi; \
	done
	@echo "PASS spare check fails on both bad inputs of $(1)"
endef

spare-check-layer_pair-bad:
	$(call spare_check_bad,layer_pair,$(SPARE_LP_DEF),$(SPARE_LP_BOUND),$(SPARE_LP_SHARE))

spare-check-hitorg-bad:
	$(call spare_check_bad,hitorg,$(SPARE_TOP_DEF),$(SPARE_TOP_BOUND),$(SPARE_TOP_SHARE))

# ------------------------------------------------------------------------------
# Fixture
# ------------------------------------------------------------------------------

# A generated layout of 900 x 500 um, laid out for the layer_pair limits,
# shows the good and both bad paths in seconds and without the spare stage.
SPARE_FIXTURE_DEF := $(SPARE_OUT)/fixture/spare_fixture.def

spare-check-fixture:
	@mkdir -p $(SPARE_OUT)/fixture
	@python3 tests/cases/spare_fixture.py $(SPARE_FIXTURE_DEF)
	$(call spare_check,fixture,$(SPARE_FIXTURE_DEF),$(SPARE_LP_BOUND),$(SPARE_LP_SHARE))
	$(call spare_check_bad,fixture,$(SPARE_FIXTURE_DEF),$(SPARE_LP_BOUND),$(SPARE_LP_SHARE))
