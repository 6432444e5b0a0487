=====================================================
hitorg road hit organizer and retrieval unit
=====================================================

-------------
Specification
-------------

1 Design
========

The unit stores the hits of one eight-layer detector sector in direct-mapped
buckets and, for each road from the pattern bank, reads one bucket per layer
and sends a 552-bit packet to the track fitter. It is built in IHP SG13G2 for a
core clock of 117.6 MHz. The block ``hitorg`` contains four instances of one
hardened partition, ``layer_pair``, each serving two layers, and top-level logic
for road intake, packet assembly, event sequencing, spill, registers, MBIST and
the TAP. The chip has one such unit.

The names below are used by the constraints, the sign-off limits and all
documents.

==================  ==============================================================
Item                Names
==================  ==============================================================
Levels              ``hitorg`` (top), ``layer_pair`` (partition)
Partitions          ``u_pair0`` to ``u_pair3``, partition i serves layers 2i and 2i+1
Clocks              ``clk``, ``pclk``, ``tck``
Resets              ``rst_n`` (clk), ``presetn`` (pclk), ``trst_n`` (tck), active low
Modes               ``func``, ``scan_shift``, ``scan_capture``, ``mbist``
Sizing parameter    ``NSS``, superstrips per layer, in package ``hitorg_pkg``
==================  ==============================================================

Ports, bit layouts, registers and TAP instructions are given in the interface
specification. This document gives the function, the architecture
and the physical plan.

The block has had the releases below. Ports, clocks, modes, the outline and
the partition's function are the same in all of them.

=======  ===================================  =====================================================
Release  Made from                            Content
=======  ===================================  =====================================================
1.0      commit c469cf3                       first release, signed off at both levels
1.1      ECO on release 1.0's routed top      SPILL_COUNT register at APB 0x068, APB ID 0x4849_0002,
                                              TAP IDCODE 0x2048_4001 (section 16)
1.2      spare stage on release 1.0's         groups of spare cells in both levels for later
         routed partition and release 1.1's   metal-only fixes, function and IDs of release 1.1
         routed top                           (section 17)
1.3      metal-only fix of release 1.2's      STATUS bit 6 idle, APB ID 0x4849_0003, TAP IDCODE
         routed top                           0x3048_4001 (section 18)
1.4      new top layout on release 1.2's      release 1.3's function and IDs with three mends:
         routed partition, in release 1.3's   ``spill_valid`` without ``spill_ready`` (section 6),
         die and pins                         STATUS busy from the ``clk`` side (section 7.3), the
                                              APB answer and the TAP's status copy at ``rst_n``
                                              (section 11)
=======  ===================================  =====================================================

Release 2.1 is the 125 MHz grade of section 19 with the same three mends. Its
top is laid out anew in release 2.0's outline and pins, and its partition is
release 2.0's. Release 3.0, the derivative of section 20, takes the mends
into its sources. Releases 1.4 and 2.1 keep the IDs of releases 1.3 and 2.0.

2 Function
==========

2.1 Hits and buckets
--------------------

Each of the eight layers has a hit stream of its own and takes one hit per cycle,
including back-to-back hits to one superstrip. A hit carries an 8-bit
superstrip ID and a 16-bit coordinate. A beat with the end-of-event flag set
closes the layer's event and stores nothing, so a layer with no hits still
closes its event.

A layer has NSS superstrips, each a bucket of four 16-bit slots, in each of
two event pages. Flops hold a valid bit and a 2-bit count per superstrip and
page, so the SRAM is never cleared. The count holds the number of stored hits
minus one and means nothing while valid is clear. The entry is updated by the
following rules.

==========================  ==========================  =====================
Entry before the hit        Entry after the hit         Hit goes to
==========================  ==========================  =====================
valid clear                 valid set, count 0          slot 0
valid set, count c < 3      count c+1                   slot c+1
valid set, count 3          unchanged                   spill
==========================  ==========================  =====================

The road side reads 0 hits when valid is clear and count+1 otherwise. A
superstrip ID at or above NSS is out of range. Such a hit is accepted, stores
nothing, does not spill and is counted as an error. A road reads count 0 and a
zero bucket for a layer whose ID is out of range.

2.2 Roads and packets
---------------------

A road carries a road ID and one superstrip ID per layer. It reads the whole
bucket of each of its eight superstrips from the frozen page of the oldest
complete event, in one cycle, and leaves as one packet with the road ID, the
eight buckets and the eight counts. Slots at or above the count are zero. Each
road list ends with a road end-of-event beat, which produces one packet
end-of-event beat with zero data. Packets leave in road order at one road per
cycle, which is 552 bits at 117.6 MHz, or 64.9 Gb/s.

2.3 Sizing
----------

NSS is 168. At the planned 256 the first synthesis gave 22,564 cells per
partition, 44% over the estimate, while 168 gives 16,025 cells, which brings
the placed partition nearest its planned 18,000 instances (run R01). The
placed partition then held 18,640 instances (run R02). Superstrip IDs 168 to
255 are therefore out of range.

NSS is set in ``hitorg_pkg`` and can range from 128 to 256. It changes the
state flops and the multiplexers but neither the macros (the address stays
{page, ssid}, and addresses at or above NSS in a page are unused) nor the
throughput.

3 Units
=======

The partition contains two copies of the layer pipeline and common test logic.

======================  ============================================================
Unit                    Function
======================  ============================================================
``superstrip_state``    valid bit and count for NSS superstrips and two pages, flash clear of one page, count read ports for the hit and road sides
``hit_writer``          skid buffer of two, slot assignment, SRAM write under the bit mask, spill detection
``bucket_reader``       SRAM read, count read, capture at the macro pins, zeroing of unused slots
``spill_queue``         spill FIFO per layer and the partition's two-to-one round-robin arbiter
``mbist_collar``        one per macro, drives the BIST ports, compares both read ports, keeps the fail flag and first failing address
``sram_2p_512x32``      wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` with ``A_DLY`` and ``B_DLY`` tied to 1
``clock_gate``          wrapper of ``sg13g2_slgcp_1``
======================  ============================================================

The top contains the following units.

======================  ============================================================
Unit                    Function
======================  ============================================================
``road_intake``         E0 register with a skid buffer of two, road distribution, page select
``packet_assembly``     E5 elbow register, road ID shadow pipeline, E6 packet register and skid buffer, stall
``event_sequencer``     event completion, road admission, page clear trigger, spill tag window
``spill_arbiter``       four-to-one round-robin arbiter, spill store, output buffer, spill counter (release 1.1)
``apb_registers``       APB slave and the pclk side of the registers
``mbist_controller``    start rule, March C- and mask pass, command bus, result collection
``tap_controller``      IEEE 1149.1 TAP, instruction and data registers, ``test_mode``
``sync_2ff``            two-flop synchronizer
``reset_sync``          reset synchronizer with test bypass
======================  ============================================================

The state update is local to each entry. A hit to the same superstrip in the
next cycle reads the updated entry, so back-to-back hits need no bypass. The
slot for the SRAM write is the entry's value before the update, selected by an
NSS-to-1 multiplexer into a register outside the loop. Only the decode of the
superstrip ID and the increment of the entry are inside the one-cycle loop. The
flash clear clears only the valid bits of one page, from a registered pulse
that has a separate buffer tree.

Layer j of a partition keeps slots 0 and 1 in macro k = 0 and slots 2 and 3 in
macro k = 1, at address {page, ssid}. A hit writes one 16-bit half under the
bit mask through port A, in the cycle after its state update. Macro k = slot[1]
is written, in the lower half for an even slot and the upper half for an odd
one, with the coordinate on both halves of ``A_DIN``. A road reads both macros
at the same address through port B, which gives the 64-bit bucket in one cycle.

4 Road pipeline
===============

The road path has the following registers. E0 is the clock edge at which a
road is transferred at ``road_ready``.

====  ================================================================  ===============================
Edge  Register                                                          Location
====  ================================================================  ===============================
E0    road input register and skid buffer                               top, near the inner corner
E1    road distribution register (road, page and ``stall``)             each partition's road input
E2    SRAM address registered by the macro, count register              partition, beside the macros
E3    read data captured at ``B_DOUT``                                  partition, beside the macro pins
E4    unused slots zeroed, partition output register                    partition north edge
E5    elbow register for the four partitions and the road ID shadow     top, near the inner corner
E6    packet register and skid buffer driving ``pkt_*``                 top, beside the packet pins
====  ================================================================  ===============================

Without backpressure a road transferred at edge t is loaded into the packet
register at edge t+6, so ``pkt_valid`` is high from that edge on and the packet
can be transferred at edge t+7. The latency is therefore 6 cycles, against a
limit of 9, which leaves three cycles for repeater stages if the long runs
need them.

Under backpressure all stages from E1 onward hold together. The packet stage
computes ``stall`` as a register from the fill of its skid buffer, and each
partition registers it again at E1. The stages from E1 to E4, the E5 register,
the road ID shadow and ``road_intake`` hold while the twice-registered
stall is high. The macro is itself a stage, so a held cycle
drives ``B_MEN`` low. The macro then performs no operation and keeps
``B_DOUT``, while the E2 count register and the E3 capture register hold
through a clock gate, which keeps the capture register the only load on
``B_DOUT``. The skid buffer of the packet stage takes all beats that are in
flight while the stall propagates. The stall is ignored in MBIST.

The packet stage holds three beats, the packet register and a skid store of two
entries. Its stall register is set when the register and the store will hold
two beats or more, and the stages behind it hold one edge later, so the two
beats that are in flight fill the last entries. If ``pkt_ready`` is low at edge
t, with the pipeline full and the store empty, beats still enter the store at
edges t and t+1, and roads are still transferred at edges t, t+1 and t+2.
``road_ready`` falls after edge t+2 and stays low until the stall ends. An
assertion in the packet stage checks that the store never overflows.

The bound of three roads is for a streaming pipeline. From an empty
pipeline the stall rises only when packets reach the packet stage, and no
packet leaves while ``pkt_ready`` is low, so the roads taken after
``pkt_ready`` falls are bounded by what the path holds. The packet stage
holds three beats, the stages E1 to E5 one road each and the road input
register with its skid buffer two, so the block takes at most ten roads from
an empty pipeline and fewer from a part-full one. Every road taken is
delivered in order once ``pkt_ready`` rises.

5 Event pages
=============

The event number of a layer counts its end-of-event beats since ``rst_n``.
Event n of a layer is written to page n mod 2, and its roads read the same
page. The pages follow these rules.

* A layer writes its current page until its end-of-event beat, which sets that
  page busy, moves the layer to the other page and increments the event
  number.
* While its current page is busy, a layer accepts no beat at all, end-of-event
  beats included, because one busy flag cannot record two closed events.
* An event is complete when all eight layers have closed it. Roads are admitted
  only for the oldest complete event that has not been read.
* When the road end-of-event beat passes E2 in a partition, that partition
  clears the valid bits and the busy flags of that page for both its layers
  from one registered pulse. A hit that waits for the page is applied after
  the clear, as rule 1 of section 5.1 gives it.

A layer can therefore fill event n+1 while the roads read event n, and can
start event n+2 only after event n has been read. Writes go to a filling page
and reads to a frozen page, so the two ports of a macro never meet on one
address. The end-of-event beat of a layer is also held by the spill tag rule of
section 6.

5.1 Handoff rules
-----------------

The following rules fix the timing of the page handoff. They were found with
the models of section 5.2 and are kept by the RTL.

1. The clear pulse is loaded at the edge at which the road end-of-event beat
   enters E2, and it clears page ``road_page`` in both layers at the next edge.
   A hit that waits for that page is applied in the cycle after the clear.
2. Where a clear and a hit update meet on one entry, the clear wins. This never
   happens in the design, because a hit goes only to a page that is not busy,
   and an assertion in ``superstrip_state`` checks it.
3. Roads of event e may enter E1 from the second edge after the last layer
   takes its end-of-event beat of event e. In the design the sequencer and E0
   add further edges.
4. The port-A write of a hit comes one edge after the hit is taken. An
   end-of-event beat right behind a hit sets the page busy at the edge of that
   write, and ports A and B never meet on one address.
5. Up to five event numbers are live at once, which the 4-bit tag covers.
6. The page of a layer is bit 0 of its event number. It is kept through MBIST,
   because ``state_clear`` does not reset the event number.
7. The idle check of an MBIST start comes after the last cycle in which a beat
   can land after the start.

5.2 Protocol models
-------------------

The page protocol is checked by two Murphi models, which ``make model`` runs
outside CI. Each check is capped at five minutes. Both models have two layers,
two pages and two superstrips, with empty events and at least three events in
flight, and both check that a road reads only the frozen page of its own event,
that every slot it reads was written in that event, that its count matches the
hits sent, that events close in order, and that the roads never deadlock.

* The message model (``model/page_messages.m``) treats the writers, the
  sequencer, the road intake and the readers as units that exchange messages,
  and a message that a unit does not expect is an error. Each layer has its own
  reader and page clear, as if it sat in a partition of its own. An event holds
  up to five hits to one superstrip, which reaches the spill, and one to every
  other superstrip, and a reader holds one road at a time. It leaves out the
  spill path, out-of-range IDs, MBIST and the cycle timing.
* The pipeline model (``model/page_pipeline.m``) steps one partition cycle by
  cycle with both layers' skid buffers, state tables, slot registers, SRAM
  pages, the E1 to E3 stages, the stall, the clear pulse and the MBIST start
  with its hold, idle check and ``state_clear``. The road intake drives E1
  directly, without E0 or its skid buffer, so roads arrive as early as they
  can. An event holds up to two hits to one superstrip and one to another, so
  the count does not saturate there, and the drain wait is one cycle instead
  of 32. It leaves out the stages after E3, the spill FIFOs and arbiter,
  ``eoe_hold``, out-of-range IDs, the march itself (which leaves the SRAM
  unknown), APB, the TAP and ``rst_n``. Its liveness check runs with one hit
  per superstrip and event, because at full size it runs past five minutes.

The three checks of ``make model`` found no error, with the state counts and
run times below.

=================  ================================================  =========  =====
Check              Model and size                                    States     Time
=================  ================================================  =========  =====
messages           message model                                     3,229,952  64 s
pipeline           pipeline model, safety                            1,607,584  137 s
pipeline_liveness  pipeline model, liveness, one hit per superstrip  633,016    146 s
=================  ================================================  =========  =====

``make model-faults`` builds six variants of the models, each with one rule
undone, and each fails with the message below. The table also names the
testbench case that covers each counterexample.

======================  ==================================================  ================================================  ============
Variant                 Rule undone                                         Counterexample                                    Testbench
======================  ==================================================  ================================================  ============
messages-eoe-busy       no end-of-event beat into a busy page (DR-4)        layer runs at most one event ahead of the roads   ``events``
messages-count-wrap     a full entry spills (DR-2)                          spill does not match the hit number               ``buckets``
pipeline-busy-early     busy flags and valid bits clear together (DR-3)     hit placed in the wrong slot                      ``events``
pipeline-eoe-busy       no end-of-event beat into a busy page (DR-4)        layer runs at most one event ahead of the roads   ``events``
pipeline-read-in-stall  a held cycle drives ``B_MEN`` low (DR-1)            road reads a slot not written in its event        ``stall``
pipeline-mbist-page     ``state_clear`` keeps the page (rule 6)             road reads a page that is not frozen              ``mbist_apb``
======================  ==================================================  ================================================  ============

6 Spill
=======

The fifth and later hits to a bucket are not written to the SRAM. They enter
the layer's spill FIFO and pass through the partition's two-to-one arbiter and
the top's four-to-one round-robin arbiter, which together pass one spill per
cycle into the spill store. The top's arbiter supplies the partition index for
the layer field, because the four partitions are identical.

The spill store is a 512x32 macro used as a FIFO. An entry is read only in a
cycle after the one in which it was written, and a full store is not written.
A two-word output buffer follows the read capture. The store is read, and the
read and capture stages advance, while the buffer's second entry is free
(``extra_valid_q`` low), whatever ``spill_ready`` does. ``spill_ready`` only
takes the word at the output. ``spill_valid`` therefore rises 9 cycles after a
spilling hit even while ``spill_ready`` is low, and holds with its word until
the transfer, and while ``spill_ready`` is high one word leaves in every
cycle, except that after ``spill_ready`` has been low, ``spill_valid`` can be
low for up to two cycles once the output buffer's two words have left. A held
read cycle drives the store's ``B_MEN`` low and holds its capture register
through the capture clock gate, as on the road side.

Backpressure moves upstream in three steps. When ``spill_ready`` is low, the
store fills. When the store is full, the arbiters stop. When a layer's spill
FIFO cannot take all hits that could be in flight, that layer's ``hit_ready``
falls.

Each spill word carries its event number modulo 16. To keep the tag from
aliasing, a layer's end-of-event beat is held while that layer's event number
is 12 or more ahead of the oldest undelivered spill word anywhere in the spill
path (layer FIFOs, arbiters, store, read capture and output buffer). The hold
reaches the layer three to four cycles after the beats that it counts, and up
to four beats can pass in that time, so the margin of three events keeps every
layer within 15 events of the oldest word. At most 16 consecutive events
therefore have words in the path at one time.

``spill_ready`` must not wait for packets. An event with more than 512 spills
fills the store, stops its layers and so never completes, and no packet of it
can leave.

From release 1.1 the arbiter counts the words written into the store in the
32-bit register ``spill_count_q``, which APB reads as SPILL_COUNT. The count
increments on each write of port A in functional operation
(``write_valid_q``), so each spilled hit counts once, whether its word has
left on the spill stream or not. MBIST never writes the store through port
A, and ``state_clear`` leaves the count, so it is kept through a run. What a
read returns at the ports is given in the interface specification, section
6.

7 Memories and MBIST
====================

7.1 Macros
----------

The block holds 17 macros of type ``RM_IHPSG13_2P_512x32_c2_bm_bist``, each
685.49 by 219.77 um.

======  =================================  =====================================
Count   Instances                          Use
======  =================================  =====================================
16      ``u_pair<i>.u_sram_l<j>_<k>``      layer 2i+j, slots 2k and 2k+1
1       ``u_spill_arbiter.u_store``        spill store
======  =================================  =====================================

Each macro is instantiated as ``u_macro`` inside its ``sram_2p_512x32``
wrapper. Port A writes and port B reads, and ``B_WEN``, ``B_DIN`` and ``B_BM``
are tied to 0. All four clock pins of a macro are on ``clk``.

The read path binds. Clock to ``DOUT`` is 6.56 to 6.86 ns at the slow corner,
and up to 7.21 ns with the 5% derate, which leaves about 0.8 ns for wire, setup
and skew. The capture register is therefore the only load on each ``DOUT`` pin
and sits next to it, and the clock slew at the macro is limited. The macro's
clock may be advanced by useful skew. Each macro input needs about 1 ns of
hold at the slow corner, which the hold repair covers.

7.2 Test algorithm
------------------

The ``mbist_controller`` tests all 17 macros at once, at speed, through their
BIST ports, with one operation per cycle broadcast on a pipelined command bus.
Each ``mbist_collar`` compares the data of each read on port A and port B
against the expected value and keeps a sticky fail flag and the address of the
first failing read of the run. The algorithm is March C- followed by a mask
pass, because March C- writes with all mask bits enabled and so never checks
that a masked-off bit is kept. The elements are given below, where 0 and 1 are
words of all zeros and all ones, "upper" and "lower" are bits 31:16 and 15:0,
and all reads use both ports.

=======  ==========  ==========================================================  =====
Element  Address     Operations per word                                         Count
=======  ==========  ==========================================================  =====
M0       ascending   w0                                                          1
M1       ascending   r0, w1                                                      2
M2       ascending   r1, w0                                                      2
M3       descending  r0, w1                                                      2
M4       descending  r1, w0                                                      2
M5       ascending   r0                                                          1
M6       ascending   w1 with only the lower half enabled, read upper 0 lower 1   2
M7       ascending   write upper 1 lower 0 with only the upper half enabled,     2
                     read upper 1 lower 1
=======  ==========  ==========================================================  =====

In M6 and M7 the data on the masked-off half is the complement of the value
stored there, so a mask bit that fails to block the write is seen at the next
read. M6 checks that the upper half keeps a 0 and M7 that the lower half keeps
a 1. All ``MEN`` pins, functional and BIST, are held low for one cycle before
and one cycle after each change of ``BIST_EN``, as the macro's datasheet
requires.

7.3 Start rule
--------------

MBIST is started from the CONTROL register on APB or from the ``MBIST_CTRL``
instruction on the TAP. A start runs the following steps.

1. ``hit_ready`` and ``road_ready`` fall (``hit_hold`` is raised and road
   intake stops).
2. The controller waits exactly 32 cycles for the pipelines to drain.
3. The block must then be idle at an event boundary. All layers have closed the
   same number of events, no layer is open, all closed events have been read by
   the roads, no partition is busy, and the spill path and the packet path are
   empty.
4. If the block is not idle, the start is rejected. ``start_rejected`` is set,
   no macro is operated and the inputs reopen.
5. If it is idle, the run clears the fail flags, raises ``BIST_EN``, runs
   M0 to M7, lowers ``BIST_EN`` and then pulses ``state_clear``, which clears
   the valid bits, busy flags and spill FIFOs as ``rst_n`` does. Event numbers
   and pages are kept, so the layers stay aligned. Only then do the ports
   become ready.

From release 1.3 the idle flag that step 3 tests can be read as STATUS bit
6 (section 18).

A start during a run is ignored and sets ``start_ignored``. A run counts from
the acceptance of its start to its end, so it includes the wait and the check.
Starts from APB and the TAP that reach the ``clk`` domain in the same cycle give
one run. The ``clk`` side sets busy in the cycle after it serves a start,
before the acknowledge of the start write returns, so a STATUS read after a
start returns busy with done and pass 0 and never the previous run's result.
Once the run has ended, the first read returns its result with busy 0.
Results can be read through APB and through the TAP once the run is done.

7.4 Cycle budget
----------------

A run must end within 12,000 ``clk`` cycles. With N = 512 words the budget is
as follows.

=================================================  ==============
Step                                               clk cycles
=================================================  ==============
start crossing into ``clk``                        3
drain wait                                         32
idle check                                         1
fail flag clear, ``MEN`` low                       1
``BIST_EN`` rises, ``MEN`` low                     1
March C- (10N)                                     5,120
mask pass (4N)                                     2,048
``BIST_EN`` falls, ``MEN`` low before and after    2
command bus and compare pipeline                   8
result collection and ``state_clear``              2
reopening of the ports                             4
total                                              about 7,220
=================================================  ==============

The margin of about 4,780 cycles covers the polling of the status, which is up
to 69 ``tck`` cycles (about 810 ``clk`` cycles) per ``MBIST_STATUS`` scan on the
TAP. The way the count is measured is given in the interface specification,
section 8.4.

The testbench measured the following counts on the RTL, both within the
12,000 cycles.

============================================  ==========  ================
Start and status path                         clk cycles  Testbench run
============================================  ==========  ================
CONTROL write to the first STATUS with done   7,232       ``mbist_apb``
TAP update to the first capture of done       7,698       ``mbist_tap``
============================================  ==========  ================

In the TAP run the ports were held for 7,218 cycles, and the rest of the
count is the crossing and the polling on ``tck``.

8 Test
======

Every flop in the ``clk`` and ``pclk`` domains is a scan flop. The TAP's own
flops are not scanned. The block has 16 chains at ``scan_in[15:0]`` and
``scan_out[15:0]``. Each partition has four chains at its scan ports, and
top chain k contains chain k mod 4 of partition k div 4 plus one sixteenth of
the top's flops, so the chains stay within 5% of each other in length. Chains
are stitched in placement order after the first global placement. As built,
each partition has 3,133 scan flops in chains of 783, 783, 783 and 784 flops
(run R03). In release 1.0 the top has 3,642 scan flops and keeps its 126 TAP
registers plain, and the 16 top chains hold 1,010 to 1,012 flops each, a
spread of 0.20% (run R15). Release 1.1 adds the 32 counter flops, which the
ECO stitches into chains 7, 8, 10, 11 and 12 (section 16.4), and its chains
hold 1,010 to 1,019 flops, a spread of 0.89% (run R17). The production test note lists
the chains of release 1.1.

A lockup latch (``sg13g2_dllrq_1``, ``GATE_N`` on the clock of the preceding
flop) is placed wherever a chain changes clock and wherever it crosses a
partition boundary. Each partition chain ends in a latch before its
``scan_out`` port, and the top places a latch before each partition
``scan_in`` port. The ``pclk`` flops are kept together at the start of top
chain 10, which has one more latch where it changes to ``clk``.

Clock gates are ``sg13g2_slgcp_1``, whose test enable is driven by ``scan_en``.
The gates are open during shift, and capture cycles use the functional
enables.

``test_mode`` is high while ``SCAN_MODE`` is the current TAP instruction. It
makes the reset synchronizers transparent, so the reset ports reach all
asynchronous resets directly. The SRAM wrapper forces all ``MEN``,
``BIST_MEN`` and ``BIST_EN`` low while both ``test_mode`` and ``scan_en`` are
high. Scan shift therefore never operates a macro, while capture cycles operate
the macros through their functional ports, and those paths are timed in
``scan_capture``. In the sign-off modes ``test_mode`` is set by case analysis on
the output pin of ``u_tap_controller.test_mode_q``.

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions and data registers are given in the interface specification, and
the production test sequence in the production test note.

9 Clocks and timing
===================

The block has three mutually asynchronous clocks.

=======  ==========  ========  ==============================================
Clock    Frequency   Period    Contents
=======  ==========  ========  ==============================================
clk      117.6 MHz   8.503 ns  datapath, sequencing, spill, MBIST, clk side of the registers
pclk     50 MHz      20 ns     APB slave and pclk side of the registers
tck      10 MHz      100 ns    TAP
=======  ==========  ========  ==============================================

Timing is closed in four modes.

=============  ==========  ========  =======  =============  ==============
Mode           clk         pclk      tck      ``test_mode``  ``scan_en``
=============  ==========  ========  =======  =============  ==============
func           8.503 ns    20 ns     100 ns   0              0
scan_shift     40 ns       40 ns     100 ns   1              free, 18 ns
scan_capture   8.503 ns    20 ns     100 ns   1              0
mbist          8.503 ns    20 ns     100 ns   0              0
=============  ==========  ========  =======  =============  ==============

In ``scan_shift`` ``scan_en`` is not held by case analysis. It has the scan
ports' input budget of 18 ns, so its tree to every SE pin, clock gate and
macro enable is timed in that mode at both levels. The partition's
``scan_en`` input has 20 ns in shift, the 18 ns at the die edge and 2 ns for
the top's tree. The tester's settling time follows from this timing and is
given in the production test note, section 6.

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast (1.32 V, -40 C) corners, with extracted parasitics and 5% OCV. Clock
uncertainty is 250 ps for setup and 50 ps for hold.

10 Resets
=========

Each domain has one active-low reset.

=========  ======  ============================================  ================
Reset      Domain  Assertion and release                         Minimum length
=========  ======  ============================================  ================
rst_n      clk     asynchronous, released by ``u_rst_sync``      400 ns
presetn    pclk    asynchronous, released by ``u_preset_sync``   400 ns
trst_n     tck     asynchronous on both edges                    1,600 ns
=========  ======  ============================================  ================

Each reset is held low for at least 400 ns and at least 16 cycles of its
clock. The 400 ns term covers the two-flop synchronizers through which the
other domains see the reset, on the slowest clock (``tck``, 300 ns for three
edges), with margin, so each domain drops its half of a pending handshake
before the reset ends. The 16-cycle term gives the domain's synchronizer
and handshake stages time to settle, and it sets the length of ``trst_n``. The
TAP is reset on both edges of ``trst_n`` so that it loses no ``tck`` edge after
release.

A reset of one domain returns that domain's registers and handshakes to their
reset values and drops its ready outputs, so no port accepts a transfer while
the logic behind it is in reset. Each domain's reset state is passed to the
other domains through ``sync_2ff`` on both edges, and the raw reset reaches only
asynchronous reset pins.

* ``rst_n`` alone clears the datapath, the pages, busy flags and event numbers,
  the spill path, the packet path, the MBIST controller and its results, and
  the error, event and spill counters. Work in flight is lost. A run in progress
  stops at once. The rule on ``MEN`` around ``BIST_EN`` is not kept then, which
  is harmless because after a reset no slot is delivered before it has been
  written.
  The other domains answer accesses to ``clk``-side fields with an error or
  ignore them, and drop their pending requests.
* ``presetn`` alone clears the APB slave and the pclk-side flags, and drops a
  start request that has not yet reached ``clk``. A run that has started goes
  on.
* ``trst_n`` alone puts the TAP in Test-Logic-Reset with ``IDCODE`` as its
  instruction, so ``test_mode`` falls. It drops a TAP start request that has
  not yet reached ``clk``. A run that has started goes on.

The outcome of each reset at the ports, and of accesses during and just after
a reset, is given in the interface specification, sections 8.5 and 8.6.

11 Clock-domain crossings
=========================

Single control bits cross through ``sync_2ff``. Multi-bit values cross as held
data qualified by a synchronized flag. The crossings are listed below.

=============  ========  ==============================================  ========
From           To        Signals                                         Bound
=============  ========  ==============================================  ========
pclk           clk       register request, address, write data           8.503 ns
clk            pclk      acknowledge, read data                          8.503 ns
tck            clk       MBIST start request                             8.503 ns
clk            tck       MBIST status and results                        8.503 ns
every domain   others    reset state (on both edges)                     one period of the faster clock
tck            all       ``test_mode``                                   static
=============  ========  ==============================================  ========

Each crossing is bounded by a maximum delay of one period of the faster clock.
``test_mode`` changes only in production test, while ``clk`` and ``pclk`` are
stopped, and is held by case analysis in all modes.

The answer of a clk-side APB access (``ack_q``, ``response_ok_q`` and
``read_data_q``) is held on the ``clk`` side for the ``pclk`` side to take,
but ``rst_n`` clears it asynchronously. The ``pclk`` side takes the answer at the
edge at which the synchronized acknowledge first reads 1 and raises
``apb_pready`` three ``pclk`` edges later. It sees a ``clk`` reset through
``sync_2ff`` within two edges, so if it sees the ``clk`` domain in reset at
any of those three edges, the access ends with ``apb_pslverr`` = 1 and the
error read data instead. A ``rst_n`` that falls while the answer is taken can
therefore never end an access with partly cleared data. This wait makes
every clk-side access three ``pclk`` cycles longer than the handshake alone,
which stays within the 16 ``pclk`` cycles of the interface specification,
section 6.

The TAP's copy of the MBIST status (``held_q``) is not cleared by ``rst_n``.
It loads on ``clk`` only one cycle after the ``tck`` side has taken the last
copy (``load_q``), and ``load_q`` is its only enable, so ``rst_n`` never
changes it while ``tck`` may copy it and one capture never mixes two states.

In scan shift the functional data inputs (hits, roads, ``spill_ready``,
``pkt_ready`` and the APB inputs) are bounded by one shift period without a
clock, and once ``scan_en`` is free the crossing check sees them reach the
registers' D pins. Every top configuration lists them as crossings in that
mode, because the tester holds them while the chains shift and applies them
against ``clk`` and ``pclk`` for each capture, which ``scan_capture`` times.

12 Floorplan
============

The first-cut sizes came from the size estimate of the plan and were
recomputed after the first synthesis. Both are given below, and the layout
uses the sizes as built.

12.1 Outline
------------

The die is a 2:1 rectangle of width W and height H = W/2 with its north-east
quarter removed for the road encoder. The four partitions stand side by side
along the south edge in index order from west to east, so the hits of each
partition enter directly from the south edge. The top's logic occupies the
north-west quarter. A strip between the partitions and the notch's south face
holds only wires and repeaters. Plain channels of at most 40 um separate the
partitions and contain only wires and repeaters. Each partition is 20 um from
the die edge.

12.2 Partition size
-------------------

The partition core area A holds the standard cells, grown by the factor g from
synthesis to the routed design, and the four macros at 53% utilization, so
A = (cells x g + macros) / 0.53. Utilization is standard cells plus macros over
the core area, which is also the figure that sign-off reports for a
rectangular level. The top's arithmetic (20 um margins, three 40 um channels,
a 250 um strip and W = 2H) asks for a partition height h = w - 230 um, which
gives w = (230 + sqrt(230^2 + 4A)) / 2. The width must also hold the macro
rows, which are two macros, the 80 um gap between them and, on each side, a
4 um halo, a 12 um channel for the wires between the bands and one 0.48 um
site for the snap to the site grid:

   w >= 2 x (685.49 + 4 + 12 + 0.48) + 80 = 1,483.94 um

The first cut took 15,650 cells at synthesis and g = 1.15. As built, the cells
at NSS = 168 are 313,568 um2 counted at their scan flops' size, and g = 1.10 is
the growth measured from synthesis to the routed partition (1.095, of which
6.1% came at placement for port buffers, the ``scan_en`` and ``rst_n`` trees
and timing repair, 2.7% with the clock tree and its repair, and 0.7% with hold
buffers and diodes at global route, run R03). Then A = (313,568 x 1.10 +
602,601) / 0.53 = 1,787,784 um2. The relation would give w = 1,457 um, under
the macro rows, so the rows set the width, rounded up to the site, and the
height alone follows from the utilization, rounded up to the 3.78 um row. A
margin of 3.84 um east and west and 3.78 um north and south gives the die of
the partition. Because the partition is then lower than the relation asks, the
strip above it is higher than 250 um.

The partition sizes are as follows.

===============================  ====================  ========================================================
Quantity                         First cut             As built
===============================  ====================  ========================================================
cells at synthesis               15,650, 387,000 um2   16,025 (run R01), 313,568 um2 (run R03)
growth to the routed design      1.15                  1.10 (1.095 measured, run R03)
macros (4 x 685.49 x 219.77 um)  602,600 um2           602,601 um2
core area needed at 53%          1,976,600 um2         1,787,784 um2
width set by                     the top's arithmetic  the macro rows, 1,483.94 um
core                             1,526 x 1,296 um      1,484.16 x 1,205.82 um
die of the partition             1,526 x 1,296 um      1,491.84 x 1,213.38 um
utilization                      52.97%                51.2% at synthesis, 52.4% placed (run R03), 53.0% routed (run R15)
===============================  ====================  ========================================================

12.3 Die and partitions
-----------------------

The die follows from the partition. W = 2 x 20 + 4 x 1,491.84 + 3 x 40 =
6,127.36 um is rounded up to a multiple of 6.72 um, so that the notch's
inner corner lands on the routing tracks of both directions (0.48 um across,
0.42 um up), and the rounding is split between the east and west margins.
What is left above the partitions below the notch is the strip, which the
floorplan requires to be at least 200 um high.

The die sizes are as follows.

=========================================  ===========================  ===========================
Quantity                                   First cut                    As built
=========================================  ===========================  ===========================
die W x H                                  6,264 x 3,132 um             6,128.64 x 3,064.32 um
inner corner of the notch (x, y)           3,132, 1,566 um              3,064.32, 1,532.16 um
margin to the partitions, west and east    20 um                        20.64 and 21.12 um
margin to the partitions, south            20 um                        20.16 um
strip above the partitions                 250 um                       298.62 um (y = 1,233.54 to 1,532.16)
channels, west, middle and east            40, 40, 40 um                39.84, 39.84, 39.84 um
=========================================  ===========================  ===========================

Each partition's x is rounded down to the 0.48 um site, so every channel is
39.84 um and the rounding of W falls on the east margin. The positions of the
final layout, its pins by edge and its supply taps are given below. They are
generated by ``make tables`` from the routed top's DEF
(flow/hitorg/floorplan_tables.py).

.. include:: generated/floorplan.rst

The first cut mirrored ``u_pair2`` and ``u_pair3`` (FN) to bring their road,
bucket and spill ports toward the middle of the die. As built, the north pins
of the partition are centred at 48.2% of its width, so mirroring would not
help ``u_pair2`` and ``u_pair3`` and would help ``u_pair0`` and ``u_pair1``
only slightly. The partition's abstract does not allow mirroring about the
vertical axis, so all four stand unmirrored. The notch's inner corner
(x = 3,064.32 um) stands over the middle of the middle channel.

The channels hold no rows, so that neither cells nor the via stacks of a row's
supply take their tracks, and the repeaters of the channel wires stand at the
two mouths. The strip keeps its rows for the repeaters of the bucket wires,
and a soft blockage keeps global placement out of it. The top's region west
of the notch (3,064.32 by 1,532.16 um) holds the top's 19,700 placed cells (run R15)
and the spill store. The store stands at (2,359.20, 1,832.04) um, unmirrored,
with its east edge on the core edge west of the notch, north of the road and
packet registers at the inner corner and with its pins facing them.

The strip carries two partitions' buckets, counts, road IDs, spill, MBIST and
scan. The first cut sized it for 570 wires at 60% of the Metal3 and Metal5
tracks, 950 tracks at the 0.48 um pitch or 228 um, taken as 250 um. As built,
the busiest cut (x = 3,084.48 um, the west edge of ``u_pair2``) crosses 573
nets at placement, 40.3% of the 711 tracks (0.42 um pitch) of each of Metal3
and Metal5, and
the global routes take 14.4% of the strip's Metal3 and 21.4% of its Metal5
track length (run R06).

12.4 Inside the partition
-------------------------

The four macros sit in two rows of two in the middle of the partition, at
x = 20.72 and 786.32 um in the partition's own coordinates. Each row is
1,451.09 um wide, which leaves 16.9 um on the west and 16.2 um on the east for
the halo and the side channel. Without that channel, global route overflowed
at the row ends (run R03). The upper row (y = 608.58 to 828.35 um) is flipped
(FS) so that its pins face the north logic band, and the lower row (y = 381.78
to 601.55 um) is unflipped (N) so that its pins face the south band. The bands
are 381.3 um (north) and 378.0 um (south) high, against 428 um in the first
cut, and a 12 um strip on the pin side of each row is kept free of cells. The
80 um gap between the two macros of a row carries wires between the bands.
Local layer 0 (macros ``u_sram_l0_0`` and ``u_sram_l0_1``) uses the north
band and the upper row, and local layer 1 the south band and the lower row.
The hit ports are on the partition's south edge. Road, bucket, spill,
sequencing, MBIST, scan, reset and clock ports are on its north edge. The
partition routes on Metal1 to Metal5.

12.5 Pins
---------

The top's pins are placed on the edges below.

=====================================================================  ============================================================
Signals                                                                Edge
=====================================================================  ============================================================
``hit_*`` (216)                                                        south, each right below the partition pin it feeds
``pclk``, ``presetn``, ``apb_*`` (83)                                  south, mouth of the west channel
``clk``, ``rst_n``, ``scan_en``, ``spill_*``, scan chains 0 to 9 (57)  south, mouth of the middle channel
``tck``, ``trst_n``, ``tap_*``, scan chains 10 to 15 (18)              south, mouth of the east channel
``road_valid``, ``road_ready``, ``road_eoe``, ``road_data[47:0]``      west face of the notch, from 25 um north of the inner corner
``road_data[79:48]`` (layers 4 to 7)                                   south face of the notch, from 25 um east of the inner corner
``pkt_*`` (555)                                                        west edge of the north-west quarter, in bit order
power taps                                                             south edge and north edge west of the notch (section 13)
=====================================================================  ============================================================

The road pins stand 2.52 um apart, so the 51 pins of the west face end about
151 um and the 32 pins of the south face about 103 um from the inner corner,
where E0 stands. The first cut placed the TAP at the middle channel and all
scan ports at the east channel. Of the 158 ports at the channel mouths, the
west mouth takes the most (83). The 555 packet pins are spread evenly over
the 1,494 um of the north-west quarter's west edge between the core margins,
at a pitch of about 2.69 um.

13 Power grid and IR drop
=========================

The static IR drop limit is 2% per rail at 1.25 times the larger of the
full-load power and the all-macro MBIST power. At the measured power this is
2% / 1.25 = 1.6% per rail. The drops of the two levels add, so the limit is
split as follows.

=============  ==========  =======================================================
Level          IR limit    Grid
=============  ==========  =======================================================
layer_pair     0.5%        Metal1 follow-pins, straps on Metal5 and TopMetal1 (vertical)
hitorg         1.1%        TopMetal2 straps (horizontal) across the die, TopMetal1 in the channels and the top's regions
=============  ==========  =======================================================

The top's TopMetal2 straps are joined to each partition's TopMetal1 straps
where they cross. The supply enters through six VDD and six VSS TopMetal2 taps,
three pairs on the south edge and three pairs on the north edge west of the
notch. TopMetal2 lines that are wider than 5 um and run side by side for more
than 50 um are kept 5 um apart (the kit's TM2.bR), in straps and rings too.
The full-load power is taken from the activity of the testbench workload run.

In the final layout (run R15) the full load is 199.9 mW and all-macro MBIST
282.4 mW, so the drop is analysed at 352.9 mW. Each partition's grid is fed
only where the top's TopMetal2 straps cross its TopMetal1 straps, and its
drop is added to the top's. The worst sum is 1.25% on VDD with the full-load
pattern scaled to that power, of which the partition takes 0.06% and the top
1.19%, and 0.63% on VSS with the MBIST pattern.

14 Clock structure
==================

``clk`` enters at the mouth of the middle channel, runs north through it to
the strip, and is balanced to the four partition clock pins and to the top's
registers. The partition clock pin lies on the north edge at 764.64 um from
the partition's west edge, so the four pins stand at x = 785.28, 2,316.96,
3,848.64 and 5,380.32 um, symmetric about x = 3,082.80 um, 18.5 um east of
the inner corner (run R15). The top's tree takes each
partition's insertion delay from its timing model and drives the partition
pins early by that amount. Inside the partition the macros' clock pins have
a branch of their own, from a buffer at the clock port through a hub between
the macro columns and one driver for each macro, which runs 0.66 ns ahead of
the registers at the slow corner for the read path and also gives the
macros' inputs their hold (run R15). ``pclk`` and ``tck`` have small
separate trees from the south edge to the APB slave and the TAP.

Every pin of the trees, clock pins of flops, latches, gates and macros
included, is kept within 150 ps of slew at every corner and mode. The trees
use no buffer or inverter below size 4 and clusters of at most 100 um, each
driver is sized against the slowest pin on its net, a clock gate or a port
gets a buffer beside it, clock nets over 300 um have twice the spacing, and
the unrepeated trunks up the channels end in a small buffer.

15 Budgets
==========

15.1 Top ports
--------------

The port budgets are external delays relative to the clock at the port. The
internal share is the period less the external delay and the setup
uncertainty. "Functional" stands for ``func``, ``scan_capture`` and ``mbist``.
Each port is driven by ``sg13g2_buf_2`` and loaded with 20 fF.

=========  =====  ================  =================  ==================
Ports      Clock  Modes             External delay     Internal share
=========  =====  ================  =================  ==================
hit_*      clk    functional        4.3 ns             3.95 ns
spill_*    clk    functional        4.3 ns             3.95 ns
road_*     clk    functional        3.0 ns             5.25 ns
pkt_*      clk    functional        3.8 ns             4.45 ns
apb_*      pclk   functional        9 ns               10.75 ns
tap_*      tck    all               45 ns              54.75 ns
scan_*     clk    scan_shift        18 ns              21.75 ns
=========  =====  ================  =================  ==================

``tap_tdo`` is launched on the falling edge of ``tck``, so its internal share
is 100 - 50 - 45 - 0.25 = 4.75 ns.

Port budgets count from the mean clock arrival at the registers. The top's
clock tree must bring each port register within 300 ps of the mean arrival,
or within 500 ps for a port register on a branch that also clocks SRAM macros.

15.2 Partition ports
--------------------

A register-to-register path across the partition edge has 8.503 - 0.25 =
8.25 ns. Each partition port has a budget, the part of that time left outside
the partition, counted from the mean clock arrival at the registers. The
top's needs are taken at the slow corner with 5% derate from a 0.5 ns
register, 0.4 ns/mm of wire and 0.3 ns of skew. The partition's own side is a
port buffer, the first register and a few gates (about 1.5 ns), or the reset
tree to all registers (about 3.7 ns with recovery). The budgets are as
follows.

==============================================================  ==============  ===============  ==========================================
Partition ports                                                 Budget          Partition share  Top's need
==============================================================  ==============  ===============  ==========================================
``rst_n``                                                       3.5 ns          4.75 ns          2.0 ns, synchronizer and 3 mm
``test_mode``, ``scan_en`` outside shift                        4.5 ns          3.75 ns          static in a mode
``scan_en`` in shift                                            20 ns (shift)   \-               18 ns at the die edge and 2 ns of tree
``hit_valid``, ``hit_data``, ``hit_ready``                      5.4 ns          2.85 ns          5.4 ns, below
``hit_hold``, ``state_clear``, ``eoe_hold``                     4.5 ns          3.75 ns          2.0 ns, top register and 3 mm
``road_valid``, ``road_eoe``, ``road_page``, ``road_ssid``      4.5 ns          3.75 ns          2.0 ns, E0 and 3 mm
``stall``                                                       5.5 ns          2.75 ns          3.2 ns, packet stage and 6 mm
``spill_ready``, ``mbist_cmd``                                  4.5 ns          3.75 ns          2.0 ns, top register and 3 mm
``bucket_*``, ``spill_valid``, ``spill_data``                   4.5 ns          3.75 ns          2.9 ns, 3 mm and 1.2 ns of logic
``layer_eoe``, ``layer_open``, ``spill_created*``, ``busy``     4.5 ns          3.75 ns          2.9 ns, 3 mm and 1.2 ns of logic
``range_error``, ``mbist_fail``, ``mbist_fail_addr``            4.5 ns          3.75 ns          2.9 ns, 3 mm and 1.2 ns of logic
``scan_in``                                                     20 ns (shift)   \-               latch before the partition, below
``scan_out``                                                    15 ns (shift)   \-               latch at the end of the chain, below
==============================================================  ==============  ===============  ==========================================

The budgets leave each level at least 1 ns over these needs, except the top's
side of the hit ports. There the top needs the 4.3 ns outside the block, its
port buffer, a hold delay cell of 0.74 ns and 20 um of wire, with 0.25 ns to
spare, because the partition's hit pins ask for up to 1.26 ns of hold. The
first budget of 4.6 ns failed the top's setup by 0.145 ns on ``hit_ready``,
and 5.4 ns leaves the partition 2.85 ns, in which it met setup with 0.37 ns
to spare (run R04).

Each chain enters from a lockup latch of the top and leaves through one of its
own, and both latches pass their bit at the falling edge. In shift (40 ns) the
scan input therefore arrives half a period late, and ``scan_out`` must be out
5 ns after its latch opens, which leaves the top 15 ns to its next flop. In
the other modes ``scan_in`` has the 4.5 ns of the top's registers and
``scan_out`` 3.0 ns, since its latch opens at 4.25 ns.

15.3 Long runs and sizes
------------------------

The longest one-cycle runs are the registered stall from the packet stage to
each partition input (about 6 mm, then a local tree to about 1,300 enables per
partition), the E5 to E6 packet run (about 3 mm), ``u_pair3``'s bucket data to
E5 (about 3 mm) and the road distribution from E0 (about 3 mm).

The planned size is 18,000 instances per partition and 14,000 at the top. The
cell-count ceiling of each level is twice its estimate (36,000 and
28,000). In the final layout (run R15) the partition holds 19,659 placed instances
and the top 19,700, counted without fill and decap cells, so the block holds
98,336, 14.3% over the 86,000 of the requirement. The count includes the
clock trees, timing, hold and port buffers, antenna diodes and tie cells.
Nothing was padded or cut to reach a count.

16 Changes as ECOs
==================

A change to a signed-off release is made as a functional ECO on that
release's routed top. The partition, the floorplan, the pins, the power grid
and the clock tree then stay as they were signed off, and only the top's
changed logic is placed and routed again. Release 1.1 was made this way on
release 1.0, and the next change follows the same steps with its name in
place of ``spill_count``. Sections 12 to 15 give release 1.0's layout, which
release 1.1 keeps apart from the cells of the ECO.

16.1 Locked sources
-------------------

The released RTL, testbench, design file, limits files and scripts stay as
they are. Make still rebuilds release 1.0's routed database
(``build/hitorg/9_finish.odb``), and both of its sign-off configurations still
pass. ``signoff lock`` checks that the locked files are byte-identical.

A value that only the new release needs is set in a file that only the top
reads. ``hitorg_pkg`` is also RTL of the partition, and a change to it would
give the top a partition RTL other than the one that was signed off, which
fails the top's levels check. Release 1.1 therefore sets its ID in
``apb_registers`` and its IDCODE in ``tap_controller``, and ``hitorg_pkg``
keeps the values of release 1.0.

16.2 Patch and synthesis
------------------------

The change is one patch of the RTL, the reference model, the testbench and
the design file (``eco/spill_count/spill_count.patch``). ``make eco-src``
applies it to a copy in ``build/eco_spill_count/src/``, and the files that
the patch leaves alone are read from the checkout. The patched top is
synthesized with the release's synthesis script and the same partition views,
so only the top's netlist is made again. The gate-level benches take the
expected ID and IDCODE of the netlist that they run on, so one bench serves
both releases.

16.3 Cone comparison
--------------------

``flow/eco/cones.py`` compares the release's synthesized netlist with the
patched one, endpoint by endpoint. The endpoints are the input pins of the
registers, latches, clock gates and macros, and the output ports. The
comparison takes three steps.

1. Structural hashing, with buffers taken as wires and inverter pairs
   cancelled, matches the cones that are built alike.
2. Random simulation of 16,384 patterns parts the cones that differ.
3. A proof (ABC's ``cec``) shows that all other endpoints are equal. An
   endpoint at which the proof fails is counted as changed, and the proof is
   repeated without it.

Structure alone is not enough, because synthesis rebuilds logic that the
change does not touch (buffer trees, inverter pairs, cell choices) when one
module changes. For release 1.1 a structural comparison flagged 1,818
endpoints (the design review, DR-45).

The script writes the edit list. It holds the changed endpoints, the new
registers, the logic cones to copy from the new netlist, and the old nets
that the copied cones read (register outputs by name, input ports behind
their port buffers, and ties). In the first run for release 1.1 the D inputs
below changed, 80 in all, the 32 flops ``u_spill_arbiter.spill_count_q`` were
new, and 578 logic cells were to be copied.

==========================================  ====
Register                                    Bits
==========================================  ====
``u_apb_registers.prdata_q``                32
``u_apb_registers.read_data_q``             32
``u_apb_registers.req_word_q``              5
``u_apb_registers.req_wdata_q``             3
``u_apb_registers.apb_state_q``             2
``u_apb_registers.req_write_q``             1
``u_apb_registers.req_q``                   1
``u_apb_registers.pready_q``                1
``u_apb_registers.pslverr_q``               1
``u_tap_controller.dr_q``, bits 28 and 29   2
==========================================  ====

16.4 ECO script
---------------

``eco/spill_count/eco.tcl`` is one script on the release's routed database
(``9_finish.odb``). It starts an incremental global route and then runs the
steps below, saving a database after each.

=================  ===============================================================
Database           Step
=================  ===============================================================
``eco_1_edit``     new flops created as scan flops, copied cells created, changed
                   endpoints reconnected, old gates that nothing reads removed
``eco_2_place``    new cells placed and legalized
``eco_3_connect``  clock, reset and scan enable of the new flops joined, new
                   flops stitched into the chains
``eco_4_repair``   new cells sized, new and changed nets buffered
``eco_5_route``    touched nets routed again, second repair on extracted wires,
                   changed nets routed again, antennas repaired, route checked
``final``          rows filled, DEF, netlist, SPEF, GDS and block LEF written
=================  ===============================================================

Each new cell is first put at the middle of the placed pins that it connects
to, in rounds, so that a cell between new cells follows its neighbours. Where
the middle falls on a macro or a partition, which hold no rows, the cell
takes the position of the nearest connected cell instead. It then moves to
the nearest free room in the rows, which the fillers mark in row pieces of
5 um. The fillers there are removed, and the new cells are legalized with
every start cell locked.

The clock, reset and scan enable pins of each new flop join the nearest leaf
of the existing tree that has room under the fanout limit of 8. Where no leaf
within 200 um has room, a new leaf buffer is added. Each new flop is stitched
into the nearest top chain between two flops on the ungated ``clk``, so no
lockup latch is needed, and no chain takes more than a quarter of the new
flops, which keeps the lengths within 5% of each other. The script writes the
chain report and the stitch order, which the gate-level scan runs and the
chain table of the production test note read.

Repair holds the start cells and the unchanged nets (dont-touch). Only new
cells are sized, only new and changed nets are buffered, and no cell is
moved. The nets whose pins changed lose their wires and are routed again by
an incremental global route and a detailed route. A second repair then runs
on the extracted wires, with only the nets that new cells drive free: it holds
them to 0.6 ns edges and the new paths to 1.2 ns of slack, because the
sign-off's extraction reads up to twice the flow's capacitance on long wires
(the design review, DR-47). The changed nets are routed again, antennas are
checked and repaired, and the route is checked.

In the first trial, without the second repair, the script removed 445 cells
and added 686 (610 of the new cones and flops, 73 repair buffers and 3 leaf
buffers), moved no start cell and routed 1,937 nets again, and the sign-off
put the top's worst setup slack at 0.549 ns on the new decode. With the
second repair it adds 819 cells (561 copied gates, 32 flops, 224 repair
buffers and two leaf buffers) and routes 2,085 nets again, and the top keeps
release 1.0's 0.738 ns (run R17).

16.5 Sign-off configuration
---------------------------

``signoff/hitorg_spill_count.toml`` includes the same locked limits as the top
(``hitorg.limits.toml``). It names the patched design file and the ECO's
netlists, DEF and GDS, and keeps the top's macros, crossings and modes. Its
``[frozen]`` table compares the ECO's layout with release 1.0's routed top and
keeps the ports, pins, pin order, outline, placement and clock tree. The
exceptions are listed below with their reasons.

======================================  ==========================================================
Exception                               Reason
======================================  ==========================================================
gates of the replaced cones             removed by the ECO, which lists them in
                                        ``reports/eco_removed.txt``, repair buffers among them
``u_spill_arbiter.spill_count_q*``      new sinks of the ``clk`` tree
``eco_clock_leaf_*``                    new leaf buffer for sinks that found no leaf with room
                                        under the fanout limit of 8
======================================  ==========================================================

The configuration has the goals below, set from the trials.

===============  =======  ===========================================================
Goal             Bound    Basis
===============  =======  ===========================================================
cells_added      850      686 in the first trial, 819 with the second repair
cells_moved      0        start cells are locked in placement and held in repair
nets_rerouted    2,200    1,937 in the first trial, 2,085 with the second repair
===============  =======  ===========================================================

The plan's budget of 300 to 600 cells counted the new logic only. A copy by
cones brings the whole cone of each changed register, such as the 32-bit read
multiplexer behind ``read_data_q`` with all its sources, so the bound on the
added cells follows the trials (the design review, DR-46 and DR-47).

16.6 Checks, hand-off and record
--------------------------------

The ECO's sign-off proves its final netlist equal to the patched synthesis
(check ``equiv``) and to the patched RTL (check ``rtl``), and its ``levels``
check holds it to release 1.0's partition run. ``make signoff`` runs the
project's checks on both tops: the gate-level runs, flat timing,
clock-tree slew, TopMetal2 spacing, IR drop with the levels added and the
cell count. The gate-level runs expect the IDs of the netlist that they run
on, and the scan runs of release 1.1 read the ECO's chain report. The make
targets are as follows.

============================  ================================================================
Target                        Builds or checks
============================  ================================================================
``make eco-src``              patched copy of the sources
``make eco-spill_count``      the ECO from release 1.0's routed database to GDS
``make spill-wrap``           the patched testbench across the counter's wrap at 2^32, with a
                              top that presets the counter (DR-48)
``make signoff``              partition, release 1.0's top and the ECO, each with the sign-off
                              command, and the project's checks on both tops
``make handoff``              release 1.1's views from the ECO's database and its sign-off
                              extraction, with their checks
``make handoff-release-1.0``  release 1.0's views, with their checks
============================  ================================================================

Each ECO run that decides something gets a row in the run table and a record
in runs/, with the counts of the edit list, the figures of the goals, the
sign-off's lines and whatever failed or went unchecked.

16.7 Release 1.1 figures
------------------------

The first trial and the final run of release 1.1 (both in run R17) gave the
figures below. Only the first trial's layout and slack figures are given.

======================================  ===========  ======================================================
Quantity                                First trial  Final run
======================================  ===========  ======================================================
endpoints changed                       80           80
cells copied                            578          578
cells removed                           445          445
cells added                             686          819
nets routed again                       1,937        2,085
placed instances of the top             \-           20,074 (19,700 in release 1.0)
worst setup slack, slow corner          +0.549 ns    +0.738 ns (sign-off and flat)
worst hold slack                        \-           +0.067 ns (sign-off and flat)
worst clock-tree slew                   \-           143 ps at the slow corner
full-load power                         \-           200.2 mW (199.9 mW in release 1.0)
worst IR drop, levels added             \-           1.25% (VDD, 353.2 mW)
======================================  ===========  ======================================================

17 Spare cells
==============

Releases 1.0 and 1.1 hold no spare cells, so a fix found after the masks are
made would need every mask again. Release 1.2 places groups of spare cells
in the free rows of release 1.0's routed partition and release 1.1's routed
top, so that a later fix can be made in the metal and via layers alone. No
start cell is moved, resized or removed, and no start wire or via changes.
Only the spare cells, their tie nets and the fill around them are new. The
function, ports, pins, outline, clock trees and scan chains are those of
release 1.1. The integration notes, section 10, say how a fix uses a group.

17.1 Group
----------

A group holds the 19 cells below. Each is named ``spare_g<G>_<cell>``, with
G the group's number and the cell's name from the first column, so that the
spare table, the sign-off exceptions and a later fix find every spare by
query.

================  =====================  =====  ==========================================================
Cell              Kit cell               Count  Use
================  =====================  =====  ==========================================================
dff0, dff1        ``sg13g2_sdfrbpq_1``   2      scan flop with asynchronous reset
nand0, nand1      ``sg13g2_nand2_1``     2      logic
nor0, nor1        ``sg13g2_nor2_1``      2      logic
inv0, inv1        ``sg13g2_inv_2``       2      logic, inversion
mux               ``sg13g2_mux2_1``      1      select
xor               ``sg13g2_xor2_1``      1      compare, parity
a21oi             ``sg13g2_a21oi_1``     1      and-or-invert
o21ai             ``sg13g2_o21ai_1``     1      or-and-invert
buf4              ``sg13g2_buf_4``       1      driver of a long or heavily loaded net
buf2_0, buf2_1    ``sg13g2_buf_2``       2      reserved to split a full clock, reset or scan-enable leaf
diode0, diode1    ``sg13g2_antennanp``   2      antenna diode for a long new wire, unconnected
tielo             ``sg13g2_tielo``       1      driver of the group's tie net
tiehi             ``sg13g2_tiehi``       1      constant 1 for a fix that needs one, output unconnected
================  =====================  =====  ==========================================================

The two ``buf_2`` are there because a spare flop in service needs a leaf of
the clock, reset and scan-enable trees, and every leaf of those trees
already drives 8 loads, the fanout limit of the kit's Liberty. A metal-only
fix cannot add a leaf buffer, so it splits a full leaf with a ``buf_2`` of
the group instead. The diodes are there because a metal-only fix cannot
insert one either.

A group takes 73.92 um of row width and 279.4 um2 (the kit's LEF). It lies
within a square of 30 um, which holds seven whole rows of 3.78 um, or
210 um of row length, so a window of which about 35% is free can take a
group.

17.2 Tie-off
------------

Every input of a group except the diodes' is on the group's tie net
``spare_g<G>_lo``, driven by its ``tielo``. The flops thus have D, SCD, SCE,
CLK and RESET_B low, so each is held in reset and reads 0, in the four-state
simulation too. No spare input floats and no spare pin switches, so the
spares add leakage only. A tie net has 34 loads, which is allowed because a
constant net is exempt from the fanout limit at sign-off. The outputs are
unconnected, and the diodes' pins and the ``tiehi`` output are on no net.
No spare is on a clock, reset or scan-enable tree or on a scan chain.

17.3 Lattice and bound
----------------------

Every placed logic cell must have a complete group within 200 um in the
partition and 300 um at the top, measured as the Manhattan distance from the
cell's centre to the group's centre, the middle of the box around the
group's cells. Buffers and repeaters count as logic cells. The groups are
set on a staggered lattice whose rows stand p apart, with points 2p apart
along a row and alternate rows offset by p. The diamonds of Manhattan radius
p around its points tile the plane, so every place lies within p of a point,
with one point per 2p^2 of area. A square grid needs a pitch of p, and
twice the points, for the same bound. Each level takes p equal to its bound.

The spare cells may be at most 3.5% of the partition's placed cells and 6%
of the top's, counted against the placed standard cells of the start
layout, fill aside. The lattices and the largest number of groups within
each share are given below.

======================================  ====================  ====================
Quantity                                layer_pair            hitorg
======================================  ====================  ====================
row pitch p                             200 um                300 um
point pitch along a row                 400 um                600 um
offset of alternate rows                200 um                300 um
bound, Manhattan, cell to group centre  200 um                300 um
largest share of spare cells            3.5%                  6%
placed cells of the start               19,659 (run R15)      20,074 (run R17)
most groups within the share            36 (684 cells)        63 (1,197 cells)
======================================  ====================  ====================

A lattice point gets a group only where it is the nearest point of some
logic cell. A group stands on the free sites nearest its point, so groups
are added where the lattice leaves a logic cell out of reach. The bound is
checked at every logic cell of the final layout.

17.4 Keep-outs
--------------

A group stands only on row sites that hold fill in the start layout. The
following sites are not used:

* sites under a macro or partition, its halo or a hard placement blockage,
  which includes the 12 um strip on the pin side of each macro row
* sites within 1 um of a TopMetal1 supply strap, whose via stacks reach
  down to the rails
* sites within 0.4 um of a signal wire or via on Metal1, so that no spare
  pin touches a start wire

The channels between partitions hold no rows, so no group stands there. The
soft blockages over the partition's 80 um gaps and side channels and over
the top's strip keep global placement out but hold buffers, and groups may
stand there to reach those buffers.

Every input of a spare cell, and the output of the ``tielo``, must also have
a Metal2 track over it that no start wire or via comes within 0.31 um of,
over a stretch of 0.6 um along the pin. The tie net enters each pin through
such a track, since no start wire may move to make room. This rule, more
than the free sites, decides where a group can stand in the denser parts of
the layout.

17.5 Spare stage
----------------

One script, ``eco/spares/spares.tcl``, runs on a routed database of either
level (``make spares``). The partition's stage runs on release 1.0's routed
partition, and the top's on release 1.1's routed top, the ECO's database,
with the views of the 1.2 partition. Releases 1.0 and 1.1 are not changed,
and make still builds both. The stage takes the steps below and writes a
database or DEF after each.

=======  =========================================================================
Step     Work
=======  =========================================================================
survey   rows, cells, macros and halos, blockages, signal Metal1 and Metal2, and
         the TopMetal1 straps of the start layout written out
plan     group sites chosen in the free room of the rows (``eco/spares/plan.py``),
         with the share, the worst distance and any cell over the bound reported
place    fill removed under each planned cell, the cells placed on their sites
         with no placement step run, every input tied to its group's tie net,
         the rows filled again
route    tie nets routed in a scratch session in which every other net is held
         as fixed wiring
splice   the tie nets' wiring copied into the placed DEF (``eco/spares/splice.py``)
final    router check and wiring check of the whole layout, DEF, netlist, SPEF,
         GDS, LEF and the spare table written
=======  =========================================================================

The plan tries the lattice at 16 phases, in steps of a quarter pitch in
each direction. It keeps the phase with the fewest logic cells over the
bound, then the fewest groups, then the least worst distance. A group's
cells are packed first fit into the free sites of a 30 um window, widest
cells first and rows nearest the window's middle first. Windows are tried
in steps of 6 sites and one row in the partition, and 12 sites and two rows
at the top. The window is sought within a third of the bound from the
lattice point, and failing that within half the bound from the middle of
the cells that the point serves. Where a logic cell is still out of reach, a
group is added among such cells, and then a group that no cell needs is
dropped. Groups are numbered from the south-west, row by row.

The router moves neighbouring wires and clock trunks when it routes on the
whole database, even around fixed wires, and the stage has no timing repair
to answer a moved wire (the partition's worst hold slack is +0.041 ns). The
tie nets are therefore routed in a scratch session read from the placed DEF,
in which every other net is made special and its wires and vias become
special wiring that the router must keep clear of. The tie nets leave their
pins on Metal2 at once, since Metal1 lies under the cells' own shapes. Only
the tie nets' entries of the scratch DEF are copied into the placed DEF,
after a check that they join the same pins, so no start wire or via moves.
A tie net stays within its group's 30 um square, which keeps it short for
the antenna rule.

The stage writes one SPEF, since the kit's extraction rules hold one model.
The hand-off carries the sign-off's SPEF of each corner, as for the earlier
releases. The spare table gives the group, instance, cell, x, y and level of
every spare cell. The stage writes it for each level, the hand-off carries
both in one file, and the generated tables of the documents list the
groups.

17.6 Sign-off and checks
------------------------

Release 1.2 has two sign-off configurations of its own, each including its
level's locked limits. Each has a ``[frozen]`` table against its start that
keeps the ports, pins, pin order, outline, placement and clock tree, and the
wires and vias of the layers below.

=====================  ==================================  ============================================
Configuration          Start of ``[frozen]``               Layers kept, with their vias
=====================  ==================================  ============================================
``layer_pair_spares``  release 1.0's routed partition      Metal1 to Metal5, TopMetal1
``hitorg_spares``      release 1.1's routed top (the ECO)  Metal1 to Metal5, TopMetal1, TopMetal2
=====================  ==================================  ============================================

The only exception is ``spare_g*``. The command counts every cell with a
clock pin in the clock tree, so each spare flop, clocked from its tie net,
is a new sink, and the tie nets are new wires on the kept layers. Fill is
not listed, because it has no signal pins and the command never counts it
as a change, so an exception for it would match nothing and fail as unused
(the design review, DR-50). ``hitorg_spares`` signs off on the views and the
run of ``layer_pair_spares``.

The goals below were set from the first trial (runs R19). The command
counts a cell without a net like fill, so the two diodes and the ``tiehi``
of each group are not among the added cells.

=============  =====================  =================  ==========================================
Goal           ``layer_pair_spares``  ``hitorg_spares``  Basis
=============  =====================  =================  ==========================================
cells_added    at most 464            at most 800        16 cells with a net in each group
cells_moved    0                      0                  no placement step runs
cells_resized  0                      0                  the stage sizes no cell
cells_removed  0                      0                  only fill is removed
nets_rerouted  at most 29             at most 50         the new tie nets, one a group
=============  =====================  =================  ==========================================

The project's own check of the spares is ``make spare-check-layer_pair``
and ``make spare-check-hitorg``. It reads the level's DEF of the spare stage,
not the spare table, fails if it cannot read it, and judges the items
below.

========  =========================================================================
Item      Checks
========  =========================================================================
groups    every group complete, with its cells by type, and within a 30 um square
tie-off   every spare input on its own group's tie net, driven by its ``tielo``
          alone and joining nothing else, and the outputs and diodes free, so that
          no spare is on a clock, reset or scan-enable tree or a scan chain
distance  a complete group within the bound of every placed logic cell
share     spare cells within the level's share of the start's placed cells
========  =========================================================================

Its bad inputs, ``make spare-check-layer_pair-bad`` and
``spare-check-hitorg-bad``, are two copies of the level's layout, each of
which must be read and fail one item. In one, the group whose loss leaves a
cell farthest out is removed with its tie net, which fails the distance
item. In the other, the SCE input of one spare flop is taken off its tie
net and left floating, which fails the tie-off item. CI runs the same check
and bad inputs on a small generated layout (``make spare-check-fixture``).

``make signoff`` runs the spare stage, both configurations and the spare
checks, and also the gate-level scan flush, scan capture, reset and MBIST
runs, flat timing, clock-tree slew, TopMetal2 spacing and IR drop on the
netlists and layouts of release 1.2. The scan runs read release 1.1's chain
files, because no spare flop is on a chain.

17.7 Release 1.2 figures
------------------------

The plan, counted on the start layouts before the first run, and the spare
check of the final layouts gave the figures below (runs R19). Timing, clock
trees, chains and IR drop before and after the stage are compared in the
run record of R19.

=================================  ======================  ======================
Quantity                           layer_pair              hitorg
=================================  ======================  ======================
placed cells of the start          19,659                  20,074
groups                             29 (12 on the lattice)  50 (40 on the lattice)
spare cells                        551                     950
share of the start's placed cells  2.80%                   4.73%
worst distance to a group          265.2 um                298.3 um
logic cells over the bound         3                       0
=================================  ======================  ======================

The partition misses its bound of 200 um at three buffers. Two of them,
``load_slew6035`` and ``load_slew6060`` at 262 and 265 um, stand in the east
side channel between the macro rows and the core's edge, at the height of
the macros' middle. That channel is 16.2 um wide, narrower than a spare
flop (16.8 um), and every row that can hold a complete group lies more than
200 um away, so no group can be placed within their bound. The third,
``clkbuf_4_1_0__00257_`` at 209.7 um, stands in the 80 um gap between two
macros, whose Metal2 tracks carry the wires between the bands, so no window
there has open pins for a group. The partition's spare check therefore
fails its distance item at these three cells, and the miss is listed in the
README. Moving the buffers would break release 1.0's placement, which the
release must keep.

18 STATUS.idle in metal
=======================

A start that finds the block not idle at an event boundary is rejected, and
before release 1.3 software could not see beforehand whether a start would
be accepted. Release 1.3 adds a read-only STATUS bit for that condition and
new IDs, and makes the change in the metal and via layers of release 1.2's
routed top alone, with the top's spare gates. It is the first fix made by
the metal-only procedure of the integration notes, section 10. The
partition, its four instances and their views are release 1.2's.

18.1 Change
-----------

The items below change from release 1.2.

=================  ==================  ===============================================================
Item               Release 1.2         Release 1.3
=================  ==================  ===============================================================
STATUS bit 6       reserved, reads 0   ``idle`` (RO), ``u_event_sequencer.idle_q`` as at the ``clk``
                                       edge where the read takes its value
STATUS at rest     0x0000_0000         0x0000_0040, and 0x0000_0046 after a passing run
APB ID (0x000)     0x4849_0002         0x4849_0003 (bit 0 set)
TAP IDCODE         0x2048_4001         0x3048_4001 (version 3, bit 28 set)
TAP MBIST_STATUS   bit 23 reads 0      unchanged, since its snapshot is held in flops and the fix
                                       uses gates only
=================  ==================  ===============================================================

``idle_q`` is the condition on which a start is accepted (section 7.3, step
3). The clk side returns it as bit 6 of a STATUS read. The pclk side builds
every STATUS answer itself and forced bit 6 to 0, so it now passes bit 6 of
the clk-side read data as well (the design review, DR-57). While the ``clk``
domain is seen in reset a STATUS read still answers 0x0000_0020 with
``apb_pslverr``, so idle reads 0 then. A write to bit 6 is ignored. What a
read returns at the ports is given in the interface specification, section
6. Releases 1.0, 1.1 and 1.2 keep building and signing off unchanged, each
with its own IDs and STATUS values.

18.2 Patch and synthesis
------------------------

The change is one patch, ``eco/idle_status/idle_status.patch``, over release
1.1's patched sources, as release 1.1's patch was over release 1.0's.
``make idle-src`` applies it to a copy in ``build/idle_status/src/``. It
changes ``apb_registers`` (the ``idle`` input, bit 6 of the clk-side read
value, the pclk-side STATUS answer and the ID), ``tap_controller`` (the
IDCODE), ``hitorg`` (``idle`` from the event sequencer), the reference model,
the testbench and the design file. As in section 16.1, ``hitorg_pkg`` keeps
release 1.0's values. ``make synth-idle_status`` synthesizes the patched top
with the release's script and the same partition views as release 1.1's
synthesis, so that the comparison below sees only the patch.

18.3 Cone comparison
--------------------

``make cones-idle_status`` compares release 1.1's synthesized netlist with
the 1.3 synthesis by the method of section 16.3. The layout netlist cannot
be compared with a synthesized one, because it holds scan pins, lockup
latches and spare flops that synthesis never makes (the design review,
DR-58). The list must hold exactly the four endpoints below and no new
endpoint or register, or the target fails. The endpoints are then found in
the 1.2 layout by register name.

==================================  =====  ===========================================
Endpoint                            Clock  Change
==================================  =====  ===========================================
``u_apb_registers.read_data_q[6]``  clk    STATUS read value gains ``idle``
``u_apb_registers.prdata_q[6]``     pclk   STATUS answer passes bit 6
``u_apb_registers.prdata_q[0]``     pclk   ID bit 0 set
``u_tap_controller.dr_q[28]``       tck    IDCODE bit 28 set
==================================  =====  ===========================================

18.4 Gate edit
--------------

One stage, ``eco/idle_status/idle.tcl`` with ``plan.py`` and ``splice.py``
beside it, works on release 1.2's routed top (``make idle-status``). It takes
the steps below and writes a DEF or database after each.

=============  ==========================================================================
Step           Work
=============  ==========================================================================
survey         rows, spare cells and every Metal2 shape with its net written out
plan           nets named, spare gates chosen and the edit proved (``plan.py``)
edit           pins moved onto the named nets, each changed net's wiring removed
route ties     tie nets routed in a scratch session, Metal2 to Metal5
splice         the tie nets' wiring copied into the edited DEF (``splice.py``)
route logic    logic nets routed in a second scratch session, Metal1 to Metal5
splice         the logic nets' wiring copied in
final          router, wiring and antenna checks, DEF, netlist, SPEF and abstract written
=============  ==========================================================================

For each endpoint the plan names the release 1.2 nets that the new function
reads and maps the function onto spare gates of the nearest group within
300 um of the flop, as follows.

.. list-table::
   :header-rows: 1
   :widths: 13 37 27 23

   * - Endpoint
     - Nets named (release 1.2 layout)
     - New function
     - Gates
   * - ``read_data_q[6]``
     - old D ``eco__02060_`` (read multiplexer of bit 6 with its hold term),
       select ``net10298`` (serve and not ``req_write_q`` and ``req_word_q``
       = STATUS), ``u_event_sequencer.idle_q``
     - D = old | (select & idle), as inv(a21oi(A1 select, A2 idle, B1 old))
     - ``spare_g12_a21oi``, ``spare_g12_inv0``, group 12, 56.5 um from the
       flop
   * - ``dr_q[28]``
     - old D ``eco__06812_`` (shift, status capture and hold), capture
       ``eco__06705_`` (Capture-DR and IDCODE selected, release 1.1's copy
       for bit 29)
     - D = old | capture, as inv(nor2(A old, B capture))
     - ``spare_g12_nor0``, ``spare_g12_inv1``, group 12, 96.2 um
   * - ``prdata_q[0]``
     - old D ``net10281``, id_n ``eco__01775_`` = not (local answer and not
       ``apb_pwrite`` and word = ID)
     - D = old | ~id_n, as nand2(A id_n, B inv(old))
     - ``spare_g11_inv0``, ``spare_g11_nand0``, group 11, 70.7 um
   * - ``prdata_q[6]``
     - input B2 of the a22oi ``eco__09288_`` on ``eco__01802_`` (load and not
       a STATUS read), moved to ``eco__01780_`` (load)
     - bit 6 of the clk-side read data loaded on every read
     - no spare gate

The plan's comments give each function in this form. The ID and IDCODE bits
are plain ORs, because the old value is 0 whenever the new select is
active. In the a21oi the old path keeps the fast B1 input and the new term
enters through A1 and A2. The inverter drives the wire back to the flop
(DR-61). The STATUS mask of ``prdata_q[6]`` is shared by bits 6 to 31, which
reach it through the buffer ``eco__09287_``, so rewiring the mask to a tie
net would have unmasked bits 7 to 31 as well. The unmasked select of
bits 1 to 4, ``eco__01780_``, carries the function that bit 6 needs, and no
spare gate is used (DR-65). ``eco__06705_`` is named for the IDCODE capture
in place of release 1.0's ``_05873_``, which has the same function but five
pins, two of them hemmed in once every other net is held (DR-64).

Six spare cells go into service, in groups 11 and 12. Every input of each
is used, so no input stays on the tie net, and no diode, ``tiehi`` or
``buf_2`` is used. The plan checks each edited endpoint against the 1.3
synthesis with 65,536 random patterns, biased so that wide decodes are met,
and then proves the four endpoints equal with ABC's ``cec``. It stops on a
difference, a missing net, or an endpoint pin that is not on its named old
net.

18.5 Access test
----------------

Before a spare cell is chosen, the spare stage's Metal2 access test (section
17.4) is run on every pin that the fix connects, outputs included, with the
wiring of the nets that will be routed again left out. A cell with a pin
that fails is passed over for the next (the design review, DR-59). The
plan's report lists each chosen pin with its free track.

The spare stage tested only an input's largest shape. The Y pin of
``inv_2`` has no shape wider than 0.185 um, narrower than the test's column,
so that test never passes it. The plan therefore tries each shape of a pin,
largest first, and each track over it (DR-62).

18.6 Routing and splice
-----------------------

Every net whose pins change loses its wiring in the edit step and is routed
again whole. As in the spare stage, each scratch session makes every other
net special and holds its wires and vias as special wiring, so the router
can move none of them. Two sessions are needed (DR-63).

* The tie nets go first, from Metal2 up, because Metal1 lies under the spare
  cells' own shapes. A first trial with Metal1 open left 132 shorts between
  the tie nets and the spare flops' Metal1.
* The logic nets follow with Metal1 open, on the DEF with the tie nets
  spliced in. Some old nets reach their pins only by Metal1, because the
  Metal2 above them carries other nets. A first trial from Metal2 up stopped
  with no access point at two pins of ``_05873_`` (DRT-0073).

Both sessions route up to Metal5 and stop on any router violation.
``splice.py`` copies only the routed nets' entries into the DEF that the
session started from, after a check that each joins the same pins and has
wiring. It then compares every other net and the COMPONENTS section byte
for byte with release 1.2's top DEF, and fails, removing its output, on any
difference.

The final step checks the whole layout with the router, counts wiring
faults and runs the antenna check, and fails on any router marker or
wiring fault. A group's diode would go on a new wire where the antenna
check asks for it. The GDS is merged with release 1.2's partition GDS. The
scan chains are release 1.2's, since the fix touches no scan pin, and the
spare table of both levels marks the cells in service with the release
and endpoint that took them.

18.7 Sign-off configuration
---------------------------

``signoff/hitorg_idle_status.toml`` includes the top's locked limits
(``hitorg.limits.toml``), names the patched design file, the 1.3 synthesis,
DEF and GDS, and signs off on the views and the run of
``layer_pair_spares``. Its ``[frozen]`` table against release 1.2's top DEF
keeps the items below and lists no exception.

======================  ==============================================================
Item                    Kept
======================  ==============================================================
ports, pins, pin_order  as release 1.2
outline                 as release 1.2
placement               no cell moved
base_layers             the same cells in the same places, fill included, so the fix
                        is metal-only
clock_tree              the same buffers and sinks (spare flops were already sinks in
                        the start)
layers                  wires and vias of TopVia1, TopMetal1, TopVia2 and TopMetal2
======================  ==============================================================

Metal1 to Metal5 are not kept as layers, because the rerouted nets change
on them. The goal on rerouted nets bounds those changes, and the splice
check holds every other net byte-identical. The goals below were set from
the first trial (run R21).

===============  =====  ====================================================================
Goal             Bound  Basis
===============  =====  ====================================================================
cells_added      0      the six gates in service were on their tie nets already, and no
                        diode or ``tiehi`` is connected (DR-60)
cells_moved      0      no placement step runs
cells_resized    0      no cell is sized
cells_removed    0      no cell is removed
nets_rerouted    17     nine release 1.2 nets whose pins change, six new nets of the spare
                        gates, and the tie nets of groups 11 and 12, 17 in the first trial
===============  =====  ====================================================================

18.8 Checks and hand-off
------------------------

``make signoff`` runs the stage, ``hitorg_idle_status`` and the checks
below, in the stream of release 1.2 and after its runs. CI runs the
configuration's lock, design and bench checks on the patched sources.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Checks
   * - ``mask-list``, ``mask-list-bad``
     - release 1.2's and release 1.3's top GDS compared layer by layer by
       XOR. Every layer outside the wiring stack (wells, active, poly,
       implants, contact, markers and text) must be identical, and the
       changed metal and via layers are listed as the masks to remake. The
       bad input is a copy of the 1.3 GDS with one spare cell moved by one
       site, which must fail on a layer below Metal1.
   * - ``spare-check-idle``, ``spare-check-idle-bad``
     - the spare check of section 17.6 on the 1.3 top, reading the list of
       cells in service. Each cell in service must drive a net other than
       its tie net, and every other spare must stay tied. The distance to
       the nearest whole group, and to a free cell of each kind, is
       reported and not bounded, since the bound of section 17.3 holds at
       the groups' insertion and a fix takes cells out of their groups. The bad inputs are the list with a spare
       that the layout does not hold and the list with a spare that the
       edit left tied.
   * - ``idle-layout-cones``, ``idle-layout-cones-bad``
     - the 1.2 and 1.3 layout netlists compared as in section 18.3, with the
       same four endpoints changed and every other proved unchanged. The bad
       input is release 1.1's cone list held to the 1.3 plan.
   * - ``idle-timing-signoff``
     - the worst setup path (slow corner) and hold path (fast corner) into
       each of the four endpoints in ``func``, before and after, each on its
       release's sign-off extraction
   * - ``gates-idle``, ``gates-idle-bad``
     - the gate-level scan flush and capture with release 1.2's chains,
       reset with the spare flops read, and MBIST from APB and from the
       TAP, with ID 0x4849_0003 and IDCODE
       0x3048_4001. The MBIST bench reads STATUS at rest (0x0000_0040),
       after each run (0x0000_0046) and under traffic on all layers
       (0x0000_0006). Beside release 1.2's bad inputs, release 1.2's STATUS
       values and an idle register whose D is tied to 1 must fail.
   * - ``flat-timing-idle``, ``tm2-spacing-idle``, ``ir-load-idle``,
       ``clock-slew-idle``, ``cell-count-idle``
     - flat timing, TopMetal2 spacing, IR drop with the levels added,
       clock-tree slew and the cell count on the 1.3 top with the 1.2
       partition and its run, with the bad inputs ``flat-timing-idle-bad``
       and ``ir-load-idle-bad``

``make handoff`` gives release 1.3's views of the top from the stage and its
sign-off run, with the spare table and the mask list. The partition's views
are release 1.2's. ``make handoff-release-1.2`` writes release 1.2's views.

18.9 Release 1.3 figures
------------------------

The trials of run R21 gave the figures below. The sign-off trial ran only
the frozen and timing checks. The mask list, the spare check, the
gate-level runs and the other checks of section 18.8 are not among these
figures.

===============================================  ===========================================
Quantity                                         Run R21
===============================================  ===========================================
endpoints of the synthesized netlists            12,802 each, 4 changed, none new
endpoints of the layout netlists after the edit  20,701 each, the same 4 changed
bad cone list                                    fails (96 new endpoints, 32 new registers,
                                                 ``apb_state_q[0]`` not in the plan)
spare cells in service                           6, in groups 11 and 12
nets routed again                                17 (15 logic, 2 tie)
wire of the logic session                        2,644 um (Metal1 107, Metal2 1,355,
                                                 Metal3 1,179, Metal4 2)
wire of the tie session                          286 um, all Metal2
nets and components byte-identical to 1.2        20,092 nets and every component
router markers, wiring faults, antenna faults    0, 0, 0
frozen items                                     11 of 11 pass
cells added, moved, resized, removed             0, 0, 0, 0
worst setup slack, every mode and corner         +0.738 ns (+0.738 ns in release 1.2)
worst hold slack, every mode and corner          +0.0675 ns (+0.0675 ns in release 1.2)
stage run time                                   about 1 minute
===============================================  ===========================================

Of the plan's 65,536 random patterns, 183 set a new 1 at
``read_data_q[6]``, 153 at ``dr_q[28]``, 121 at ``prdata_q[0]`` and 1 at
``prdata_q[6]``. Half of the pattern blocks hold nearly every leaf at 0, so
that an ID read, which needs ten address bits at 0, is met. The patterns
only screen the edit, and the proof settles it.

The slack of each changed endpoint before and after the fix, on each
release's sign-off extraction, is as follows (``func``, setup at the slow
corner, hold at the fast corner, run R21).

==================  ============  ===========  ===========  ==========
Endpoint            Setup before  Setup after  Hold before  Hold after
==================  ============  ===========  ===========  ==========
``read_data_q[6]``  2.047 ns      1.647 ns     0.449 ns     0.365 ns
``prdata_q[6]``     4.141 ns      4.425 ns     0.636 ns     0.634 ns
``prdata_q[0]``     3.997 ns      3.549 ns     0.472 ns     0.606 ns
``dr_q[28]``        46.768 ns     46.345 ns    0.164 ns     0.304 ns
==================  ============  ===========  ===========  ==========

The worst setup path into ``read_data_q[6]`` after the fix starts at
``u_apb_registers.ack_q`` and passes the nand4 ``eco__09545_``,
``spare_g12_a21oi`` (0.386 ns) and ``spare_g12_inv0`` (0.113 ns), with an
edge of 0.075 ns at D. Every edge stays under 0.6 ns, so the group's
``buf_4`` is not used (DR-61).

19 The 125 MHz grade
====================

Release 2.0 is a second part of the block: release 1.3's function laid out
anew at both levels for a 125 MHz core clock, as a drop-in die for the same
site in the chip. It is a new die on every mask, made from synthesis on, not
an ECO. Releases 1.0 to 1.3, the 117.6 MHz part, stay built and signed off
by the same ``make signoff``. The grade's sign-off configurations are
``layer_pair_g125`` and ``hitorg_g125``. This section gives the change and
the first step of the grade, a testbench that holds at any ``clk`` period
(sections 19.2 to 19.5), and its layout at both levels (sections 19.6 to
19.10).

Release 2.1 is the grade with release 1.4's three mends (section 1) and the
IDs of release 2.0. Its top is laid out anew in release 2.0's outline and
pins on release 2.0's partition, which the mends leave unchanged. The
figures of this section are those of release 2.0.

19.1 Change
-----------

The items below change from release 1.3, or stay as stated.

====================================  =======================  ==============================================
Item                                  Release 1.3              Release 2.0
====================================  =======================  ==============================================
``clk`` in func, scan capture, MBIST  8.503 ns (117.6 MHz)     8.000 ns (125 MHz)
scan shift, ``pclk``, ``tck``         40, 20, 100 ns           the same
uncertainty, derate, corners          250/50 ps, 5%, slow      the same
                                      1.08 V 125 C, fast
port delays                           hits and spill 4.3 ns,   the same in ns: they are the neighbours'
                                      roads 3.0, packets 3.8,  delays, which the faster core does not shorten
                                      APB 9, TAP 45, scan 18
packet throughput                     64.9 Gb/s                69.0 Gb/s, 552 bits at 125 MHz: exactly one
                                                               road per cycle, so no bubble is allowed
road to packet, MBIST run             at most 9 and 12,000     the same, counted in 8.000 ns cycles
                                      cycles
function, registers, IDs              release 1.3's            release 1.3's exactly (APB ID 0x4849_0003,
                                                               IDCODE 0x3048_4001); the chip tells the
                                                               parts apart by its own ID
outline, top pins and pin order,      release 1.0's            the same, so the die drops into the same
partition sites and orientations                               site
spare groups                          added after routing      placed with the logic, of the same kinds
                                      (release 1.2)            and within the same bounds
====================================  =======================  ==============================================

The grade's RTL and reference model are release 1.3's: release 1.0's
sources with the patches of releases 1.1 and 1.3, the same files that
release 1.3's design file names. Where the layout later needs an RTL change
for timing, it is one patch over that copy; a change that keeps the cycle
behaviour is proven equal to release 1.3's RTL, and one that moves a
register boundary keeps one road per cycle, road to packet within 9 cycles
and the MBIST results, and passes the grade's testbench unchanged.

19.2 Testbench clocks at any period
-----------------------------------

Release 1.3's testbench gives ``pclk`` and ``tck`` fixed periods of 20 and
100 ns and fixed start phases (3.3 and 7.1 ns), while ``clk`` rises at 2.0
ns plus whole periods. At 8.503 ns their edges drift across every ``clk``
phase. At 8.000 ns, 20 ns and 100 ns are 2.5 and 12.5 ``clk`` periods, so
each of their edges lands at one of two ``clk`` phases only: ``pclk``
rising 1.3 and 5.3 ns after a ``clk`` rise, ``tck`` falling 7.1 and 3.1 ns
after it. Two things follow (the design review, DR-68):

- The paired-start search of run ``mbist_tap`` waits for a TAP update whose
  ``clk`` phase lies in 0.2 to 1.8 ns. No update ever does, so the run ends
  on the watchdog, and the bench, the gate-level runs and the mutant runs
  fail at both grade levels.
- Every crossing and reset test sees two phase relations between ``clk``
  and the other clocks, where a silicon part sees them all, so the
  synchronizers' behaviour at the other phases goes untested.

The grade's testbench is release 1.3's with one more patch,
``g125/g125_bench.patch``:

- ``pclk`` and ``tck`` run 0.35% slower than their nominal periods (20.07
  and 100.35 ns), well within the 1% that the sign-off command allows, as
  free-running oscillators do. Their edges then walk across every ``clk``
  phase at any ``clk`` period whose ratio to them is not a fraction of small
  terms; 8.000 and 8.503 ns are not. ``PCLK_NS`` and ``TCK_NS`` in the bench
  are the periods that the clocks run at, so every wait and bound written in
  their periods (three ``tck`` periods of the status cadence, the APB
  hold-off after ``presetn``, the minimum reset lengths) follows them.
- ``pclk`` and ``tck`` keep one source, as in release 1.3's bench: one
  ``tck`` period is five ``pclk`` periods. The paired-start test places an
  APB write a chosen number of ``pclk`` periods after a TAP update and
  expects the two starts to reach ``clk`` in one cycle; with ``pclk`` and
  ``tck`` drifting apart, the ``pclk`` edge of the write would fall at an
  unplanned ``clk`` phase and the outcome would not repeat (a first trial
  with different offsets for the two clocks failed so). The relation of
  ``pclk`` to ``tck`` is therefore the one phase relation that the bench
  does not vary.
- The paired-start windows, laid out at 8.503 ns as 0.2 to 1.8, 2.2 to 3.8,
  4.2 to 5.8 and 6.2 to 7.8 ns with a width of 1.6 ns, are taken as the same
  fractions of the period at any period; at 8.503 ns they are unchanged.
- A phase monitor, ``tb/hitorg_phase_monitor.sv`` in the patched copy,
  watches the bench's clocks, APB select, TMS and resets, and prints a note
  the first time an edge kind reaches each sixteenth of the ``clk`` period,
  and at every reset release. It drives nothing: release 1.3's bench with
  the monitor added gives the same logs as without it, but for the notes.
- Each paired-start probe notes its window, the write's offset, the update
  phase and its outcome.

No check is removed or loosened, no bound or expected value changes and no
run is dropped. The model needed no change. Its TAP start bound,
``TAP_START_CYCLES`` = 36, was three ``tck`` periods at 8.503 ns (35.3
cycles). At 8.000 ns three periods of 100.35 ns are 37.6 cycles, so 36 is
two cycles tighter than the specification's bound of section 7.3 there, and
it still holds: the TAP start reached ``hit_ready`` 183.7 ns (23 cycles)
after the update at 8.000 ns and 191.9 ns at 8.503 ns (run R23).

Release 1.0's testbench and the patches of releases 1.1 and 1.3 are
unchanged, so each released configuration keeps its own bench.

19.3 Sources, design files and configurations
---------------------------------------------

``make g125-src`` builds release 1.4's copy (``make r14-src``), release 1.3's
sources with the three mends, and applies the grade's patch to a copy of its
testbench and design file in ``build/g125/src/``. The patch was written on
release 1.3's design file, so the mended files take their release 1.3 names
while it is applied and release 1.4's names after it. The patch gives two
design files, both with ``clk`` at 8.000 ns and ``pclk``, ``tck`` and the
twelve runs as release 1.3's: ``design.json`` for the top and ``layer_pair.json`` for the partition,
whose bench is the same top-level bench judged at ``dut.u_pair0``, as
release 1.0's partition is.

``signoff/hitorg_g125.toml`` and ``signoff/layer_pair_g125.toml`` include
the locked limits of the grade and name the grade's layouts, the
partition's views, the port budgets of section 19.6, the structure
allowances, the crossings and the four modes, each with ``CLK_PERIOD`` at
8.0. Each names its design file through the variable ``design``, so the
same configuration runs the grade's bench on another design file, as the
phase report does.

19.4 Phase report and checks
----------------------------

``make g125-phases`` runs the bench five times through the sign-off
command's bench check: the grade's bench at 8.000 and 8.503 ns, release
1.3's bench with the phase monitor added at both periods, and release 1.3's
bench as released at 8.503 ns. ``g125/phases.py`` reads every log and
writes ``build/g125/phases.rst``. It fails unless:

- with the grade's bench at both periods, the ``pclk`` rising edges of APB
  transfers and the ``tck`` rising edges of TAP operations reach all 16
  bins in each class of runs: the crossing runs (``apb``, ``mbist_apb``,
  ``mbist_tap``), the reset runs (``resets``, ``reset_all``) and the
  paired-start run (``mbist_tap``);
- release 1.3's bench at 8.000 ns fails in run ``mbist_tap`` alone, on the
  watchdog, with no paired-start probe;
- release 1.3's logs with and without the monitor are equal but for its
  notes.

The TAP updates and the reset releases are fewer events, and the report
lists the bins that they reached without a bound. ``make g125-phases-bad``
gives the check three bad inputs, each of which must fail: release 1.3's
bench at 8.000 ns as a bench that must reach every bin, the grade's bench
as one that must show the fault, and the grade's logs as the monitor's copy
of release 1.3's.

``make signoff`` runs, in a stream of its own, the checks lock, design,
bench, coverage and mutants of both grade configurations, the phase report
and its bad inputs. CI runs the lock, design and bench checks of both.

19.5 Figures of the testbench step
----------------------------------

Run R23 gave the figures below.

==========================================  =======================  =======================
Quantity                                    8.000 ns                 8.503 ns
==========================================  =======================  =======================
release 1.3's bench, runs passed            11 of 12 (``mbist_tap``  12 of 12
                                            ends on the watchdog)
grade's bench, runs passed                  12 of 12                 12 of 12
periods applied (clk, pclk, tck)            8.0, 20.07, 100.35 ns    8.503, 20.07, 100.35 ns
pclk and tck sampling edges, bins           2 of 16 (1.3's bench),   16 of 16 (both benches)
reached in each class of runs               16 of 16 (grade's)
packet throughput (grade's bench)           69.0 Gb/s                64.918 Gb/s
MBIST from APB and TAP (grade's bench)      7,240 and 7,708 cycles   7,222 and 7,689 cycles
road latency (grade's bench)                6 cycles                 6 cycles
simulation wall time of all runs (grade's)  15 to 16 s               14 to 15 s
==========================================  =======================  =======================

With the grade's configurations at 8.000 ns, coverage is 99.689% of lines
and 99.301% of branches at the top and 100% and 100% in the partition, and
the mutants are 29 of 30 caught and 20 of 20 in control logic at both
levels. The survivors are the known unobservable ones: ``expect_q`` of the
MBIST collar at the top and ``busy_q`` of ``layer_pair`` in the partition,
neither reset (run R07). These equal release 1.3's figures.

19.6 Period and port budgets
----------------------------

Both SDCs take the ``clk`` period of func, scan capture and MBIST from
``CLK_PERIOD``, a Tcl or environment variable whose default, 8.503 ns,
gives the released constraints. The grade's flow sets it to 8.0 in every
stage, synthesis included, and the grade's sign-off modes set it through
their ``vars``. Scan shift stays at 40 ns, ``pclk`` at 20 ns and ``tck`` at
100 ns. The released levels, rebuilt from scratch with the new constraints,
give byte-identical DEF, SPEF and Liberty files.

A path across the partition edge has 8.000 - 0.25 = 7.75 ns at the grade,
0.5 ns less than at 8.503 ns. The partition keeps its released share of
each path, and the top gives up the 0.5 ns, since the top's worst paths
had the larger reserve: +0.36 ns at placement (run R25) against the
partition's +0.51 ns, whose worst paths are its SRAM reads, not its ports.
The hit budget stays at 5.4 ns, because the specification's 4.3 ns at the
die edge are the neighbours' delay. The routed top's hit paths need 5.17
ns of it (``make budget-hitorg`` on the grade, run R27; 5.01 ns in run
R25's working build), which leaves 0.23 ns, over the 0.2 ns margin that
release 1.0 kept.

Per port group the derivation does not hold everywhere (the design
review, DR-81). ``make budget-split-g125`` times each partition port alone
(its sign-off extraction and constraints) and the same pin of every copy
in the flat design, both at the slow corner in func mode. With s_p the
partition's slack and s_f the flat slack, the top uses B - (s_f - s_p) of
a budget B, so each budget from that up to B + s_p meets both levels. On
run R27's layouts:

=================  =====  ======  =========  =======  =======  ==================
Group              Ports  Budget  Partition  Flat     Top      Window
                          (ns)    slack      slack    margin   (ns)
=================  =====  ======  =========  =======  =======  ==================
hits in            52     5.4     +0.385     +1.023   +0.554   4.85 to 5.78
``hit_ready``      2      5.4     +1.520     +1.897   +0.377   5.02 to 6.92
sequence inputs    4      4.0     +0.788     +1.224   -0.779   4.78 to 4.79
sequence outputs   17     4.0     +2.076     +3.452   +1.376   2.62 to 6.08
road inputs        19     4.0     +2.384     +2.909   +0.195   3.80 to 6.38
bucket outputs     134    4.0     +1.397     +1.202   -0.623   4.62 to 5.40
``spill_ready``    1      4.0     +0.752     +1.735   +0.982   3.02 to 4.75
spill outputs      30     4.0     +2.838     +2.836   -0.105   4.11 to 6.84
``mbist_cmd``      21     4.0     +1.309     +1.076   -1.356   none (5.36, 5.31)
MBIST outputs      40     4.0     +3.097     +3.560   +0.395   3.61 to 7.10
``rst_n``          1      3.0     +0.948     +0.775   -0.172   3.17 to 3.95
``stall``          1      5.0     +1.864     +1.799   -0.065   5.06 to 6.86
=================  =====  ======  =========  =======  =======  ==================

Each figure is the least over the group's ports and the four copies; the
top's least margins are all at ``u_pair3``. Six groups lie below their
window: there the top's side uses more than its budget, and the
partition's own paths give the time back, so every path across the edge
meets timing at both levels and flat. ``bucket_valid`` and ``bucket_eoe``
reach no timed path at the top. At 8.503 ns release 1.3's layouts (run R27)
show the top over its budget on three groups: ``mbist_cmd`` by 0.54 ns,
the sequence inputs by 0.60 ns and ``rst_n`` by 0.15 ns. The budgets below are those of the SDC and of the
grade's sign-off; the windows are the derivation for a next layout.

The budgets below are the partition's input and output delays, counted
from the mean clock arrival at its registers, as both the SDC and the
partition's sign-off configuration give them.

=================================  =========  =========
Ports                              8.503 ns   8.000 ns
=================================  =========  =========
hits in, ``hit_ready`` out         5.4 ns     5.4 ns
``rst_n``                          3.5 ns     3.0 ns
``stall``                          5.5 ns     5.0 ns
other inputs and outputs           4.5 ns     4.0 ns
``scan_out`` outside scan shift    3.0 ns     3.0 ns
scan ports in scan shift           20 / 15    20 / 15
=================================  =========  =========

19.7 Floorplan and size
-----------------------

The outline is fixed, not sized from the synthesized area. The grade's
partition floorplan reads release 1.3's partition DEF and takes its die
(1,491.84 x 1,213.38 um), its core (1,484.16 x 1,205.82 um) and every
signal pin at the same layer and rectangle. The top floorplan builds its
die from the partition's outline as before, stops unless it equals release
1.3's die corner for corner, and places every pin at release 1.3's place.
The partition sites and orientations follow from the same outline and pins
and come out as release 1.3's. The macro rows, their positions and the band
assignment are release 1.3's too, since no path report asked for a move.

The floorplan's sizes are bounded as the table below shows (run R27). The
cell area check (``make cell-area-g125``, in ``make signoff``) sums the
cells' LEF sizes by kind in the placed and the routed DEF of both levels,
spare cells included, and fails if the partition's cells and macros pass
54.0% of its core (the rows' bounding box) or the top's cells pass 1.03
times release 1.2's routed top; its bad input, both routed layouts with
every spare cell written twice, fails both bounds.

======================================  ====================  ====================
Figure                                  Bound                 Grade
======================================  ====================  ====================
partition cells with spares, placed     363,800 um2 (54.0%)   341,896 um2 (52.8%)
partition cells with spares, routed     363,800 um2 (54.0%)   358,007 um2 (53.7%)
top cells with spares, placed           414,421 um2           365,357 um2
top cells with spares, routed           (release 1.2 + 3%)    401,387 um2
                                                              (release 1.2 - 0.2%)
partition die                           1,811,000 um2         1,810,169 um2
top die, bounding box                   6,128.64 x 3,064.32   the same
channels between partitions             40 um at most         39.84 um
======================================  ====================  ====================

19.8 Spares and scan
--------------------

The spare groups are release 1.2's (two scan flops, 15 gates and buffers,
a tie-low driving every input, a tie-high and two diodes, in three abutting
rows of 26 um). They are placed with the logic: after the timed global
placement and the first repairs, and ahead of legalization, each level
serves every placed cell, every macro and partition pin and every row under
a soft blockage with a group within a reach of 172 um in the partition and
265 um at the top (Manhattan, to the group's centre), against bounds of 200
and 300 um. The groups stand on a diamond lattice of that reach, of eight
by four phases the one with the fewest groups, each moved to the nearest
free window, with more added where points are still out of reach and any
group dropped whose points others serve. The cells are fixed and
``dont_touch``, so no repair buffers, sizes or removes them. Rows that no
window can serve, such as the partition's side channels beside the macro
rows (the cause of DR-54 in release 1.2), are blocked, so no cell is placed
there. At the top, where repair after placement can put a buffer in an
empty region, the placement, clock tree and global route stages add a group
beside any cell more than 290 um from the nearest before they legalize.

Spare flops are left out of scan stitching by name (``spare_g*``) and out
of the floorplan check's flop census, where the spare check counts them
instead. The 16 chains are placement ordered as in release 1.3, with
lockup latches where a chain enters a partition or changes clock.

19.9 Timing closure
-------------------

The paths were read at placement before any route (run R25). With ideal
clocks the partition's worst path was an SRAM read into its capture
register (+0.51 ns), the class that the plan expected to bind: the macro's
clock-to-output of about 6.9 ns with derate leaves about 0.5 ns. Every SRAM
output reaches its capture register within 47 um (60 um allowed) through
one wire, and these registers are fixed once placed, so that the tree and
hold repair cannot move them away (one moved to 75 um in a first run). With
propagated clocks the SRAMs' clock branch reaches the macros before the
capture registers, and the partition closes at +0.13 ns at global route.
The top closed at +0.36 ns placed and +0.39 ns at global route in run
R25's working build, and at +0.28 ns and +0.44 ns in the committed flow
(run R27; the design review, DR-80), its worst path being the spill
store's read into its capture registers. No RTL
change was needed, so the grade has no timing patch, and no exception was
added.

19.10 Figures of the layout
---------------------------

The grade's figures below come from run R27, the exit run from a clean
clone: the sign-off command's runs at ``layer_pair_g125`` and
``hitorg_g125`` and the own checks of the grade. Release 1.3's figures (runs R21 and R22) are given beside them.

====================================  ========================  ========================
Figure                                Release 1.3               Release 2.0
====================================  ========================  ========================
``clk`` period                        8.503 ns                  8.000 ns
setup, partition / top / flat         +0.385 / +0.738 / +0.738  +0.187 / +0.441 / +0.441
hold at fast, partition / top / flat  +0.041 / +0.067 / +0.067  +0.058 / +0.060 / +0.058
clock slew, top / partition (slow)    143 / 89 ps               141 / 93 ps
packet throughput                     64.918 Gb/s               69.0 Gb/s
MBIST, RTL bench, APB / TAP           7,232 / 7,697 cycles      7,240 / 7,708 cycles
MBIST, final netlist, APB / TAP       7,224 / 7,462 cycles      7,238 / 7,959 cycles
power in the workload (sign-off)      200.3 mW                  212.3 mW
IR drop, levels added, worst rail     1.24%                     1.34%
partition cells / utilization         354,661 um2 / 53.5%       358,007 um2 / 53.7%
top cells                             402,350 um2               401,387 um2
placed cells without fill, block      98,710                    99,411
spare groups, partition / top         29 / 50                   35 / 60
spare cells, share                    2.80% / 4.73%             3.34% / 5.76%
worst distance to a group             265.2 / 298.3 um          174.7 / 266.4 um
scan chains                           1,010 to 1,019 flops      1,012 to 1,014 flops
partition die, top die                as release 1.0            the same
====================================  ========================  ========================

The gate-level TAP run at 8.000 ns takes longer than on the RTL, since the
final netlist's runs use the grade's drifting ``pclk`` and ``tck`` and the
TAP's status cadence counts in ``tck`` periods; both stay far within the
12,000 cycles. The block's worst path at 8.000 ns is the spill store's read
into its capture registers at the top, and the partition's lockup latches
into ``scan_out`` (+0.187 ns) in the partition (the design review, DR-78).

20 The 256-superstrip derivative
================================

Release 3.0 is a second part number of the block, for sectors with 256
superstrips per layer: release 1.4's function with NSS = 256, the size that
the requirements plan, at 117.6 MHz with every target of release 1.3. Every
8-bit superstrip ID is in range, and every word of the 16 bucket macros
holds traffic. It is a new die at both levels, made from synthesis on in an
outline that the sizing rule of sections 12.2 and 12.3 gives at NSS = 256.
Releases 1.0 to 2.0 stay built and signed off by the same ``make signoff``.
The derivative's sign-off configurations are ``layer_pair_s256`` and
``hitorg_s256``, and its files stand under s256/. The work has two steps.
Sections 20.1 to 20.9 give the first: the sources, the testbench, the
outline and both levels placed and globally routed (run R28). Sections
20.10 and 20.11 give the second, which routes, signs off and hands off the
derivative (run R30).

20.1 Change
-----------

The items below change from release 1.3, or stay as stated.

====================================  =========================  =============================================
Item                                  Release 1.3                Release 3.0
====================================  =========================  =============================================
NSS                                   168, IDs 168 to 255 out    256, no ID out of range, ERROR_COUNT stays 0
                                      of range
superstrip state per partition        2,016 flops                3,072 flops, 4,189 registers in all
macros                                17, 336 of 512 words of    the same 17, all 512 words used
                                      each bucket macro used
clocks, uncertainty, derate, corners  release 1.3's              the same
port delays, modes                    release 1.3's              the same
throughput, road to packet            64.9 Gb/s, at most 9       the same
                                      cycles
MBIST                                 March C- over 512 words    the same
APB ID, TAP IDCODE                    0x4849_0003, 0x3048_4001   0x4849_1003, 0x1048_5001 (part number
                                                                 0x0485, version 1)
partition die                         1,491.84 x 1,213.38 um     1,561.92 x 1,334.34 um (section 20.5)
top die                               6,128.64 x 3,064.32 um     6,410.88 x 3,205.44 um
top pins                              by edge, interface order   the same edges and order on the new edges
spare groups                          placed with the logic      the same kinds and bounds
                                      (release 2.0)
partition port budgets                two values                 one per port group, derived from the trial
                                                                 (section 20.7)
====================================  =========================  =============================================

20.2 Sources and IDs
--------------------

``make s256-src`` copies release 1.4's sources (``make r14-src``), which are
release 1.3's with the three mends of section 1, and applies one patch,
s256/s256.patch. Run R28's figures were taken with the same patch over
release 1.3's copy. It sets NSS to 256 in
``hitorg_pkg``, the APB registers' ``REVISION_ID`` to 0x4849_1003, the TAP
controller's ``REVISION_IDCODE`` to 0x1048_5001 and the reference model's
``REVISION_*`` to the same, gives the design files of both levels, and
changes the testbench as section 20.3 gives. No other RTL line changes. The
package's ``IDCODE`` and ``BLOCK_ID`` have been unused since release 1.1, so
the IDs that the ports return are the two revision constants (the design
review, DR-83). The gate-level runs take the derivative's IDs from
variables of their own.

At NSS = 256 the out-of-range compare of an 8-bit ID is constant, so each
layer's ``range_error_q`` has a constant input and stays 0, and the top's
ERROR_COUNT stays 0. Synthesis keeps the register, whose output drives the
partition's ``range_error`` port, so the structure check finds no constant
output there, and ``layer_pair_s256`` lists none (the design review,
DR-84).

20.3 Testbench at NSS = 256
---------------------------

Runs ``apb`` and ``mbist_tap`` inject stuck bits into SRAM words
(``+sram_fault``), and release 1.3's testbench fails any entry whose word
holds a superstrip below NSS, so that traffic never reads the bit. At NSS =
256 every word holds a superstrip (the design review, DR-82). The
derivative's testbench keeps release 1.3's entries, on the same 11 macros and
in both halves of the word range, with the same expected fail flags
(0x02529 and 0x15842) and first failing addresses. At NSS = 256 it records
each entry's superstrip for its layer, and every hit and road that the two
runs send is moved off those superstrips to the next one without a fault,
the same way on every call, so that each road still meets the hits that it
was drawn from. An assertion fails the run when an accepted hit or road
names a faulted superstrip of its layer. Below NSS = 256 the guard is
release 1.3's. The superstrips kept free are as follows.

=============  ===============================================================
Run            Layer and superstrip (macro and word)
=============  ===============================================================
``apb``        0: 169 (``u_pair0.u_sram_l0_0``, 425), 1: 211 (``u_pair0.u_sram_l1_1``, 211),
               2: 188 (``u_pair1.u_sram_l0_1``, 444), 4: 174 (``u_pair2.u_sram_l0_0``, 174),
               5: 199 (``u_pair2.u_sram_l1_0``, 455), 6: 251 (``u_pair3.u_sram_l0_1``, 251)
``mbist_tap``  0: 246 (``u_pair0.u_sram_l0_1``, 246), 3: 229 (``u_pair1.u_sram_l1_0``, 485),
               5: 185 (``u_pair2.u_sram_l1_1``, 185), 6: 218 (``u_pair3.u_sram_l0_0``, 474),
               7: 204 (``u_pair3.u_sram_l1_0``, 204); spill store word 496 as before
=============  ===============================================================

No check, bound or expected value is removed or loosened. At NSS = 256 the
other ten runs' logs equal those of release 1.3's testbench on the
derivative's sources, and at NSS = 168 all twelve equal release 1.3's. The
bad input, a copy of the testbench whose fault runs' traffic is not moved,
fails both fault runs on the new assertion (``make s256-fault-guard-bad``).

The derivative's function checks at both levels give the figures below
(run R28). The partition's testbench is the top-level one, judged at
``dut.u_pair0``.

=====================================  =====================  =====================
Figure                                 ``hitorg_s256``        ``layer_pair_s256``
=====================================  =====================  =====================
testbench runs passed                  all 12 (17 items)      all 12 (15 items)
line and branch coverage               99.7% and 99.3%        100% and 100%
mutants caught, all and control draws  29 of 30, 20 of 20     29 of 30, 20 of 20
packet throughput                      64.918 Gb/s            64.918 Gb/s
road to packet                         6 cycles               6 cycles
MBIST from APB, from the TAP           7,232 and 7,697        7,232 and 7,697
                                       cycles                 cycles
=====================================  =====================  =====================

Each level has one surviving mutant, both known from release 1.0: at the
top the MBIST collar's ``expect_q`` without a reset, which reaches the
compare only while a reset flag holds it off (runs R07 and R21), and in the
partition ``busy_q`` without a reset, whose input is 0 in reset and whose
only reader is held in the same reset (run R08). No port can show either.
The draw holds one mutant in the top's ERROR_COUNT path, a bit of the
sequencer's error total stuck at 1, which the testbench catches (run
``range`` in run R28), since ERROR_COUNT must stay 0; none of that path's
mutants survives, so none is listed as unreachable at NSS = 256. The
testbench compares every APB ID read with 0x4849_1003 and every IDCODE
read with 0x1048_5001, after reset, through the IDCODE instruction and
through Pause-DR.


20.4 Synthesis and size
-----------------------

The first synthesis at NSS = 256 gave the counts below, beside run R01's at
the same size (run R28).

===========================  ==================  ==================  ==========
Kind                         Partition, R01      Partition, R28      Top, R28
===========================  ==================  ==================  ==========
cells                        22,564              22,593              11,311
registers                    4,189               4,189               3,800
clock gates                  \-                  5                   6
buffers and inverters        \-                  5,456               2,205
other logic and tie cells    \-                  12,939              5,295
macros                       4                   4                   5
area as scan cells           \-                  431,437 um2         \-
===========================  ==================  ==================  ==========

The partition is within 0.2% of run R01's count, and the top within 0.1% of
the plan's 11,320 cells, since its logic does not depend on NSS. The
ceilings are 54,000 and 28,000 placed cells.

20.5 Outline
------------

The sizing rule of sections 12.2 and 12.3 is applied to the measured
synthesis. The growth g is release 1.0's measured 1.10 from synthesis to the
routed partition, times 1.03 for the spare groups placed with the logic
(release 2.0's partition held 35 groups of about 280 um2 beside 313,568 um2
of synthesized cells, 3.1%), so g = 1.13. Then

   A = (431,437 x 1.13 + 602,601) / 0.53 = 2,056,839 um2

and the top's arithmetic, h = w - 230 um, gives w = (230 + sqrt(230^2 +
4A)) / 2 = 1,553.8 um. This exceeds the macro rows' 1,483.94 um, so it sets
the width, rounded up to the 0.48 um site, and the height is A / w rounded
up to the 3.78 um row. The die of the top follows with W = 2 x 20 + 4 x
1,561.92 + 3 x 40 = 6,407.68 um, rounded up to a multiple of 6.72 um, and
H = W / 2. The figures, which the outline check holds, are as follows.

=========================================  =========================  =========================
Quantity                                   Plan                       As derived (run R28)
=========================================  =========================  =========================
cells at synthesis, as scan cells          about 430,000 um2          431,437 um2
core area needed at 53%                    about 2.05 mm2             2,056,839 um2
partition core                             about 1,552 x 1,322 um     1,554.24 x 1,326.78 um
partition die                              about 1,560 x 1,330 um     1,561.92 x 1,334.34 um
top die W x H                              about 6,400 x 3,200 um     6,410.88 x 3,205.44 um
inner corner of the notch (x, y)           \-                         3,205.44, 1,602.72 um
partitions at (x, 20.16 um)                \-                         21.60, 1,623.36, 3,225.12,
                                                                      4,826.88 um
channels                                   at most 40 um              39.84 um each
strip above the partitions                 at least 200 um            248.4 um
top's bounding box                         \-                         0 0 6,410.88 3,205.44 um
=========================================  =========================  =========================

The partition's utilization is 50.1% at synthesis, 51.9% placed and 53.0%
at global route (run R28).

20.6 Floorplan
--------------

The structure is the released one. The partition's macros stand in two rows
of two in its middle, the upper row FS, with layer 0 in the north band and
layer 1 in the south band; the hit ports are on its south edge and all
others on its north edge. The four partitions stand along the top's south
edge in index order, unmirrored, with the top's logic in the north-west
quarter, the roads on the notch faces from 25 um off the inner corner, the
packets on the west edge of the north-west quarter, and all else on the
south edge at the channel mouths. The scripts find every object by query
and take the outline from the derivation above. Two things change, both
where the derivative's cells stand.

- At NSS = 256 the partition's bands are full, and the timed placement
  pushed 95 SRAM outputs' capture registers beyond their 60 um reach (up to
  191 um). The placement therefore puts each capture register first in the
  two rows clear of its macro's pin halo, at the free site nearest to its
  pin, and fixes it: every capture register then stands within 23 um of its
  pin. The timed placement's own repair then rebuilt the reset tree as a
  chain of 60 buffers into those rows, 2.5 ns late, so the scan enable and
  reset trees are held as built through the timed placement.
- The top's cells would have needed 63 spare groups, 6.9% of its placed
  cells against the 6% bound, since the larger die spreads them: two rows of
  groups served the whole strip, and the packet registers followed their
  pins up the whole west edge. The strip's repeaters now stand within 100 um
  of the partitions' north edges, where the bucket wires leave them, under
  a hard blockage above, and the 555 packet pins stand 1.68 um apart (four
  tracks, Metal3 and Metal5 in turn) from the notch's height up, over the
  lower 933 um of that edge, so that the packet registers stay near the
  inner corner. The top then needs 58 groups placed and 60 globally
  routed (section 20.8).

20.7 Port budgets
-----------------

The partition's port budgets are derived group by group from the trial, not
from each level's worst slack (the design review, DR-81). The top is laid
out against a timing view of the partition whose port arcs use the whole
budget: an input's setup arc is T - U - L - B, its hold arc L, and an
output's delay (L + T - U - B) divided by the late derate at the slow
corner, where T is the period, U the setup uncertainty, L the partition's
mean clock arrival at its registers on the globally routed partition and B
the budget. The view's clock tree path is L. Timing against this view
checks the top's side of each crossing against its budget at every copy,
through placement, clock tree and repair. ``make budget-split-s256`` gives,
for each group, the top's side at the four copies (the budget less the
worst slack at the partition pins), the partition's slack under its own
constraints, and the window of budgets that both levels meet.

The trial started from release 1.3's budgets. Each budget is the most that
the top needed at any copy plus 1.0 ns for the tree, hold repair and
routes, where that leaves the partition at least 0.3 ns of its placed
slack, rounded to 0.1 ns. The hits need the top's hold delay cells at the
partition's hit pins, which come with the tree, so their budget was set on
the globally routed trial: 5.51 to 5.56 ns for the inputs with a budget of
5.4, and 5.84 ns for ``hit_ready`` at ``u_pair3`` with 5.8, against 6.17
ns that the partition allows. The reset's narrow window was set on both
stages. The budgets and the trial's figures are given below (the
partition's slack with release 1.3's budgets, placed).

=====================  =====  ======================================  =========  ======
Group                  Trial  Top's side at u_pair0 to u_pair3        Partition  Budget
=====================  =====  ======================================  =========  ======
``rst_n``              3.5    3.32, 2.98, 2.71, 2.41                  0.536      4.4
hits, in and out       5.4    4.43 placed, 5.51 to 5.84 routed        0.658      6.0
sequence inputs        4.5    3.01, 2.57, 2.52, 2.95                  0.992      4.0
sequence outputs       4.5    2.11, 1.56, 1.60, 3.37                  2.043      4.4
roads                  4.5    3.00, 1.91, 2.52, 3.24                  2.269      4.2
buckets                4.5    0.67, 2.12, 3.26, 3.47                  1.567      4.5
``stall``              5.5    0.88, 1.82, 3.72, 4.16                  1.998      5.2
``spill_ready``        4.5    1.88, 0.50, 1.06, 2.06                  0.858      3.1
spill outputs          4.5    2.73, 1.13, 1.97, 3.14                  2.839      4.1
``mbist_cmd``          4.5    2.77, 2.34, 2.94, 3.38                  1.452      4.4
MBIST results          4.5    2.50, 1.08, 2.36, 3.44                  3.150      4.4
``test_mode``,         4.5    static in every sign-off mode but       \-         4.5
``scan_en``                   scan shift, where ``scan_en`` has 20
=====================  =====  ======================================  =========  ======

All times are in ns. The top's side for ``rst_n`` at ``u_pair0``, 3 mm from
the reset synchronizer at the middle channel, was 3.82 ns with a budget of
3.7 and 4.29 ns with 4.0 on the placed top, while the globally routed
partition allows 4.50 ns. The budgets are set in s256/port_budgets.tcl,
which the partition's constraints read, and in ``layer_pair_s256``.

20.8 Spares and scan
--------------------

The spare groups are release 1.2's kinds, placed with the logic ahead of
legalization as in release 2.0: a complete group within 200 um of every
partition logic cell and 300 um at the top (the flow aims at 172 and 265
um), at most 3.5% and 6% of the cells. The sample points that no window can
serve are blocked, so that no cell stands where no group reaches. On the
globally routed trial the partition holds 43 groups (817 cells, 2.93%) and
the top 60 (1,140 cells, 5.74%), two of them added where the tree's repair
left a cell beyond 290 um of a group (run R28). The top's share is close to
its bound, as in release 2.0 (5.76%). Spare flops are kept off the chains
by name; the partition's four chains hold 1,047 to 1,048 flops.

20.9 Figures of the trial
-------------------------

The figures below come from run R28, a clean clone of the derivative's
first step. Timing is the flow's own at the slow corner, with scan flops,
clock gates, OCV and uncertainty, and ideal clocks at placement.

====================================  =========================  =========================
Figure                                ``layer_pair_s256``        ``hitorg_s256``
====================================  =========================  =========================
cells at synthesis                    22,593                     11,311
cells placed, globally routed         26,737, 28,735             16,769, 21,009
setup, placed                         +0.050 ns                  +0.757 ns
setup, global route                   +0.343 ns                  -0.255 ns, layout mode
                                                                 only (DR-93)
hold at fast, global route            +0.051 ns                  +0.054 ns
global-route overflow                 none                       none
budgets, placed and routed            every group within         every group within
                                      its share                  budget at every copy
worst path of the count loop, placed  +2.392 ns                  \-
SRAM read to capture, placed          +1.014 ns                  +0.757 ns (spill store)
early sign-off                        4 passed                   4 passed
====================================  =========================  =========================

The count update loop and the flash clear span 256 entries per layer and
keep over 2.3 ns, and the 256-to-1 count read, registered outside the loop,
0.92 ns placed. No timing patch was needed, and no exception, uncertainty,
derate or port delay changed. The strip's busiest cut crosses 556 nets,
47.0% of its Metal3 and Metal5 tracks, and the global routes take 19.6%
of the strip's Metal3 and 23.9% of its Metal5 track length.

20.10 Routed levels
-------------------

Both levels are routed with the first step's settings and four more, each
set only in the derivative's settings files, so that the released levels
rebuild unchanged. They mend what the first sign-off of the routed levels
showed.

- The partition's legalization moved five output port buffers of its
  north-west corner 60 to 130 um from their pins, where the spare groups
  had been planned, up to 327.4 um from the nearest group. A group is now
  added beside each cell that legalization leaves over 190 um from the
  nearest, and the partition is legalized again.
- At the top, global placement drew 13 spill data port buffers along the
  rows under the partitions from the middle channel's mouth to the west
  end, 2,700 um from their pins, with their registers. The south port
  buffers are now held at the sites nearest their pins through global
  placement, and the rows are given to their region afterwards as before.
- The top's spare groups were planned on the cells as global placement and
  its repair left them, some in the notch and over the strip's blockage.
  They are now planned on the legalized cells, and the rows under the
  partitions, where the tree and repair still put buffers, are served as a
  whole.
- The rows under the partitions were fed from the channels' TopMetal1 alone,
  along Metal1 rails up to 1,560 um long under ``u_pair0``. A TopMetal2 pair
  of 4 um straps, 3 um apart, lies over those rows, centred between the
  core's edge and the partitions, on TopMetal1 stubs below the partitions
  every 59.32 um. The straps are narrower than 5 um, so TM2.bR does not
  apply between them, and they stand 6.31 um from the wide straps. The
  twelve taps stay on the wide straps.


20.11 Figures of the routed levels
----------------------------------

The figures below come from run R30. The sign-off figures are those of the
sign-off command with the release bars (the partition) and of its record
run (the top), and the others those of the project's own checks on the
same layouts.

====================================  =========================  =========================
Figure                                ``layer_pair_s256``        ``hitorg_s256``
====================================  =========================  =========================
setup slack, sign-off                 +0.312 ns                  +0.948 ns
hold slack, sign-off                  +0.044 ns                  +0.046 ns
setup and hold, flat timing           \-                         +0.771 ns, +0.046 ns
``scan_en`` settling, scan shift      \-                         13.15 ns of its 18 ns budget
power, workload                       50.6 mW                    243.6 mW, partitions included
IR drop, sign-off, VDD and VSS        0.055%, 0.061%             0.49%, 0.39% (top share 1.1%)
IR drop, both levels, 1.25 times      \-                         0.86% VDD, 0.71% VSS at the
the larger load                                                  full load (limit 2%)
clock slew, worst, slow corner        0.093 ns                   0.148 ns (limit 0.150 ns)
cells placed, without fill, spares    27,438                     19,959
spare groups, cells, share            44, 836, 3.05%             53, 1,007, 5.05%
worst distance to a group             173.1 um (bound 200)       286.2 um (bound 300)
scan chains                           4 of 1,047 to 1,048        16 of 1,276 to 1,278 flops
                                      flops
====================================  =========================  =========================

The top's clock slew is within 2 ps of its limit, at the input of a
repeater on the ``pclk`` tree (``clkrx_buf7983``) at the slow corner.
