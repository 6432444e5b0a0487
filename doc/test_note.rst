=====================================================
hitorg road hit organizer and retrieval unit
=====================================================

--------------------
Production test note
--------------------

1 Test features
===============

The block is tested by full scan with clock gating, through 16 chains at its
own ports, and its 17 SRAM macros by a built-in march test. Both are controlled
from an IEEE 1149.1 TAP, and MBIST can also be started from APB. All flops in
the ``clk`` and ``pclk`` domains are scan flops. The TAP's own flops are not
scanned, so the TAP stays usable while the chains shift.

2 Scan chains
=============

Each partition has four chains at its own scan ports. Top chain k runs from
``scan_in[k]`` through a share of the top's flops, through chain k mod 4 of
partition k div 4, and through a further share of the top's flops to
``scan_out[k]``. The top's flops are split so that each chain is within 5% of
the mean length. The chains are stitched in placement order after the first
global placement. They are assigned as follows.

===========  ==========================  ======================
Top chains   Partition chains            Partition
===========  ==========================  ======================
0 to 3       0 to 3                      ``u_pair0``
4 to 7       0 to 3                      ``u_pair1``
8 to 11      0 to 3                      ``u_pair2``
12 to 15     0 to 3                      ``u_pair3``
===========  ==========================  ======================

Each partition has 3,133 scan flops in four chains, and the top's own scan
flops are divided so that the 16 top chains are within 5% of their mean
length. Release 1.1 adds the 32 flops of SPILL_COUNT, which its ECO stitches
into the top chains, at most eight to a chain, each between two flops on
``clk``. The table below belongs to release 1.1 and is generated from the
chain report of the ECO. Its chains hold 1,010 to 1,019 flops, a spread of
0.89% (run R17), against 1,010 to 1,012 in release 1.0 (run R15). Release
1.2 keeps release 1.1's chains. Its spare flops (two in each spare group,
332 in the block) are on no chain and are held in reset by their tie nets,
so they read 0 and are neither shifted nor tested until a metal-only fix
puts them into service (the integration notes, section 10). Release 1.3
keeps release 1.2's chains, because its fix puts six spare gates and no
spare flop into service and touches no scan pin.

.. include:: generated/scan_chains.rst

The shift takes as many ``clk`` and ``pclk`` pulses per pattern as the
longest chain has flops.

3 Lockup latches
================

A lockup latch (``sg13g2_dllrq_1``) is placed wherever a chain changes clock
(``clk`` to ``pclk`` or back) and wherever it crosses a partition boundary.
Each partition chain ends in a latch before its ``scan_out`` port, and the top
places a latch before each partition ``scan_in`` port. The ``pclk`` flops
stand together at the start of chain 10, which has one more latch where it
changes to ``clk``, so the block holds 33 lockup latches (16 in the
partitions and 17 at the top). Release 1.1 adds none, because each new flop
sits between two flops of the same clock. The latch's ``GATE_N``
is driven by the clock of the flop before it, so it is transparent while that
clock is low and holds the shifted bit for the next half cycle. Its
``RESET_B`` is tied high.

4 Scan control
==============

``test_mode`` is high while ``SCAN_MODE`` is the current TAP instruction. It
has the following effects.

* The reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` reach the
  asynchronous resets directly and can be controlled by the tester.
* The SRAM wrappers hold every macro's ``BIST_EN`` and ``BIST_MEN`` low, and
  while ``scan_en`` is also high they hold ``A_MEN`` and ``B_MEN`` low. Shifting
  therefore never operates a macro, and ``BIST_EN`` cannot change while
  ``BIST_MEN`` is high at a capture pulse, which the macro's datasheet forbids.

``scan_en`` drives the test enable of each clock gate (``sg13g2_slgcp_1``), so
the gates are open during shift and capture cycles use the functional enables.
With ``scan_en`` low, capture cycles also operate the macros through their
functional ports, which tests the logic that drives and receives them. Section
11 gives the capture sequence for the partition macros. The capture paths are
timed at the functional periods, so capture can run at speed.

5 TAP instructions
==================

The instruction register is 4 bits long and captures 0101. The instructions
used in test are listed below, and all other codes select BYPASS.

======  ==============  ======  ==================================================
Code    Instruction     Length  Use
======  ==============  ======  ==================================================
0001    IDCODE          32      reset instruction, returns the IDCODE below
1000    MBIST_CTRL      1       Update-DR with 1 starts MBIST
1001    MBIST_STATUS    64      MBIST state and fail flags
1010    SCAN_MODE       1       ``test_mode`` high while current
1111    BYPASS          1       bypass
======  ==============  ======  ==================================================

Data registers shift least significant bit first. ``tap_tdo`` changes on the
falling edge of ``tck``, and ``tap_tdo_en`` is high only in Shift-IR and
Shift-DR.

The IDCODE and the APB ID mark the release, as follows.

=======  ===========  ===========
Release  IDCODE       APB ID
=======  ===========  ===========
1.0      0x1048_4001  0x4849_0001
1.1      0x2048_4001  0x4849_0002
1.2      0x2048_4001  0x4849_0002
1.3      0x3048_4001  0x4849_0003
1.4      0x3048_4001  0x4849_0003
2.0      0x3048_4001  0x4849_0003
2.1      0x3048_4001  0x4849_0003
=======  ===========  ===========

Release 1.2 adds spare cells and no function, so it keeps release 1.1's IDs.
Release 1.3 adds STATUS bit 6 (idle). Releases 1.4 and 2.1 keep the IDs of
releases 1.3 and 2.0, so these IDs do not tell them apart, and the tester
takes the release from the chip's own ID.

6 Scan test sequence
====================

A scan test runs the following steps.

1. With all clocks running, hold ``rst_n`` and ``presetn`` low for at least
   400 ns and ``trst_n`` for at least 1,600 ns, then release them.
2. Stop ``clk`` and ``pclk`` low, because ``test_mode`` must change only while
   they are stopped.
3. Shift 1010 into the instruction register and pass Update-IR. ``test_mode``
   rises. Take the TAP to Run-Test/Idle and hold ``tap_tms`` low. ``tck`` may
   then stop.
4. Hold ``rst_n`` and ``presetn`` high unless a pattern tests the resets.
5. Set ``scan_en`` high and shift all chains for their full length, with ``clk``
   and ``pclk`` pulsed together at 25 MHz. The bits leaving ``scan_out`` are the
   previous pattern's response. ``scan_en`` must rise at least the
   settling time below before the first shift edge of ``clk`` and ``pclk``,
   and not before the last capture edge.
6. Set ``scan_en`` low and apply the capture pulses, on ``clk`` at 117.6 MHz and
   on ``pclk`` at 50 MHz for an at-speed pattern. A pattern that writes and
   reads a macro takes three ``clk`` pulses (section 11). ``scan_en`` must fall
   at least the settling time below before the first capture edge of ``clk``
   and ``pclk``, and not before the last shift edge.
7. Repeat from step 5 for each pattern.
8. Leave by asserting ``trst_n`` or loading ``IDCODE``, which lowers
   ``test_mode``, then reset the block as in step 1 before functional use.

The settling time of steps 5 and 6 is 11.4 ns for releases 1.4 and 2.1 and
13.2 ns for release 3.0, whose larger die gives ``scan_en`` a longer tree.
It comes from flat timing in scan shift at the slow corner, which times
``scan_en`` against its 18 ns budget, counted from the registers' mean clock
arrival: release 1.4 needs 11.35 ns and release 2.1 10.94 ns (run R29), and
release 3.0 13.15 ns (run R30). The sign-off of the releases before 1.4 and
2.1 did not time ``scan_en`` (the integration notes, section 12.2).

7 MBIST from APB
================

MBIST runs on all 17 macros at once, at speed, and must end within 12,000
``clk`` cycles. The block must be idle at an event boundary, which holds right
after a reset. A run from APB takes the following steps.

1. With all clocks running, hold ``rst_n`` and ``presetn`` low for at least
   400 ns, release them and wait 8 ``pclk`` cycles.
2. Read ID (0x000). It returns the APB ID of the release (section 5).
3. Read STATUS (0x008). It returns 0x0000_0000, or 0x0000_0040 (idle) in
   release 1.3.
4. Write 0x0000_0001 to CONTROL (0x004). The cycle count starts.
5. Read STATUS back to back. It returns 0x0000_0001 (busy) until the run
   ends, or 0x0000_0041 (busy and idle) in release 1.3 and later.
6. The first read with busy clear ends the count. A passing block then reads
   as below.

The expected results of a passing run are as follows.

=============  ========================  =====================================
Register       Offset                    Value
=============  ========================  =====================================
STATUS         0x008                     0x0000_0006 (done, pass), 0x0000_0046 in release 1.3 (idle too)
MBIST_FAIL     0x00C                     0x0000_0000
MBIST_ADDR[n]  0x010 + 4n, n = 0 to 16   0x0000_0000
=============  ========================  =====================================

A failing run reads STATUS = 0x0000_0002 (done without pass). Bit n of
MBIST_FAIL is set for each failing macro, with n = 4i + 2j + k for
``u_pair<i>.u_sram_l<j>_<k>`` and n = 16 for the spill store, and MBIST_ADDR[n]
gives its first failing address. STATUS = 0x0000_0010 (start_rejected) means
the block was not idle. Write 0x0000_0010 to STATUS to clear the flag, and
start again after a reset. In release 1.3 bit 6 (idle) is also set in these
values while the block is at rest, so a failing run reads 0x0000_0042.

8 MBIST from the TAP
====================

A run from the TAP takes the following steps.

1. Hold ``trst_n`` low for at least 1,600 ns and release it, or hold
   ``tap_tms`` high for five ``tck`` cycles. The instruction is ``IDCODE``.
2. Scan the 32-bit data register. It returns the IDCODE of the release
   (section 5).
3. Shift 1000 (``MBIST_CTRL``) into the instruction register. The bits shifted
   out are the captured 0101.
4. Scan one data bit of 1 and pass Update-DR. The cycle count starts.
5. Shift 1001 (``MBIST_STATUS``) into the instruction register.
6. Scan the 64-bit data register back to back until done is captured as 1.
   That Capture-DR ends the count.
7. A passing block returns busy 0, done 1, pass 1, both sticky flags 0 and all
   17 fail flags 0, which is 0x0000_0000_000C_0000.

``MBIST_STATUS`` holds the fail flags of macros 0 to 16 at bits 16:0, busy at
bit 17, done at 18, pass at 19, start_ignored at 20, start_rejected at 21 and
clk_in_reset at 22. Bits 28:24 give the lowest-numbered failing macro and bits
40:32 its first failing address, and all other bits are 0. Bit 0 is shifted
out first. The first failing addresses of the other macros are read through
APB. ``MBIST_CTRL`` captures busy, so the bit shifted out in step 4 is 0 when
no run is in progress.

9 MBIST cycle count
===================

The run itself takes about 7,220 ``clk`` cycles, of which 5,120 are March C-
and 2,048 the mask pass (the specification, section 7). Polling adds up to
about 40 cycles on APB and up to about 810 cycles (one 69-cycle scan of
``tck``) on the TAP, so both counts stay well under 12,000.

The testbench measured the counts on the RTL, 7,233 ``clk`` cycles from APB
(run ``mbist_apb``) and 7,698 through the TAP (run ``mbist_tap``). The
gate-level runs are made on both top netlists, release 1.0's (``make gates``)
and release 1.1's (``make gates-eco``), and take the expected ID and IDCODE
of the netlist that they run on. Their bad inputs include each netlist given
the other's IDs, which must fail. On release 1.0's final netlists of run R15
the gate-level MBIST run (``make mbist-gates``) measured 7,224 cycles from APB
and 7,462 through the TAP, which returned IDCODE 0x1048_4001. On release
1.1's netlist it measured the same 7,224 and 7,462 cycles, and the TAP
returned IDCODE 0x2048_4001 (run R17), and on release 1.2's netlists
(``make gates-spares``) the same (run R19). All are within the 12,000.
Release 1.3's netlist is run by ``make gates-idle`` with its own IDs, and
its MBIST run also reads STATUS at rest (0x0000_0040), after each run
(0x0000_0046) and under traffic (0x0000_0006). Its bad inputs add release
1.2's STATUS values and an idle register held at 1, both of which must
fail. The figures of sections 10 and 11 come from release 1.0's netlists.

10 Scan capture simulation
==========================

The gate-level run ``scan_capture`` (``make scan-capture``) checks that no
capture operates a macro through its BIST port. On the flat final netlist it
enters ``SCAN_MODE`` through the TAP, loads all 16 chains, applies three
capture pulses at the ``clk`` period with ``scan_en`` low, and unloads. The
load is generated from the stitch orders of both levels and sets ``en_q`` and
``men_q`` of all 17 MBIST collars to 1, so a wrapper that passed them in test
mode would drive the BIST pins. A monitor bound to every macro reports an
error naming the macro as soon as ``A_BIST_EN``, ``B_BIST_EN``, ``A_BIST_MEN``
or ``B_BIST_MEN`` is not 0 while ``test_mode`` is high. The bench also checks
that the load set all 34 collar registers to 1 and that the capture returned
them to the controller's idle command.

The run was made on three sets of netlists: those of the fixed wrapper, those
of the earlier wrapper, which gated the BIST pins by ``test_mode`` and
``scan_en`` together, and ``scan-capture-bad``, the fixed netlists with the
BIST pins of ``u_sram_l0_0`` wired straight to its collar. It gave the
following results.

================  ======  ========================================================
Netlists          Result  Findings
================  ======  ========================================================
fixed             pass    17 macros watched, no violation
earlier           fail    68, all four BIST pins of all 17 macros rise when
                          ``scan_en`` falls for the capture
bad               fail    16, the four BIST pins of ``u_sram_l0_0`` in each
                          partition, first during shift
================  ======  ========================================================

The earlier wrapper's netlists are not rebuilt by make, so the ``-bad`` run
stands in for them in ``make gates-bad``.

11 Test of the macros' functional pins
======================================

MBIST tests the arrays through the BIST ports. The functional pins and the
logic in front of them are tested by scan only if a capture writes a macro,
reads it back and captures the read data in a scan flop. In the partition,
port A is written from the slot cycle registers of each layer's
``hit_writer``, port B is read from the E1 road register of
``bucket_reader``, and each ``B_DOUT`` bit goes only to its E3 capture flop.
The registers behind each pin, found by tracing the final partition netlist
through its buffers and gates, are as follows. L is the layer of the macro and
m = 2L + k its number.

=============  ==========================================  ========================
Pin            Registers                                   Path
=============  ==========================================  ========================
``A_ADDR``     ``write_ssid_q[7:0]``, ``write_page_q``     buffers
``A_DIN``      ``write_coord_q[15:0]``, in both halves     buffers
``A_BM``       ``old_valid_q``, ``old_count_q[0]``         gates and buffers
``A_MEN``      ``write_valid_q``, ``old_valid_q``,         gates
               ``old_count_q``, ``test_mode``,
               ``scan_en``
``A_WEN``      tie cell, high                              none
``B_ADDR``     ``e1_ssid_q[8L+7:8L]``, ``e1_page_q``       buffers
``B_MEN``      ``e1_valid_q``, ``e1_eoe_q``, ``stall_q``,  gates
               ``e1_ssid_q[8L+7:8L+3]``, ``test_mode``,
               ``scan_en``
``B_DOUT[b]``  ``g_capture[m].capture_q[b]``               direct
=============  ==========================================  ========================

The write and read registers are in ``g_layer[L].u_hit_writer`` and
``u_bucket_reader``, and ``old_valid_q`` and ``old_count_q`` in
``g_layer[L].u_state``. ``e1_page_q`` is shared by both layers, so both read
the same page.

11.1 Capture sequence
---------------------

A pattern loads the registers below and leaves every other scan flop at 0, so
no new slot cycle starts (``head_valid_q`` is 0) and the collars' ``en_q`` is
0. The partition inputs hold their idle values (``stall``, ``road_valid``,
``hit_valid``, ``state_clear`` and ``mbist_cmd`` at 0).

====================================  ========  ==============================
Register                              Value     Sets
====================================  ========  ==============================
``write_valid_q``                     1         a write at pulse 1
``write_page_q``, ``write_ssid_q``    address   ``A_ADDR``
``write_coord_q``                     data      ``A_DIN``, both halves
``old_valid_q``, ``old_count_q``      slot      macro and half, table below
``stall_q``                           1         E1 held at pulse 1
``e1_valid_q``                        1         a read at pulse 2
``e1_eoe_q``                          0         a read, not an end of event
``e1_page_q``, ``e1_ssid_q``          address   ``B_ADDR``
====================================  ========  ==============================

The slot sets both the macro and the half mask. Slot 0 is taken with
``old_valid_q`` at 0, and slots 1 to 3 with ``old_valid_q`` at 1 and
``old_count_q`` at slot - 1, which never reaches the spill count of 3.

====  ===========  ========  ================
Slot  Macro        Half      ``A_BM``
====  ===========  ========  ================
0     k = 0        lower     0x0000_FFFF
1     k = 0        upper     0xFFFF_0000
2     k = 1        lower     0x0000_FFFF
3     k = 1        upper     0xFFFF_0000
====  ===========  ========  ================

The capture takes three ``clk`` pulses with ``scan_en`` low. The read must
come one pulse after the write, so the loaded 1 in ``stall_q`` gates the road
clock at pulse 1 and E1 holds the read address into pulse 2, when ``stall_q``
has loaded the idle ``stall`` input. The pulses act as follows.

=====  ===============================  ===============================  =====================
Pulse  Port A                           Port B                           Capture
=====  ===============================  ===============================  =====================
1      ``A_MEN`` high on macro k of     ``B_MEN`` low (``stall_q``),     gate closed
       each layer, word written under   E1 holds
       the half mask
2      ``A_MEN`` low                    ``B_MEN`` high, both macros of   held ``B_DOUT``
                                        each layer read the address
3      ``A_MEN`` low                    ``B_MEN`` low                    word read at pulse 2
=====  ===============================  ===============================  =====================

The unload then shifts the 128 captured bits out with the rest of the
chains. At the top, the same loads go into each partition's chains, and the
top's registers that drive ``stall``, ``road_valid``, ``hit_valid`` and
``mbist_cmd`` must load their idle values. The sequence was simulated on the
partition netlist only.

11.2 Patterns
-------------

The patterns are generated at run time by ``tests/gates/macro_patterns.py``
from the partition netlist and its stitch order, so a new chain order needs
no change. The script first checks the traced registers of every pin of the
four macros against the table above and stops if one differs. Both layers run
the same schedule, so each pattern writes one macro of each layer and reads
both. The schedule has 108 patterns of 784 shift cycles.

* 40 patterns write 0 into both halves of both macros at the addresses 0 and
  1, 2, 4 ... 256 (all 9 address bits walking) and read each back.
* 64 patterns write walking ones (0x0001 to 0x8000) into each half of each
  macro, stepping through the same 10 addresses with the data bit. The upper
  half walk is offset by five addresses, so a mask bit stuck at 1 writes a 1
  over a 0 of the other half.
* 4 patterns load a read address whose word differs from the held read data
  but leave ``e1_valid_q`` at 0. ``B_DOUT`` must hold, which tests ``B_MEN``
  stuck at 1.

The testbench ``macro_pins_tb`` runs the patterns on the partition netlist
with the kit's macro model and its behavioral core. At each pulse it compares
``A_MEN``, ``A_ADDR``, ``A_DIN``, ``A_BM``, ``B_MEN`` and ``B_ADDR`` of every
macro with the values that the script intended, and after the unload it
compares the 11,904 captured read bits whose value the script knows (the rest
read words or halves not yet written). Both checks pass.

11.3 Fault count
----------------

No fault simulator is installed, so a count by netlist copies stands in for
one. Each fault is a macro input pin tied to 0 or 1 in its own copy of the
partition netlist (``tests/gates/stuck_pin.py``). A fault is detected when its
``scan_out`` stream has a 0 or 1 where the good machine has the other value.
The model's array and read latches are unknown at power-up, so the good and
faulty machines run once with every array word and read latch at 0 and once at
1, and a fault counts as detected only if both runs detect it. A fault that
leaves a cell at its power-up value is then detected whatever that value is,
because the patterns read such a cell once expecting 0 and once expecting 1.

The case list ``tests/cases/macro_pin_faults.txt`` holds every functional input
of ``u_sram_l0_0`` and one pin of each class on the other three macros, each
stuck at 0 and at 1. The count gave the following results.

========  ======================  ======================  ==================
Class     ``u_sram_l0_0``         Other three macros      Pins of the others
          (faults, detected)      (faults, detected)
========  ======================  ======================  ==================
A_ADDR    18, 18                  6, 6                    8, 3, 7
A_DIN     64, 64                  6, 6                    21, 10, 30
A_BM      64, 64                  6, 6                    16, 31, 2
A_MEN     2, 2                    6, 6
A_WEN     2, 1                    6, 3
B_ADDR    18, 18                  6, 6                    0, 8, 4
B_MEN     2, 2                    6, 6
All       170, 169                42, 39
========  ======================  ======================  ==================

The other macros are ``u_sram_l0_1``, ``u_sram_l1_0`` and ``u_sram_l1_1`` in
that order. 208 of the 212 faults are detected. The four missed faults are
``A_WEN`` stuck at 1 on each macro, which no pattern can detect because a tie
cell in the partition holds ``A_WEN`` high. The wrapper ties ``A_REN`` and
``B_WEN`` low, ``B_REN``, ``A_DLY`` and ``B_DLY`` high, and ``B_DIN`` and
``B_BM`` low, so these pins are not in the list, and the model has no
function for ``A_DLY`` and ``B_DLY``. The BIST pins are tested by MBIST.

``make macro-pins`` runs the good machine with both backgrounds, which must
pass both pin and read checks, then all 212 faulty copies, four at a time on
one thread each, and passes when every fault is detected or is a miss that the
case list names with its reason. A listed miss that is detected fails it too.
``make macro-pins-bad`` runs the same count with the port B reads taken out of
the patterns and must fail. It detected 4 of the 212 faults (``B_MEN`` stuck
at 1, which reads during shift), and the count failed on the 204 others.

The figures of sections 10 and 11 come from the final netlists of run R15
(``make gates`` and ``make gates-bad``), which gave the same counts as the
netlists on which the test was first written. The earlier wrapper's result
in section 10 comes from the netlists built before the fix, which make does
not rebuild.

11.4 Spill store
----------------

The spill store ``u_spill_arbiter.u_store`` at the top is tested in the same
way, on the final top netlist with the partition netlist linked in. Port A is
written from the arbiter's write register, port B is read at the read
pointer, and each ``B_DOUT`` bit goes only to its capture flop, whose clock
gate opens with the read side while ``scan_en`` is low. What lets the read
side advance differs between the releases, as follows.

==========================  ======================================  ======================================
Item                        Releases 1.0 to 1.3 and 2.0             Releases 1.4, 2.1 and 3.0
==========================  ======================================  ======================================
read gate register          ``spill_ready_q``, the registered       ``extra_valid_q``, the output
                            ``spill_ready``                         buffer's second entry
capture gate enabled        while ``spill_ready_q`` is 1            while ``extra_valid_q`` is 0
``B_MEN`` from              ``spill_ready_q``, ``nonempty_q``,      ``extra_valid_q``, ``nonempty_q``,
                            ``test_mode_q``, ``scan_en``            ``test_mode_q``, ``scan_en``
pattern loads               ``spill_ready_q`` 1                     ``extra_valid_q`` and ``out_valid_q``
                                                                    0, their reset values
``spill_ready`` at the      high through pulse 3 of a pattern       need not be high, holds its idle value
capture pulses              that reads
bad input, no reads         ``spill_ready`` low through the         ``out_valid_q`` and ``extra_valid_q``
                            capture                                 loaded 1, ``spill_ready`` low
==========================  ======================================  ======================================

The registers behind each pin, traced through the final top netlist, are as
follows. They are in ``u_spill_arbiter``, except the TAP's ``test_mode_q``,
which is not scanned.

=============  =========================================  ========================
Pin            Registers                                  Path
=============  =========================================  ========================
``A_ADDR``     ``write_ptr_q[8:0]``                       buffers
``A_DIN``      ``write_word_q[31:0]``                     buffers
``A_BM``       tie cells, high                            none
``A_MEN``      ``write_valid_q``, ``test_mode_q``,        gates
               ``scan_en``
``A_WEN``      tie cell, high                             none
``B_ADDR``     ``read_ptr_q[8:0]``                        buffers
``B_MEN``      read gate register, ``nonempty_q``,        gates
               ``test_mode_q``, ``scan_en``
``B_DOUT[b]``  ``capture_q[b]``                           direct
=============  =========================================  ========================

The arbiter writes whole words, so the bit mask is tied high and the store has
no half masks to test.

A pattern loads the registers below. Every other scan flop of the top and of
the four partitions loads its reset value, which the synthesized cell name
gives, so the partitions, the MBIST controller and the collars stay idle. Nine
top flops reset to 1 (``room_q`` and the request and acknowledge flops of the
APB and TAP crossings) and all others to 0. The top inputs hold their idle
values, except that in releases 1.0 to 1.3 and 2.0 ``spill_ready`` is high
during the capture pulses of a pattern that reads.

=====================  ==========================  ==============================
Register               Value                       Sets
=====================  ==========================  ==============================
``write_valid_q``      1 to write, 0 to read only  ``A_MEN`` at pulse 1
``write_ptr_q``        address                     ``A_ADDR``
``write_word_q``       data, complement to read    ``A_DIN``
``read_ptr_q``         address                     ``B_ADDR``
read gate register     as in the table above       capture gate open at pulse 1
``nonempty_q``         0                           no read at pulse 1
``store_count_q``      0 to write, 1 to read only  ``nonempty_q`` high at pulse 2
=====================  ==========================  ==============================

The capture takes three ``clk`` pulses with ``scan_en`` low. The write at
pulse 1 raises the store count, so ``nonempty_q`` enables the read at pulse 2.
The capture gate stays open through pulse 3, held by ``spill_ready`` through
``spill_ready_q`` in releases 1.0 to 1.3 and 2.0, and by ``extra_valid_q``,
which no word reaches before pulse 3, in the later releases. No partition offers a spill word, so ``write_valid_q`` loads 0 at
pulse 1. The pulses act as follows.

=====  ============================  ==============================  ==================
Pulse  Port A                        Port B                          Capture
=====  ============================  ==============================  ==================
1      ``A_MEN`` high, word written  ``B_MEN`` low (``nonempty_q``)  held ``B_DOUT``
2      ``A_MEN`` low                 ``B_MEN`` high, word read       held ``B_DOUT``
3      ``A_MEN`` low                 ``B_MEN`` low, count back to 0  word read at pulse 2
=====  ============================  ==============================  ==================

The patterns are generated at run time by ``tests/gates/spill_patterns.py``
from the top netlist and the stitch orders of both levels. The script first
checks the cones of the pin table and that every miss that the case list
names is a pin tied to the value of the fault. The schedule has 46 patterns,
each shifted for the longest top chain (1,012 cycles here).

* 10 patterns write 0 at the addresses 0 and 1, 2, 4 ... 256 and read each
  back.
* 32 patterns write walking ones (0x0000_0001 to 0x8000_0000), stepping
  through the same 10 addresses with the data bit.
* 2 hold patterns, after the 16th and the 32nd walking one, load a read
  address whose word differs from the held read data with ``nonempty_q`` at 0.
  ``B_DOUT`` must hold, which tests ``B_MEN`` stuck at 1.
* 2 read patterns, one after each hold, read that word without a write, with
  ``write_ptr_q`` pointing at it and ``write_word_q`` holding its complement.
  This tests ``A_MEN`` stuck at 1, which the other patterns cannot show
  because each of their reads follows a write of the same word.

The testbench ``spill_pins_tb`` enters ``SCAN_MODE`` through the TAP as in
section 10 and runs the patterns with the kit's macro model and its behavioral
core. At each pulse it compares ``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_DIN``,
``A_BM``, ``B_MEN`` and ``B_ADDR`` with the values that the script intended,
and after the unload it compares the 1,472 captured read bits. Both checks
pass with both backgrounds. The only unknown bits of the good machine's
unload are the read capture registers of the partitions and of their collars,
whose macros are never read.

The fault count follows section 11.3, with each fault in its own copy of the
top netlist. The case list ``tests/cases/spill_pin_faults.txt`` holds every
functional input of the spill store that the wrapper does not tie, 85 pins
and 170 faults. The count gave the following results.

========  ======  ========
Class     Faults  Detected
========  ======  ========
A_ADDR    18      18
A_DIN     64      64
A_BM      64      32
A_MEN     2       2
A_WEN     2       1
B_ADDR    18      18
B_MEN     2       2
All       170     137
========  ======  ========

The 33 missed faults are ``A_BM`` stuck at 1 on all 32 bits and ``A_WEN``
stuck at 1, which no pattern can detect because tie cells at the top hold
these pins high.

``make spill-pins`` runs the good machine with both backgrounds, which must
pass both pin and read checks, and ``make spill-pin-faults`` then runs the
170 faulty copies and passes under the rule of section 11.3.
``make spill-pins-bad`` runs the 18 address faults with patterns in which
port B never reads, by the bad input of the table above, and must fail. None of them is detected, so the count fails.

The figures come from the final netlists of run R15, where the 340 faulty
runs took 919 s four at a time.

12 The 125 MHz grade (release 2.0)
==================================

Release 2.0 is a second part with release 1.3's function, laid out anew at
both levels for ``clk`` at 8.000 ns (125 MHz). Its test features, TAP
instructions, MBIST algorithm and expected values are those of release 1.3.
What changes for test is the ``clk`` period of capture and MBIST, and the
chains, which are stitched again on the grade's own placement. The grade is
described in the specification, section 19.

12.1 Clocks and resets
----------------------

The tester's clocks for the grade are given below. Scan shift, ``pclk`` and
``tck`` keep release 1.3's periods.

=================  ==============  ==============
Clock and use      Release 1.3     Release 2.0
=================  ==============  ==============
``clk`` capture    117.6 MHz       125 MHz
``clk`` MBIST      117.6 MHz       125 MHz
``pclk`` capture   50 MHz          50 MHz
scan shift         25 MHz          25 MHz
``tck``            10 MHz          10 MHz
=================  ==============  ==============

The minimum reset lengths stay 400 ns for ``rst_n`` and ``presetn`` and
1,600 ns for ``trst_n``. The ``clk`` side's bound of 16 cycles is 128 ns at
8.000 ns, so the 400 ns still govern.

12.2 Scan chains
----------------

The grade has 16 chains at the same ports, built by the rules of sections 2
and 3: top chain k runs through chain k mod 4 of partition k div 4, the
lengths are within 5% of their mean, and a lockup latch sits wherever a
chain changes clock or crosses a partition boundary. The chains are
stitched in the placement order of the grade's layout, so their order, and
with it every scan pattern, differs from release 1.3's, and patterns of
release 1.3 must not be applied to the grade. The spare groups are placed
with the logic, and their flops are kept off the chains by name and held in
reset, as in release 1.2. The figures of the grade's chains are as follows.

===========================  ============================  ========================
Quantity                     Release 1.3                   Release 2.0
===========================  ============================  ========================
chains                       16                            16
flops per chain              1,010 to 1,019 (0.89%)        1,012 to 1,014 (0.20%, run R27)
scan flops per partition     3,133                         3,133 (run R27)
lockup latches               33                            33 (run R27)
spare flops, on no chain     332                           400 (run R27)
shift cycles per pattern     1,019                         1,014 (run R27)
===========================  ============================  ========================

The grade's chain table is generated from the chain report of its top
layout in the same way as the table of section 2.

12.3 TAP instructions and IDs
-----------------------------

The instruction register, its codes and lengths are those of section 5. The
grade returns release 1.3's IDs, IDCODE 0x3048_4001 and APB ID 0x4849_0003,
because its function is release 1.3's exactly. Release 2.1, the grade with
release 1.4's mends, returns the same IDs (section 5). The tester therefore
cannot tell these parts apart by their IDs and takes the part from the
chip's own ID.

12.4 Scan test sequence
-----------------------

The sequence of section 6 applies, with the capture pulses of step 6 on
``clk`` at 125 MHz and on ``pclk`` at 50 MHz for an at-speed pattern. The
capture paths of the grade are timed at 8.000 ns in its scan capture mode.
A pattern that writes and reads a macro still takes three ``clk`` pulses,
and the capture sequences of section 11 are unchanged, since the logic in
front of the macro pins is release 1.3's. Their registers are found again in
the grade's netlists by the pattern scripts.

12.5 MBIST sequence and cycle count
-----------------------------------

The steps and expected values of sections 7 and 8 apply unchanged. A run
must end within 12,000 ``clk`` cycles, which are 96.0 us at 8.000 ns. The
run itself is about 7,220 cycles. One ``MBIST_STATUS`` scan of about 69
``tck`` cycles takes 6.9 us, which is about 860 ``clk`` cycles at 8.000 ns
against 810 at 8.503 ns, so the TAP count grows by about 50 cycles and
stays well within the limit. The counts are given below. The first two
rows are the testbench runs ``mbist_apb`` and ``mbist_tap`` on the RTL, and
the last two the gate-level run on the grade's final netlist.

==============================================  ==========  ======================
Start and status path                           8.503 ns    8.000 ns
==============================================  ==========  ======================
CONTROL write to the first STATUS with done     7,222       7,240
TAP update to the first capture of done         7,689       7,708
CONTROL write, final netlist                    not run     7,238 (run R27)
TAP update, final netlist                       not run     7,959 (run R27)
==============================================  ==========  ======================

The 8.503 ns counts are those of the grade's testbench, whose ``pclk`` and
``tck`` run 0.35% slow (the specification, section 19.2), so they differ
from section 9 by about ten cycles.

12.6 TAP start latency
----------------------

A start through the TAP crosses from ``tck`` to ``clk`` by a four-phase
request. Its latency counts from the falling edge of ``tck`` in Update-DR of
``MBIST_CTRL`` with 1 shifted in. The request passes a two-flop
synchronizer and a start flop on ``clk``, which take 2 to 3 cycles by the
phase of ``clk``. At 8.000 ns the steps are as follows, each given as the
time after that falling edge.

=======================================================  ===============  ==============
Step                                                     Time             clk cycles
=======================================================  ===============  ==============
``tck`` rises and leaves Update-DR, start pending        50 ns            6.25
``tck`` rises again, request raised                      150 ns           18.75
start flop set, the start reaches the ``clk`` domain     166 to 174 ns    20.75 to 21.75
MBIST hold register set                                  174 to 182 ns    21.75 to 22.75
``hit_ready`` and ``road_ready`` low                     182 to 190 ns    22.75 to 23.75
=======================================================  ===============  ==============

The testbench measured 183.7 ns (23 cycles) from the update to
``hit_ready`` falling at 8.000 ns, and 191.9 ns at 8.503 ns (run R23),
both inside the derivation. The specification lets the start take 3 ``tck``
periods to reach ``clk`` and the ports 8 more cycles to fall. At 8.000 ns
that is 300 ns, or 37.5 cycles, and 364 ns, or 45.5 cycles, to the ports.
A tester that waits for the hold must therefore allow 46 ``clk`` cycles
after the update at 125 MHz, against 44 at 117.6 MHz. The reference model
bounds the crossing by ``TAP_START_CYCLES`` = 36 cycles, three ``tck``
periods at 8.503 ns (35.3 cycles). At 8.000 ns that bound is 1.5 cycles
tighter than the specification's, and the design still meets it with 14
cycles to spare, so the model and testbench are kept unchanged. The
gate-level runs on the grade's final netlist do not measure the latency;
their TAP run ends within 7,959 cycles (run R27).

12.7 Gate-level runs
--------------------

The gate-level runs of sections 9 to 11 are made on the grade's final
netlists at 8.000 ns with release 1.3's IDs and STATUS values, and their
bad inputs include release 1.1's IDs, which must fail. They gave the
following results.

====================================  =============================
Run                                   Result
====================================  =============================
scan flush, all 16 chains             passed (run R27)
scan capture, BIST pins watched       passed (run R27)
reset, control outputs known          passed, 404 spare flops at 0
MBIST from APB and the TAP            passed, 7,238 and 7,959 cycles
macro pin faults, partition           208 of 212 seen (run R27)
macro pin faults, spill store         137 of 170 seen (run R27)
====================================  =============================
