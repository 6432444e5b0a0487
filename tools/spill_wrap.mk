# ==============================================================================
# spill_wrap.mk
# Simulator run of the spill counter across 2^32
# ==============================================================================

# The sign-off command's testbench may not reach inside the design, so the run
# that presets release 1.1's counter near 2^32 stands here: a top around the
# testbench writes the counter at idle, and the run then spills across the
# wrap. Its bad input is a copy of the patched RTL whose counter stops at
# 2^32 - 1, which must fail.

SPILL_WRAP       = $(BUILD)/spill_wrap
SPILL_WRAP_SIM   = $(SIM) sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps
SPILL_WRAP_ARGS := +test=spill_wrap
SPILL_WRAP_CELLS = $(GATES_CELLS) tb/ihp_sram_2p_512x32_model.sv

# $(call spill_wrap_run,FOLDER,DESIGN FILE): the design file's RTL and bench
# under the wrap top
define spill_wrap_run
	@rm -rf $(1); mkdir -p $(1)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    $(2) > $(1)/design_files.txt
	@printf '%s\n' +define+FUNCTIONAL -nospecify $(SPILL_WRAP_CELLS) $$(cat $(1)/design_files.txt) \
	    $(EC)/src/tb/hitorg_spill_wrap_tb.sv > $(1)/files.f
	@echo "[spill_wrap] $(1)"
	@period=$$($(DESIGN_PERIOD) $(2)) || exit 1; \
	status=0; $(SPILL_WRAP_SIM) -f $(1)/files.f --top hitorg_spill_wrap_tb $(SPILL_WRAP_ARGS) +period_ns=$$period \
	    > $(1)/sim.log 2>&1 || status=$$?; echo $$status > $(1)/status; \
	grep -E '^(BENCH|ERROR|NOTE)' $(1)/sim.log | tail -n 5; \
	grep -q "^NOTE test spill_wrap seed 1 period $$(printf '%.3f' $$period) ns" $(1)/sim.log \
	    || { echo "[spill_wrap] the run did not take the period $$period ns of $(2)"; echo 1 > $(1)/status; }
endef

# $(call spill_wrap_pass,FOLDER,DESIGN FILE) and $(call spill_wrap_fail,FOLDER,DESIGN FILE,ARBITER):
# the run, and the run on the copy of the design file's spill arbiter (ARBITER)
# whose counter stops at 2^32 - 1
define spill_wrap_pass
	$(call spill_wrap_run,$(1),$(2))
	@if [ "$$(cat $(1)/status)" != 0 ] || ! grep -q '^BENCH PASS$$' $(1)/sim.log; then \
	    echo "[spill_wrap] FAIL, see $(1)/sim.log"; exit 1; fi
	@echo "[spill_wrap] PASS"
endef

define spill_wrap_fail
	@rm -rf $(1)/rtl; mkdir -p $(1)/rtl
	sed 's/spill_count_q <= spill_count_q + 32.d1;/spill_count_q <= (\&spill_count_q) ? spill_count_q : spill_count_q + 32'"'"'d1;/' \
	    $(3) > $(1)/rtl/spill_arbiter.sv
	@if cmp -s $(3) $(1)/rtl/spill_arbiter.sv; then \
	    echo "[spill_wrap] the bad input is the same as the good one"; exit 1; fi
	sed 's|$(3)|$(1)/rtl/spill_arbiter.sv|' $(2) > $(1)/design.json
	@if cmp -s $(2) $(1)/design.json; then \
	    echo "[spill_wrap] $(2) does not name the counter's RTL"; exit 1; fi
	$(call spill_wrap_run,$(1)/run,$(1)/design.json)
	@if [ "$$(cat $(1)/run/status)" = 0 ] && grep -q '^BENCH PASS$$' $(1)/run/sim.log; then \
	    echo "[spill_wrap] FAIL: a counter that stops at 2^32 - 1 passed"; exit 1; fi
	@grep -q 'SPILL_COUNT' $(1)/run/sim.log \
	    || { echo "[spill_wrap] FAIL: the bad input failed for another reason"; exit 1; }
	@echo "[spill_wrap] PASS: a counter that stops at 2^32 - 1 fails"
endef

.PHONY: spill-wrap spill-wrap-bad spill-wrap-g125 spill-wrap-g125-bad

spill-wrap: $(EC)/src/design.json
	$(call spill_wrap_pass,$(SPILL_WRAP),$(EC)/src/design.json)

spill-wrap-bad: $(EC)/src/design.json
	$(call spill_wrap_fail,$(SPILL_WRAP)_bad,$(EC)/src/design.json,$(EC)/src/rtl/spill_arbiter.sv)

# The 125 MHz grade's sources, clk at 8.000 ns from its design file
spill-wrap-g125: $(G125)/src/design.json
	$(call spill_wrap_pass,$(SPILL_WRAP)_g125,$(G125)/src/design.json)

spill-wrap-g125-bad: $(G125)/src/design.json
	$(call spill_wrap_fail,$(SPILL_WRAP)_g125_bad,$(G125)/src/design.json,$(R14)/src/rtl/spill_arbiter.sv)
