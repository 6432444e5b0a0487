# ==============================================================================
# clock_slew.mk
# Clock-tree slew of both levels at every corner and mode
# ==============================================================================

# Reads the final netlists and the sign-off's extracted SPEF of each corner,
# so it runs after the level's sign-off. CLOCK_SLEW_SPEF=flow reads the flow's
# own SPEF instead, for a look between layouts. A missing input fails. The
# clk period of each level comes from its design file.

CLOCK_SLEW_OUT         ?= $(BUILD)/checks/clock_slew
CLOCK_SLEW_TOP         ?= $(HO)
CLOCK_SLEW_TOP_RUN     ?= hitorg
CLOCK_SLEW_PART        ?= $(LP)
CLOCK_SLEW_PART_RUN    ?= layer_pair
CLOCK_SLEW_TOP_DESIGN  ?= design.json
CLOCK_SLEW_PART_DESIGN ?= designs/layer_pair.json
CLOCK_SLEW_LIMIT       := 0.150
CLOCK_SLEW_CORNERS     := slow typ fast
CLOCK_SLEW_MODES       := func scan_shift scan_capture mbist
CLOCK_SLEW_SPEF        ?= signoff
CLOCK_SLEW_SIGNOFF     := $(BUILD)/signoff
CLOCK_SLEW_THREADS     := 3

# $(call slew_jobs,LEVEL,NETLIST,FLOW SPEF[,SIGN-OFF RUN]): one line a corner and
# mode; the sign-off run's name is the level's unless given
define slew_jobs
for corner in $(CLOCK_SLEW_CORNERS); do for mode in $(CLOCK_SLEW_MODES); do \
	    if [ "$(CLOCK_SLEW_SPEF)" = flow ]; then spef=$(3); \
	    else spef=$$(ls $(CLOCK_SLEW_SIGNOFF)/$(or $(4),$(1))/parasitics/$${corner}_*.spef 2>/dev/null | head -n 1); \
	        spef=$${spef:-$(CLOCK_SLEW_SIGNOFF)/$(or $(4),$(1))/parasitics/$${corner}.spef}; fi; \
	    echo "$(1) $$corner $$mode $(2) $$spef"; \
	done; done
endef

# $(call clock_slew_run,OUT,JOB LIST FILE,LIMIT)
define clock_slew_run
	@rm -rf $(1); mkdir -p $(1)
	@start=$$(date +%s); \
	SLEW_PERIOD_hitorg=$$($(DESIGN_PERIOD) $(CLOCK_SLEW_TOP_DESIGN)); \
	SLEW_PERIOD_layer_pair=$$($(DESIGN_PERIOD) $(CLOCK_SLEW_PART_DESIGN)); \
	export SLEW_PERIOD_hitorg SLEW_PERIOD_layer_pair; \
	while read -r level corner mode netlist spef; do \
	    [ -n "$$level" ] || continue; \
	    echo "$$level $$corner $$mode $$netlist $$spef"; \
	done < $(2) | xargs -P $(CLOCK_SLEW_THREADS) -L 1 sh -c \
	    'SLEW_LEVEL=$$0 SLEW_CORNER=$$1 SLEW_MODE=$$2 SLEW_NETLIST=$$3 SLEW_SPEF=$$4 SLEW_LIMIT=$(3) \
	     SLEW_CLK_PERIOD=$$(printenv SLEW_PERIOD_$$0) \
	     SLEW_PARTITION_LIB=$(CLOCK_SLEW_PART)/layer_pair_$$1.lib SLEW_REPORT=$(1)/$$0_$$1_$$2.txt \
	     $(PNR_RUN) flow/checks/clock_slew.tcl > $(1)/$$0_$$1_$$2.log 2>&1; echo $$? > $(1)/$$0_$$1_$$2.status'; \
	status=0; \
	while read -r level corner mode netlist spef; do \
	    [ -n "$$level" ] || continue; \
	    run=$(1)/$${level}_$${corner}_$${mode}; \
	    if ! grep -h -E '^(PASS|FAIL) clock slew' $$run.log; then \
	        echo "FAIL clock slew $$level $$corner $$mode: no verdict, see $$run.log"; status=1; \
	    fi; \
	    [ "$$(cat $$run.status 2>/dev/null)" = 0 ] || status=1; \
	done < $(2) > $(1)/summary.txt; \
	cat $(1)/summary.txt; \
	echo "[checks] clock slew done in $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

.PHONY: clock-slew clock-slew-bad

clock-slew:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@$(call slew_jobs,layer_pair,$(CLOCK_SLEW_PART)/layer_pair.v,$(CLOCK_SLEW_PART)/layer_pair.spef,$(CLOCK_SLEW_PART_RUN)) \
	    > $(CLOCK_SLEW_OUT).jobs
	@$(call slew_jobs,hitorg,$(CLOCK_SLEW_TOP)/final.v,$(CLOCK_SLEW_TOP)/final.spef,$(CLOCK_SLEW_TOP_RUN)) >> $(CLOCK_SLEW_OUT).jobs
	$(call clock_slew_run,$(CLOCK_SLEW_OUT),$(CLOCK_SLEW_OUT).jobs,$(CLOCK_SLEW_LIMIT))

# The partition with the hub of its SRAM clock branch swapped for the kit's
# smallest buffer, which then drives the four large drivers beside it: the
# slow corner's run must fail.
CLOCK_SLEW_BAD := $(CLOCK_SLEW_OUT)_bad

clock-slew-bad:
	@mkdir -p $(CLOCK_SLEW_BAD)
	sed -E 's/^( *)sg13g2_buf_[0-9]+ sram_clk_hub /\1sg13g2_buf_1 sram_clk_hub /' $(CLOCK_SLEW_PART)/layer_pair.v \
	    > $(CLOCK_SLEW_BAD)/layer_pair.v
	@if cmp -s $(CLOCK_SLEW_PART)/layer_pair.v $(CLOCK_SLEW_BAD)/layer_pair.v; then \
	    echo "[checks] clock slew bad input: sram_clk_hub not found"; exit 1; fi
	@$(call slew_jobs,layer_pair,$(CLOCK_SLEW_BAD)/layer_pair.v,$(CLOCK_SLEW_PART)/layer_pair.spef,$(CLOCK_SLEW_PART_RUN)) \
	    | grep ' slow func ' > $(CLOCK_SLEW_BAD).jobs
	@if $(MAKE) --no-print-directory clock-slew-bad-run; then \
	    echo "[checks] clock slew: the bad input was not caught"; exit 1; fi
	@echo "[checks] clock slew: the bad input fails as expected"

.PHONY: clock-slew-bad-run
clock-slew-bad-run:
	$(call clock_slew_run,$(CLOCK_SLEW_BAD)/run,$(CLOCK_SLEW_BAD).jobs,$(CLOCK_SLEW_LIMIT))
