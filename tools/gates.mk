# ==============================================================================
# gates.mk
# Gate-level simulations of the final netlists
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The final netlists as they stand. No prerequisite names them, so a run never
# rebuilds a level that a sign-off run may be reading. A missing input fails.
GATES            = $(BUILD)/gates
GATES_BENCH     := tests/gates
GATES_TOP       ?= $(BUILD)/hitorg/final.v
GATES_PAIR      ?= $(BUILD)/layer_pair/layer_pair.v
GATES_TOP_CHAINS   = $(BUILD)/hitorg/reports/9_finish_chains.txt $(BUILD)/hitorg/scan_chains.txt
GATES_PAIR_CHAINS  = $(BUILD)/layer_pair/reports/9_fill_chains.txt $(BUILD)/layer_pair/scan_chains.txt
GATES_TOP_ORDER    = $(lastword $(GATES_TOP_CHAINS))
GATES_PAIR_ORDER   = $(lastword $(GATES_PAIR_CHAINS))

# APB ID, TAP IDCODE and STATUS at rest and after a passing run of each
# release's top, as 8 lower-case hex digits. The MBIST run expects the values
# of the top under test, and its -bad runs are given the other release's.
# Releases 1.0 to 1.2 share their STATUS values, so a STATUS -bad run on
# them is given release 1.3's. The 256-superstrip derivative has IDs of its
# own and release 1.3's STATUS values, and its -bad runs take release 1.3's
# IDs.
HITORG_ID                 := 48490001
HITORG_IDCODE             := 10484001
ECO_SPILL_COUNT_ID        := 48490002
ECO_SPILL_COUNT_IDCODE    := 20484001
IDLE_STATUS_ID            := 48490003
IDLE_STATUS_IDCODE        := 30484001
S256_ID                   := 48491003
S256_IDCODE               := 10485001
HITORG_STATUS_REST        := 00000000
HITORG_STATUS_PASSED      := 00000006
IDLE_STATUS_REST          := 00000040
IDLE_STATUS_PASSED        := 00000046
GATES_ID                   = $(HITORG_ID)
GATES_IDCODE               = $(HITORG_IDCODE)
GATES_STATUS_REST          = $(HITORG_STATUS_REST)
GATES_STATUS_PASSED        = $(HITORG_STATUS_PASSED)
GATES_OTHER_ID             = $(ECO_SPILL_COUNT_ID)
GATES_OTHER_IDCODE         = $(ECO_SPILL_COUNT_IDCODE)
GATES_OTHER_STATUS_REST    = $(IDLE_STATUS_REST)
GATES_OTHER_STATUS_PASSED  = $(IDLE_STATUS_PASSED)

# With GATES_SPARES set, the reset run also reads every spare flop of the
# netlists, which must hold 0.
GATES_SPARES    ?=

GATES_KIT       := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
GATES_CELLS     := $(GATES_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(GATES_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATES_SRAM      := $(GATES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
GATES_SRAM_CORE ?= $(GATES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------

# poppy in four states, every register starting unknown, with the kit's cell
# models and no cell timing. The SRAM wrapper's timed view takes its inputs
# through the specify block, so the functional view is used.
GATES_THREADS   := 3
GATES_SIM        = $(SIM) sim --threads $(GATES_THREADS) --build-threads $(GATES_THREADS) --seed 1
GATES_OPTIONS   := +define+FUNCTIONAL -nospecify

# A speed grade's clock half periods (+define+GATES_CLK_HALF=NS and the pclk
# and tck ones); empty gives the benches' own, the 117.6 MHz part's.
GATES_CLOCKS    ?=

comma := ,

# Warnings about the netlists' own names, where a buffer and its net share one
GATES_QUIET     := names an instance and a net|^poppy: warning: [0-9]+ more like

# $(call gates_sim,RUN,BENCH TOP,BENCH FILES,TOP NETLIST,PARTITION NETLIST,SRAM CORE,ARGUMENT FILE)
define gates_sim
	@mkdir -p $(GATES)/$(1)
	@for file in $(GATES_CELLS) $(6) $(GATES_SRAM) $(5) $(4) $(3) $(7); do \
	    test -f $$file || { echo "[gates] $(1): $$file is missing"; exit 1; }; \
	done
	@printf '%s\n' $(GATES_OPTIONS) $(GATES_CLOCKS) $(abspath $(GATES_CELLS) $(6) $(GATES_SRAM) $(5) $(4) $(3)) \
	    > $(GATES)/$(1)/files.f
	@echo "[gates] $(1): $(2) on $(strip $(4) $(5)), SRAM core $(6)"
	@start=$$(date +%s); status=0; \
	$(GATES_SIM) -f $(GATES)/$(1)/files.f $(if $(7),-f $(7)) --top $(2) \
	    > $(GATES)/$(1)/sim.log 2>&1 || status=$$?; \
	echo $$status > $(GATES)/$(1)/status; \
	grep -Ev '$(GATES_QUIET)' $(GATES)/$(1)/sim.log | sed 's/^/    /' || true; \
	echo "[gates] $(1): simulator exit $$status in $$(( $$(date +%s) - start )) s" \
	    | tee $(GATES)/$(1)/result.txt
endef

# $(call gates_pass,RUN,PASS LINE): exit 0, the pass line and no error
define gates_pass
	@if [ "$$(cat $(GATES)/$(1)/status)" != 0 ] || ! grep -q '^$(2)$$' $(GATES)/$(1)/sim.log \
	        || grep -q '^ERROR' $(GATES)/$(1)/sim.log; then \
	    echo "[gates] $(1) FAILED, see $(GATES)/$(1)/sim.log" | tee -a $(GATES)/$(1)/result.txt; exit 1; \
	fi
	@echo "[gates] $(1) passed" | tee -a $(GATES)/$(1)/result.txt
endef

# $(call gates_fail,RUN,FINDING[,SECOND FINDING]): a bad input must fail with
# each named finding
define gates_fail
	@if [ "$$(cat $(GATES)/$(1)/status)" = 0 ] || ! grep -Eq '$(2)' $(GATES)/$(1)/sim.log$(if $(3), \
	        || ! grep -Eq '$(3)' $(GATES)/$(1)/sim.log); then \
	    echo "[gates] $(1): the bad input was not caught as expected ($(2)$(if $(3), and $(3)))" \
	        | tee -a $(GATES)/$(1)/result.txt; exit 1; \
	fi
	@echo "[gates] $(1): the bad input fails as expected" | tee -a $(GATES)/$(1)/result.txt
endef

# $(call gates_ids,RUN,ID,IDCODE,STATUS AT REST,STATUS PASSED): plusargs file
# of the expected IDs and STATUS values
define gates_ids
	@mkdir -p $(GATES)/$(1)
	@for value in '$(2)' '$(3)' '$(4)' '$(5)'; do \
	    [[ $$value =~ ^[0-9a-f]{8}$$ ]] || { echo "[gates] $(1): value '$$value' is not 8 lower-case hex digits"; exit 1; }; \
	done
	@printf '+block_id=%s\n+idcode=%s\n+status_rest=%s\n+status_passed=%s\n' $(2) $(3) $(4) $(5) > $(GATES)/$(1)/ids.f
endef

.PHONY: gates gates-bad scan-flush reset-x mbist-gates scan-flush-bad reset-x-bad mbist-gates-bad \
        mbist-ids-bad scan-capture scan-capture-bad macro-pins macro-pins-bad spill-pins spill-pin-faults \
        spill-pins-bad scan-flush-chains-bad gates-eco gates-eco-bad reset-x-spare-bad gates-spares \
        gates-spares-bad mbist-status-bad mbist-idle-bad gates-idle gates-idle-bad

gates: scan-flush scan-capture reset-x mbist-gates macro-pins spill-pins spill-pin-faults

gates-bad: scan-flush-bad scan-capture-bad reset-x-bad mbist-gates-bad mbist-ids-bad macro-pins-bad spill-pins-bad

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------

SCAN_FLUSH_FILES := $(GATES_BENCH)/gate_tap.sv $(GATES_BENCH)/scan_flush_tb.sv

scan-flush:
	@mkdir -p $(GATES)/scan_flush
	python3 $(GATES_BENCH)/chain_lengths.py $(GATES_TOP_CHAINS) $(GATES_PAIR_CHAINS) \
	    $(GATES)/scan_flush/lengths.f
	$(call gates_sim,scan_flush,scan_flush_tb,$(SCAN_FLUSH_FILES),$(GATES_TOP),$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/scan_flush/lengths.f)
	$(call gates_pass,scan_flush,SCAN FLUSH PASS)

# Chain 5 skips one top flop: its third flop takes the second flop's scan
# input, so the chain is one flop short.
scan-flush-bad:
	@mkdir -p $(GATES)/scan_flush_bad
	python3 $(GATES_BENCH)/chain_lengths.py $(GATES_TOP_CHAINS) $(GATES_PAIR_CHAINS) \
	    $(GATES)/scan_flush_bad/lengths.f
	@skipped=$$(awk '$$1 == "scan_in[5]" { print $$3 }' $(GATES_TOP_ORDER)); \
	next=$$(awk '$$1 == "scan_in[5]" { print $$4 }' $(GATES_TOP_ORDER)); \
	python3 $(GATES_BENCH)/rewire.py $(GATES_TOP) $(GATES)/scan_flush_bad/final.v \
	    --instance "$$next" --pin SCD --like "$$skipped"
	$(call gates_sim,scan_flush_bad,scan_flush_tb,$(SCAN_FLUSH_FILES),$(GATES)/scan_flush_bad/final.v,$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/scan_flush_bad/lengths.f)
	$(call gates_fail,scan_flush_bad,chain 5: length [0-9]+$(comma) expected [0-9]+)

# The other release's chain files with this netlist: every chain whose length
# the ECO changed must differ. A top's chain report counts its own partition's
# chains, so a release whose partition chains differ from this one's (the
# derivative's) names that partition's files as well.
GATES_OTHER_PAIR_CHAINS = $(GATES_PAIR_CHAINS)

scan-flush-chains-bad:
	@test -n "$(GATES_OTHER_TOP_CHAINS)" \
	    || { echo "[gates] scan_flush_chains_bad: GATES_OTHER_TOP_CHAINS names no chain files"; exit 1; }
	@mkdir -p $(GATES)/scan_flush_chains_bad
	python3 $(GATES_BENCH)/chain_lengths.py $(GATES_OTHER_TOP_CHAINS) $(GATES_OTHER_PAIR_CHAINS) \
	    $(GATES)/scan_flush_chains_bad/lengths.f
	$(call gates_sim,scan_flush_chains_bad,scan_flush_tb,$(SCAN_FLUSH_FILES),$(GATES_TOP),$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/scan_flush_chains_bad/lengths.f)
	$(call gates_fail,scan_flush_chains_bad,chain [0-9]+: length [0-9]+$(comma) expected [0-9]+)

# ------------------------------------------------------------------------------
# Scan capture with the BIST pins watched
# ------------------------------------------------------------------------------

SCAN_CAPTURE_FILES := $(GATES_BENCH)/gate_tap.sv $(GATES_BENCH)/bist_pin_monitor.sv \
                      $(GATES_BENCH)/scan_capture_tb.sv

# The load sets every collar's en_q and men_q, so a wrapper that lets them
# through in test mode drives the macro's BIST pins.
scan-capture:
	@mkdir -p $(GATES)/scan_capture
	python3 $(GATES_BENCH)/collar_load.py $(GATES_TOP_ORDER) $(GATES_PAIR_ORDER) $(GATES)/scan_capture \
	    > $(GATES)/scan_capture/collar_load.txt
	$(call gates_sim,scan_capture,scan_capture_tb,$(SCAN_CAPTURE_FILES),$(GATES_TOP),$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/scan_capture/collar_load.f)
	$(call gates_pass,scan_capture,SCAN CAPTURE PASS)

# The BIST enables of u_sram_l0_0 come straight from its collar, as if the
# wrapper had no test mode gate, in every partition.
scan-capture-bad:
	@mkdir -p $(GATES)/scan_capture_bad
	python3 $(GATES_BENCH)/collar_load.py $(GATES_TOP_ORDER) $(GATES_PAIR_ORDER) $(GATES)/scan_capture_bad \
	    > $(GATES)/scan_capture_bad/collar_load.txt
	cp $(GATES_PAIR) $(GATES)/scan_capture_bad/layer_pair.v
	for pin in A_BIST_EN B_BIST_EN A_BIST_MEN B_BIST_MEN; do \
	    case $$pin in *_MEN) register=men_q ;; *) register=en_q ;; esac; \
	    python3 $(GATES_BENCH)/rewire.py $(GATES)/scan_capture_bad/layer_pair.v $(GATES)/scan_capture_bad/layer_pair.v \
	        --instance u_sram_l0_0.u_macro --pin $$pin --net "\\g_collar[0].u_collar.$$register" || exit 1; \
	done
	$(call gates_sim,scan_capture_bad,scan_capture_tb,$(SCAN_CAPTURE_FILES),$(GATES_TOP),$(GATES)/scan_capture_bad/layer_pair.v,$(GATES_SRAM_CORE),$(GATES)/scan_capture_bad/collar_load.f)
	$(call gates_fail,scan_capture_bad,macro u_pair0\.u_sram_l0_0\.u_macro: A_BIST_EN is [1x] in test mode)

# ------------------------------------------------------------------------------
# Control outputs after reset
# ------------------------------------------------------------------------------

# $(call spare_flops,RUN,TOP NETLIST,PARTITION NETLIST): the spare flops'
# Q pins and the options that give them to the reset bench
define spare_flops
	@mkdir -p $(GATES)/$(1)
	python3 $(GATES_BENCH)/spare_flops.py taps $(2) $(3) $(GATES)/$(1)/spare_flops.svh
	@printf '%s\n' +define+SPARE_FLOPS +incdir+$(abspath $(GATES)/$(1)) > $(GATES)/$(1)/spare_flops.f
endef

# $(call spare_options,RUN): the options file, with GATES_SPARES set
spare_options = $(if $(GATES_SPARES),$(GATES)/$(1)/spare_flops.f)

reset-x:
	$(if $(GATES_SPARES),$(call spare_flops,reset_x,$(GATES_TOP),$(GATES_PAIR)))
	$(call gates_sim,reset_x,reset_x_tb,$(GATES_BENCH)/reset_x_tb.sv,$(GATES_TOP),$(GATES_PAIR),$(GATES_SRAM_CORE),$(call spare_options,reset_x))
	$(call gates_pass,reset_x,RESET X PASS)

# The ready register of local layer 0 takes its reset from a net that nothing
# drives, in every partition.
reset-x-bad:
	@mkdir -p $(GATES)/reset_x_bad
	python3 $(GATES_BENCH)/rewire.py $(GATES_PAIR) $(GATES)/reset_x_bad/layer_pair.v \
	    --instance 'g_layer[0].u_hit_writer.hit_ready_q$$_DFF_PN0_' --pin RESET_B --free
	$(if $(GATES_SPARES),$(call spare_flops,reset_x_bad,$(GATES_TOP),$(GATES)/reset_x_bad/layer_pair.v))
	$(call gates_sim,reset_x_bad,reset_x_tb,$(GATES_BENCH)/reset_x_tb.sv,$(GATES_TOP),$(GATES)/reset_x_bad/layer_pair.v,$(GATES_SRAM_CORE),$(call spare_options,reset_x_bad))
	$(call gates_fail,reset_x_bad,hit_ready\[0\] is unknown)

# The first flop of the top's spare group 1 takes its reset from the group's
# tiehi, so it is never reset and, with its clock tied low, stays unknown.
reset-x-spare-bad:
	@mkdir -p $(GATES)/reset_x_spare_bad
	python3 $(GATES_BENCH)/spare_flops.py tie-high $(GATES_TOP) $(GATES)/reset_x_spare_bad/final.v --group 1
	$(call spare_flops,reset_x_spare_bad,$(GATES)/reset_x_spare_bad/final.v,$(GATES_PAIR))
	$(call gates_sim,reset_x_spare_bad,reset_x_tb,$(GATES_BENCH)/reset_x_tb.sv,$(GATES)/reset_x_spare_bad/final.v,$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/reset_x_spare_bad/spare_flops.f)
	$(call gates_fail,reset_x_spare_bad,spare flop spare_g1_dff0 Q is x in,spare flops [0-9]+$(comma) 1 not 0)

# ------------------------------------------------------------------------------
# MBIST
# ------------------------------------------------------------------------------

MBIST_GATES_FILES := $(GATES_BENCH)/gate_tap.sv $(GATES_BENCH)/mbist_gates_tb.sv

mbist-gates:
	$(call gates_ids,mbist,$(GATES_ID),$(GATES_IDCODE),$(GATES_STATUS_REST),$(GATES_STATUS_PASSED))
	$(call gates_sim,mbist,mbist_gates_tb,$(MBIST_GATES_FILES),$(GATES_TOP),$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/mbist/ids.f)
	$(call gates_pass,mbist,MBIST GATES PASS)

# Bit 5 of word 165 of u_pair2.u_sram_l1_0 (macro 10) stuck at 0
mbist-gates-bad:
	@mkdir -p $(GATES)/mbist_bad
	python3 $(GATES_BENCH)/stuck_sram.py $(GATES_SRAM_CORE) $(GATES)/mbist_bad/sram_core.v \
	    --instance u_pair2.u_sram_l1_0 --address 165 --bit 5 --value 0
	$(call gates_ids,mbist_bad,$(GATES_ID),$(GATES_IDCODE),$(GATES_STATUS_REST),$(GATES_STATUS_PASSED))
	$(call gates_sim,mbist_bad,mbist_gates_tb,$(MBIST_GATES_FILES),$(GATES_TOP),$(GATES_PAIR),$(GATES)/mbist_bad/sram_core.v,$(GATES)/mbist_bad/ids.f)
	$(call gates_fail,mbist_bad,MBIST_FAIL 0x00000400)

# The other release's ID and IDCODE: both reads must be found wrong.
mbist-ids-bad:
	$(call gates_ids,mbist_ids_bad,$(GATES_OTHER_ID),$(GATES_OTHER_IDCODE),$(GATES_STATUS_REST),$(GATES_STATUS_PASSED))
	$(call gates_sim,mbist_ids_bad,mbist_gates_tb,$(MBIST_GATES_FILES),$(GATES_TOP),$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/mbist_ids_bad/ids.f)
	$(call gates_fail,mbist_ids_bad,IDCODE read 0x$(GATES_IDCODE)$(comma) expected 0x$(GATES_OTHER_IDCODE),ID \(0x000\) read 0x$(GATES_ID)$(comma) error 0$(comma) expected 0x$(GATES_OTHER_ID))

# The other release's STATUS values: the reads at rest and after the APB run
# must be found wrong.
mbist-status-bad:
	$(call gates_ids,mbist_status_bad,$(GATES_ID),$(GATES_IDCODE),$(GATES_OTHER_STATUS_REST),$(GATES_OTHER_STATUS_PASSED))
	$(call gates_sim,mbist_status_bad,mbist_gates_tb,$(MBIST_GATES_FILES),$(GATES_TOP),$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/mbist_status_bad/ids.f)
	$(call gates_fail,mbist_status_bad,STATUS at rest \(0x008\) read 0x$(GATES_STATUS_REST)$(comma) error 0$(comma) expected 0x$(GATES_OTHER_STATUS_REST),APB run: STATUS 0x$(GATES_STATUS_PASSED)$(comma) expected 0x$(GATES_OTHER_STATUS_PASSED))

# The event sequencer's idle register takes a constant 1, so STATUS.idle
# reads 1 under traffic. Only a top with STATUS.idle can show it.
GATES_IDLE_FLOP := u_event_sequencer.idle_q$$_DFF_PP0_

mbist-idle-bad:
	@mkdir -p $(GATES)/mbist_idle_bad
	python3 $(GATES_BENCH)/rewire.py $(GATES_TOP) $(GATES)/mbist_idle_bad/final.v \
	    --instance '$(GATES_IDLE_FLOP)' --pin D --net "1'b1"
	$(call gates_ids,mbist_idle_bad,$(GATES_ID),$(GATES_IDCODE),$(GATES_STATUS_REST),$(GATES_STATUS_PASSED))
	$(call gates_sim,mbist_idle_bad,mbist_gates_tb,$(MBIST_GATES_FILES),$(GATES)/mbist_idle_bad/final.v,$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/mbist_idle_bad/ids.f)
	$(call gates_fail,mbist_idle_bad,STATUS under traffic \(0x008\) read 0x$(GATES_STATUS_PASSED)$(comma) error 0$(comma) expected 0x[0-9a-f]{8})

# ------------------------------------------------------------------------------
# Macro functional pins
# ------------------------------------------------------------------------------

# The good machine runs the generated patterns on the partition netlist and
# checks the intended pin values and the captured read data. Each fault then
# runs in its own netlist copy, one thread a copy, and is detected by a 0 or 1
# at scan_out where the good machine shows the other value. Both machines run
# once with the macro arrays all 0 and once all 1, and a fault counts only if
# both runs detect it.
MACRO_PINS_BENCH  := $(GATES_BENCH)/macro_pins_tb.sv
MACRO_PIN_FAULTS  := tests/cases/macro_pin_faults.txt
MACRO_PIN_COUNT   := 212
MACRO_PIN_JOBS    := 4
MACRO_PIN_SIM      = $(SIM) sim --threads 1 --build-threads 1 --seed 1

# $(call macro_pin_good,RUN,BACKGROUND)
define macro_pin_good
	@mkdir -p $(GATES)/$(1)/good_$(2)
	@{ cat $(GATES)/$(1)/patterns.f; echo +background=$(2); \
	   echo +response=$(abspath $(GATES)/$(1)/good_$(2)/response.txt); } > $(GATES)/$(1)/good_$(2)/run.f
	$(call gates_sim,$(1)/good_$(2),macro_pins_tb,$(MACRO_PINS_BENCH),$(GATES_PAIR),,$(GATES_SRAM_CORE),$(GATES)/$(1)/good_$(2)/run.f)
	$(call gates_pass,$(1)/good_$(2),MACRO PINS PASS)
endef

# $(call macro_pin_campaign,RUN,PATTERN OPTIONS)
define macro_pin_campaign
	@mkdir -p $(GATES)/$(1)
	python3 $(GATES_BENCH)/macro_patterns.py $(GATES_PAIR) $(GATES_PAIR_ORDER) $(GATES)/$(1) $(2) \
	    > $(GATES)/$(1)/patterns.log
	$(call macro_pin_good,$(1),0)
	$(call macro_pin_good,$(1),1)
	python3 $(GATES_BENCH)/pin_faults.py $(MACRO_PIN_FAULTS) list > $(GATES)/$(1)/faults.txt
	@grep -vxF '$(abspath $(GATES_PAIR))' $(GATES)/$(1)/good_0/files.f > $(GATES)/$(1)/faults.f
	@rm -rf $(GATES)/$(1)/faults
	@start=$$(date +%s); \
	xargs -P $(MACRO_PIN_JOBS) -L 1 sh -c ' \
	    folder=$(GATES)/$(1)/faults/$$0; mkdir -p $$folder; \
	    python3 $(GATES_BENCH)/stuck_pin.py $(GATES_PAIR) $$folder/layer_pair.v \
	        --instance $$1.u_macro --pin $$2 --bit $$3 --value $$4 > $$folder/stuck.txt || exit 255; \
	    for background in 0 1; do \
	        status=0; \
	        $(MACRO_PIN_SIM) -f $(GATES)/$(1)/faults.f $$folder/layer_pair.v -f $(GATES)/$(1)/patterns.f \
	            +background=$$background +good=$(abspath $(GATES)/$(1))/good_$$background/response.txt \
	            --top macro_pins_tb > $$folder/sim_$$background.log 2>&1 || status=$$?; \
	        echo $$status > $$folder/status_$$background; \
	    done; \
	    rm -f $$folder/layer_pair.v' < $(GATES)/$(1)/faults.txt; \
	echo "[gates] $(1): $$(wc -l < $(GATES)/$(1)/faults.txt) faulty copies in $$(( $$(date +%s) - start )) s" \
	    | tee $(GATES)/$(1)/result.txt
	@status=0; python3 $(GATES_BENCH)/pin_faults.py $(MACRO_PIN_FAULTS) report $(GATES)/$(1)/faults \
	    --expected $(MACRO_PIN_COUNT) > $(GATES)/$(1)/faults.rpt || status=$$?; \
	sed 's/^/    /' $(GATES)/$(1)/faults.rpt; echo $$status > $(GATES)/$(1)/faults.status
endef

# Every listed fault must be detected, except those that the case list names
# with their reason, and a listed miss that is detected fails too.
macro-pins:
	$(call macro_pin_campaign,macro_pins,)
	@if [ "$$(cat $(GATES)/macro_pins/faults.status)" != 0 ] \
	        || ! grep -q '^MACRO PIN FAULTS PASS$$' $(GATES)/macro_pins/faults.rpt; then \
	    echo "[gates] macro_pins FAILED, see $(GATES)/macro_pins/faults.rpt" | tee -a $(GATES)/macro_pins/result.txt; \
	    exit 1; \
	fi
	@echo "[gates] macro_pins: faults passed" | tee -a $(GATES)/macro_pins/result.txt

# Patterns without the port B reads observe no write, so the faults on port A
# go undetected and the count must fail.
macro-pins-bad:
	$(call macro_pin_campaign,macro_pins_bad,--no-reads)
	@if [ "$$(cat $(GATES)/macro_pins_bad/faults.status)" = 0 ] \
	        || ! grep -q 'u_sram_l0_0-A_ADDR-0-sa0: missed and not listed' $(GATES)/macro_pins_bad/faults.rpt; then \
	    echo "[gates] macro_pins_bad: the bad input was not caught as expected" \
	        | tee -a $(GATES)/macro_pins_bad/result.txt; \
	    exit 1; \
	fi
	@echo "[gates] macro_pins_bad: the bad input fails as expected" | tee -a $(GATES)/macro_pins_bad/result.txt

# ------------------------------------------------------------------------------
# Spill store functional pins
# ------------------------------------------------------------------------------

# The partition macros' method applied to u_spill_arbiter.u_store. A fault
# goes into a copy of the top netlist only, and every run links the same
# partition netlist. A run at one thread still takes about 1.6 cores, so four
# jobs load about six.
SPILL_PINS_BENCH  := $(GATES_BENCH)/gate_tap.sv $(GATES_BENCH)/spill_pins_tb.sv
SPILL_PIN_FAULTS  := tests/cases/spill_pin_faults.txt
SPILL_PIN_COUNT   := 170
SPILL_PIN_JOBS    := 4

# $(call spill_pin_good,RUN,BACKGROUND)
define spill_pin_good
	@mkdir -p $(GATES)/$(1)/good_$(2)
	@{ cat $(GATES)/$(1)/patterns.f; echo +background=$(2); \
	   echo +response=$(abspath $(GATES)/$(1)/good_$(2)/response.txt); } > $(GATES)/$(1)/good_$(2)/run.f
	$(call gates_sim,$(1)/good_$(2),spill_pins_tb,$(SPILL_PINS_BENCH),$(GATES_TOP),$(GATES_PAIR),$(GATES_SRAM_CORE),$(GATES)/$(1)/good_$(2)/run.f)
	$(call gates_pass,$(1)/good_$(2),SPILL PINS PASS)
endef

# What lets the spill store's port B read: the registered spill_ready up to
# release 1.3, a free output buffer entry from release 1.4 (buffer)
GATES_SPILL_READ ?= ready

# $(call spill_pin_patterns,RUN,PATTERN OPTIONS)
define spill_pin_patterns
	@mkdir -p $(GATES)/$(1)
	python3 $(GATES_BENCH)/spill_patterns.py $(GATES_TOP) $(GATES_TOP_ORDER) $(GATES_PAIR_ORDER) \
	    $(GATES)/$(1) --cases $(SPILL_PIN_FAULTS) --read-side $(GATES_SPILL_READ) $(2)
	$(call spill_pin_good,$(1),0)
	$(call spill_pin_good,$(1),1)
endef

# $(call spill_pin_campaign,RUN,FAULT FILTER)
define spill_pin_campaign
	python3 $(GATES_BENCH)/pin_faults.py $(SPILL_PIN_FAULTS) list | grep -E '$(or $(2),.)' > $(GATES)/$(1)/faults.txt
	@grep -vxF '$(abspath $(GATES_TOP))' $(GATES)/$(1)/good_0/files.f > $(GATES)/$(1)/faults.f
	@rm -rf $(GATES)/$(1)/faults
	@start=$$(date +%s); \
	xargs -P $(SPILL_PIN_JOBS) -L 1 sh -c ' \
	    folder=$(GATES)/$(1)/faults/$$0; mkdir -p $$folder; \
	    python3 $(GATES_BENCH)/stuck_pin.py $(GATES_TOP) $$folder/final.v \
	        --instance $$1.u_macro --pin $$2 --bit $$3 --value $$4 > $$folder/stuck.txt || exit 255; \
	    for background in 0 1; do \
	        status=0; \
	        $(MACRO_PIN_SIM) -f $(GATES)/$(1)/faults.f $$folder/final.v -f $(GATES)/$(1)/patterns.f \
	            +background=$$background +good=$(abspath $(GATES)/$(1))/good_$$background/response.txt \
	            --top spill_pins_tb > $$folder/sim_$$background.log 2>&1 || status=$$?; \
	        echo $$status > $$folder/status_$$background; \
	    done; \
	    rm -f $$folder/final.v' < $(GATES)/$(1)/faults.txt; \
	echo "[gates] $(1): $$(wc -l < $(GATES)/$(1)/faults.txt) faulty copies in $$(( $$(date +%s) - start )) s" \
	    | tee -a $(GATES)/$(1)/result.txt
	@status=0; python3 $(GATES_BENCH)/pin_faults.py $(SPILL_PIN_FAULTS) report $(GATES)/$(1)/faults \
	    --expected $(SPILL_PIN_COUNT) > $(GATES)/$(1)/faults.rpt || status=$$?; \
	sed 's/^/    /' $(GATES)/$(1)/faults.rpt; echo $$status > $(GATES)/$(1)/faults.status
endef

spill-pins:
	$(call spill_pin_patterns,spill_pins,)

# Every listed fault must be detected, except those that the case list names
# with their reason, and a listed miss that is detected fails too.
spill-pin-faults: spill-pins
	$(call spill_pin_campaign,spill_pins)
	@if [ "$$(cat $(GATES)/spill_pins/faults.status)" != 0 ] \
	        || ! grep -q '^MACRO PIN FAULTS PASS$$' $(GATES)/spill_pins/faults.rpt; then \
	    echo "[gates] spill_pins FAILED, see $(GATES)/spill_pins/faults.rpt" | tee -a $(GATES)/spill_pins/result.txt; \
	    exit 1; \
	fi
	@echo "[gates] spill_pins: faults passed" | tee -a $(GATES)/spill_pins/result.txt

# Patterns that keep spill_ready low through the capture never read port B,
# so the faults on port A go undetected and the count must fail. The address
# faults alone are run, which is enough to show it.
spill-pins-bad:
	$(call spill_pin_patterns,spill_pins_bad,--no-reads)
	$(call spill_pin_campaign,spill_pins_bad,A_ADDR)
	@if [ "$$(cat $(GATES)/spill_pins_bad/faults.status)" = 0 ] \
	        || ! grep -q 'u_spill_arbiter.u_store-A_ADDR-0-sa0: missed and not listed' \
	            $(GATES)/spill_pins_bad/faults.rpt; then \
	    echo "[gates] spill_pins_bad: the bad input was not caught as expected" \
	        | tee -a $(GATES)/spill_pins_bad/result.txt; \
	    exit 1; \
	fi
	@echo "[gates] spill_pins_bad: the bad input fails as expected" | tee -a $(GATES)/spill_pins_bad/result.txt

# ------------------------------------------------------------------------------
# Release 1.1 top
# ------------------------------------------------------------------------------

# Every run above, on the ECO's top with its own chain files and IDs, in a
# folder of its own. The partition netlist is release 1.0's.
ECO_GATES_TOP        = $(BUILD)/eco_spill_count/final.v
ECO_GATES_TOP_CHAINS = $(BUILD)/eco_spill_count/reports/eco_chains.txt $(BUILD)/eco_spill_count/scan_chains.txt
ECO_GATES            = $(BUILD)/gates_eco

ECO_GATES_SET = GATES_TOP=$(ECO_GATES_TOP) GATES_TOP_CHAINS="$(ECO_GATES_TOP_CHAINS)" GATES=$(ECO_GATES) \
                GATES_ID=$(ECO_SPILL_COUNT_ID) GATES_IDCODE=$(ECO_SPILL_COUNT_IDCODE) \
                GATES_OTHER_ID=$(HITORG_ID) GATES_OTHER_IDCODE=$(HITORG_IDCODE) \
                GATES_OTHER_TOP_CHAINS="$(BUILD)/hitorg/reports/9_finish_chains.txt $(BUILD)/hitorg/scan_chains.txt"

# $(call eco_gates_inputs): the ECO's netlist and chain files must exist
define eco_gates_inputs
	@for file in $(ECO_GATES_TOP) $(ECO_GATES_TOP_CHAINS); do \
	    test -f $$file || { echo "[gates] $$file is missing, so the ECO's top cannot be run"; exit 1; }; \
	done
endef

gates-eco:
	$(call eco_gates_inputs)
	$(MAKE) --no-print-directory gates $(ECO_GATES_SET)

# Release 1.0's chain files on the ECO's netlist are a bad input of their own,
# since the ECO changes chain lengths.
gates-eco-bad:
	$(call eco_gates_inputs)
	$(MAKE) --no-print-directory gates-bad scan-flush-chains-bad $(ECO_GATES_SET)

# ------------------------------------------------------------------------------
# Release 1.2 levels
# ------------------------------------------------------------------------------

# Every run above on both levels with their spare cells, the top's chain
# files and IDs being release 1.1's. The spare stage keeps the partition's
# stitch order, so release 1.0's is read beside the 1.2 chain report.
SPARES_GATES_TOP         = $(BUILD)/spares/hitorg/final.v
SPARES_GATES_PAIR        = $(BUILD)/spares/layer_pair/layer_pair.v
SPARES_GATES_TOP_CHAINS  = $(BUILD)/spares/hitorg/reports/eco_chains.txt $(BUILD)/spares/hitorg/scan_chains.txt
SPARES_GATES_PAIR_CHAINS = $(BUILD)/spares/layer_pair/reports/9_fill_chains.txt $(BUILD)/layer_pair/scan_chains.txt
SPARES_GATES             = $(BUILD)/gates_spares

SPARES_GATES_SET = GATES_TOP=$(SPARES_GATES_TOP) GATES_PAIR=$(SPARES_GATES_PAIR) \
                   GATES_TOP_CHAINS="$(SPARES_GATES_TOP_CHAINS)" GATES_PAIR_CHAINS="$(SPARES_GATES_PAIR_CHAINS)" \
                   GATES=$(SPARES_GATES) GATES_SPARES=1 \
                   GATES_ID=$(ECO_SPILL_COUNT_ID) GATES_IDCODE=$(ECO_SPILL_COUNT_IDCODE) \
                   GATES_OTHER_ID=$(HITORG_ID) GATES_OTHER_IDCODE=$(HITORG_IDCODE) \
                   GATES_OTHER_TOP_CHAINS="$(BUILD)/hitorg/reports/9_finish_chains.txt $(BUILD)/hitorg/scan_chains.txt"

# $(call spares_gates_inputs): both levels' netlists and chain files must exist
define spares_gates_inputs
	@for file in $(SPARES_GATES_TOP) $(SPARES_GATES_PAIR) $(SPARES_GATES_TOP_CHAINS) $(SPARES_GATES_PAIR_CHAINS); do \
	    test -f $$file || { echo "[gates] $$file is missing, so release 1.2 cannot be run"; exit 1; }; \
	done
endef

gates-spares:
	$(call spares_gates_inputs)
	$(MAKE) --no-print-directory gates $(SPARES_GATES_SET)

# Release 1.0's chain files differ from the 1.2 top's as from release 1.1's,
# and a spare flop whose reset is not tied low must fail the reset run.
gates-spares-bad:
	$(call spares_gates_inputs)
	$(MAKE) --no-print-directory gates-bad scan-flush-chains-bad reset-x-spare-bad $(SPARES_GATES_SET)

# ------------------------------------------------------------------------------
# Release 1.3 top
# ------------------------------------------------------------------------------

# Every run above on the metal-only fix of the 1.2 top, with release 1.2's
# partition, chain files and spare flops. The fix adds no flop, so the chains
# are the 1.2 top's. The other release is 1.2, whose IDs are release 1.1's.
IDLE_GATES_TOP = $(BUILD)/idle_status/final.v
IDLE_GATES     = $(BUILD)/gates_idle

IDLE_GATES_SET = GATES_TOP=$(IDLE_GATES_TOP) GATES_PAIR=$(SPARES_GATES_PAIR) \
                 GATES_TOP_CHAINS="$(SPARES_GATES_TOP_CHAINS)" GATES_PAIR_CHAINS="$(SPARES_GATES_PAIR_CHAINS)" \
                 GATES=$(IDLE_GATES) GATES_SPARES=1 \
                 GATES_ID=$(IDLE_STATUS_ID) GATES_IDCODE=$(IDLE_STATUS_IDCODE) \
                 GATES_STATUS_REST=$(IDLE_STATUS_REST) GATES_STATUS_PASSED=$(IDLE_STATUS_PASSED) \
                 GATES_OTHER_ID=$(ECO_SPILL_COUNT_ID) GATES_OTHER_IDCODE=$(ECO_SPILL_COUNT_IDCODE) \
                 GATES_OTHER_STATUS_REST=$(HITORG_STATUS_REST) GATES_OTHER_STATUS_PASSED=$(HITORG_STATUS_PASSED) \
                 GATES_OTHER_TOP_CHAINS="$(BUILD)/hitorg/reports/9_finish_chains.txt $(BUILD)/hitorg/scan_chains.txt"

# $(call idle_gates_inputs): the 1.3 netlist, the 1.2 partition and the chain
# files must exist
define idle_gates_inputs
	@for file in $(IDLE_GATES_TOP) $(SPARES_GATES_PAIR) $(SPARES_GATES_TOP_CHAINS) $(SPARES_GATES_PAIR_CHAINS); do \
	    test -f $$file || { echo "[gates] $$file is missing, so release 1.3 cannot be run"; exit 1; }; \
	done
endef

# The pin fault campaigns are left out: they test the partition's macros and
# the spill store, whose logic the fix leaves alone, and they run on release
# 1.2's netlists.
gates-idle:
	$(call idle_gates_inputs)
	$(MAKE) --no-print-directory scan-flush scan-capture reset-x mbist-gates $(IDLE_GATES_SET)

# Beside release 1.2's bad inputs of these runs, release 1.2's STATUS values
# and an idle register held at 1 must fail the MBIST run.
gates-idle-bad:
	$(call idle_gates_inputs)
	$(MAKE) --no-print-directory scan-flush-bad scan-capture-bad reset-x-bad mbist-gates-bad mbist-ids-bad \
	    scan-flush-chains-bad reset-x-spare-bad mbist-status-bad mbist-idle-bad $(IDLE_GATES_SET)
