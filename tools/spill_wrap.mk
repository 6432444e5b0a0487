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
SPILL_WRAP_ARGS := +test=spill_wrap +period_ns=8.503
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
	@status=0; $(SPILL_WRAP_SIM) -f $(1)/files.f --top hitorg_spill_wrap_tb $(SPILL_WRAP_ARGS) \
	    > $(1)/sim.log 2>&1 || status=$$?; echo $$status > $(1)/status; \
	grep -E '^(BENCH|ERROR|NOTE)' $(1)/sim.log | tail -n 5
endef

.PHONY: spill-wrap spill-wrap-bad

spill-wrap: $(EC)/src/design.json
	$(call spill_wrap_run,$(SPILL_WRAP),$(EC)/src/design.json)
	@if [ "$$(cat $(SPILL_WRAP)/status)" != 0 ] || ! grep -q '^BENCH PASS$$' $(SPILL_WRAP)/sim.log; then \
	    echo "[spill_wrap] FAIL, see $(SPILL_WRAP)/sim.log"; exit 1; fi
	@echo "[spill_wrap] PASS"

spill-wrap-bad: $(EC)/src/design.json
	@rm -rf $(SPILL_WRAP)_bad/rtl; mkdir -p $(SPILL_WRAP)_bad/rtl
	sed 's/spill_count_q <= spill_count_q + 32.d1;/spill_count_q <= (\&spill_count_q) ? spill_count_q : spill_count_q + 32'"'"'d1;/' \
	    $(EC)/src/rtl/spill_arbiter.sv > $(SPILL_WRAP)_bad/rtl/spill_arbiter.sv
	@if cmp -s $(EC)/src/rtl/spill_arbiter.sv $(SPILL_WRAP)_bad/rtl/spill_arbiter.sv; then \
	    echo "[spill_wrap] the bad input is the same as the good one"; exit 1; fi
	sed 's|$(EC)/src/rtl/spill_arbiter.sv|$(SPILL_WRAP)_bad/rtl/spill_arbiter.sv|' $(EC)/src/design.json \
	    > $(SPILL_WRAP)_bad/design.json
	$(call spill_wrap_run,$(SPILL_WRAP)_bad/run,$(SPILL_WRAP)_bad/design.json)
	@if [ "$$(cat $(SPILL_WRAP)_bad/run/status)" = 0 ] && grep -q '^BENCH PASS$$' $(SPILL_WRAP)_bad/run/sim.log; then \
	    echo "[spill_wrap] FAIL: a counter that stops at 2^32 - 1 passed"; exit 1; fi
	@grep -q 'SPILL_COUNT' $(SPILL_WRAP)_bad/run/sim.log \
	    || { echo "[spill_wrap] FAIL: the bad input failed for another reason"; exit 1; }
	@echo "[spill_wrap] PASS: a counter that stops at 2^32 - 1 fails"
