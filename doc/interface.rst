=====================================================
hitorg road hit organizer and retrieval unit
=====================================================

------------------------
Interface specification
------------------------

1 Conventions
=============

Hits, spill, roads and packets are valid/ready streams on ``clk``. A beat is
transferred at a rising edge of ``clk`` at which valid and ready are both high.
Outside reset, the block holds each of its valid outputs, with its data,
stable until the beat is transferred, and each source must do the same. Valid never depends on
ready. All ready outputs are driven from registers.

Layers are numbered 0 to 7. Layer l is served by partition ``u_pair<i>`` with
i = l div 2, as its local layer j = l mod 2. The event number of a layer counts
the end-of-event beats transferred on its hit stream since ``rst_n``, and the
event tag is the event number modulo 16. Road end-of-event beats are counted
the same way, and a road belongs to the event whose number equals the count of
road end-of-event beats before it.

The function, pipeline, pages and MBIST algorithm are given in the
specification. Bit ranges are written msb:lsb.

This specification is of release 1.4. The other releases differ in the
items below. Release 1.2 adds spare cells and no function, so its ports and
registers are those of release 1.1. Release 2.0, the 125 MHz grade, has
release 1.3's function and IDs exactly, and release 2.1 is the grade with
release 1.4's function. Release 3.0, the 256-superstrip derivative, has
release 1.4's function with 256 superstrips per layer, so that no
superstrip ID is out of range and ERROR_COUNT stays 0. Releases 1.0 to 1.3
and 2.0 also depart from sections 1, 6, 7, 8.2, 8.4 and 8.6 where the
integration notes list their errata (section 12.2).

==============  ==========================  ==================  ==================  ==================  ======================
Item            Release 1.0                 Releases 1.1, 1.2   Releases 1.3, 2.0   Releases 1.4, 2.1   Release 3.0
==============  ==========================  ==================  ==================  ==================  ======================
ID (APB 0x000)  0x4849_0001                 0x4849_0002         0x4849_0003         0x4849_0003         0x4849_1003
IDCODE (TAP)    0x1048_4001, version 1      0x2048_4001,        0x3048_4001,        0x3048_4001,        0x1048_5001, part
                                            version 2           version 3           version 3           number 0x0485,
                                                                                                        version 1
APB 0x068       unmapped, pclk side,        SPILL_COUNT, clk    SPILL_COUNT, clk    SPILL_COUNT, clk    SPILL_COUNT, clk side
                reads 0                     side                side                side
STATUS bit 6    reserved, reads 0           reserved, reads 0   idle (section 6)    idle (section 6)    idle (section 6)
superstrips     168 per layer, IDs 168 to   the same            the same            the same            256 per layer, every
                255 out of range                                                                        ID in range
errata          integration notes,          the same            the same            none                none
                section 12.2
==============  ==========================  ==================  ==================  ==================  ======================

Releases 1.4 and 2.1 keep the IDs of releases 1.3 and 2.0, so neither the
ID register nor the TAP's IDCODE tells them apart from those releases.

2 Top ports
===========

2.1 Clocks and resets
---------------------

The clocks and resets enter on the south edge.

===========  ===  =====  ========================================================
Port         Dir  Width  Description
===========  ===  =====  ========================================================
clk          in   1      core clock, 117.6 MHz
rst_n        in   1      ``clk`` domain reset, active low
pclk         in   1      APB clock, 50 MHz, asynchronous to ``clk``
presetn      in   1      ``pclk`` domain reset, active low
tck          in   1      TAP clock, 10 MHz, asynchronous to both others
trst_n       in   1      TAP reset, active low
===========  ===  =====  ========================================================

2.2 Hits
--------

Each layer has its own valid and ready bit.

===========  ===  =====  ========================================================
Port         Dir  Width  Description
===========  ===  =====  ========================================================
hit_valid    in   8      bit l for layer l
hit_ready    out  8      bit l for layer l
hit_data     in   200    layer l at 25l+24:25l, layout in section 3.1
===========  ===  =====  ========================================================

2.3 Spill
---------

The spill stream carries the fifth and later hits to a bucket.

===========  ===  =====  ========================================================
Port         Dir  Width  Description
===========  ===  =====  ========================================================
spill_valid  out  1      spill word present
spill_ready  in   1      must not depend on ``pkt_valid`` or on any packet
spill_data   out  32     spill word, layout in section 3.4
===========  ===  =====  ========================================================

2.4 Roads
---------

Roads arrive from the pattern bank.

===========  ===  =====  ========================================================
Port         Dir  Width  Description
===========  ===  =====  ========================================================
road_valid   in   1      road or road end-of-event beat present
road_ready   out  1      roads are admitted one complete event at a time (section 8.3)
road_eoe     in   1      end of the event's road list, ``road_data`` ignored
road_data    in   80     road, layout in section 3.2
===========  ===  =====  ========================================================

2.5 Packets
-----------

Packets leave for the track fitter on the west edge.

===========  ===  =====  ========================================================
Port         Dir  Width  Description
===========  ===  =====  ========================================================
pkt_valid    out  1      packet or packet end-of-event beat present
pkt_ready    in   1      packet taken
pkt_eoe      out  1      end of the event's packets, ``pkt_data`` zero
pkt_data     out  552    packet, layout in section 3.3
===========  ===  =====  ========================================================

2.6 APB
-------

The register port follows APB3 (AMBA 3 APB) on ``pclk``.

============  ===  =====  =======================================================
Port          Dir  Width  Description
============  ===  =====  =======================================================
apb_paddr     in   12     byte address, bits 1:0 ignored
apb_psel      in   1      select
apb_penable   in   1      access phase
apb_pwrite    in   1      1 for a write
apb_pwdata    in   32     write data
apb_prdata    out  32     read data
apb_pready    out  1      access ends
apb_pslverr   out  1      error, valid with ``apb_pready``
============  ===  =====  =======================================================

2.7 TAP
-------

The TAP follows IEEE 1149.1 on ``tck``.

============  ===  =====  =======================================================
Port          Dir  Width  Description
============  ===  =====  =======================================================
tap_tms       in   1      test mode select
tap_tdi       in   1      test data in
tap_tdo       out  1      test data out, changes on the falling edge of ``tck``
tap_tdo_en    out  1      high in Shift-IR and Shift-DR
============  ===  =====  =======================================================

2.8 Scan
--------

The scan ports are used only in production test, as the production test note
describes.

============  ===  =====  =======================================================
Port          Dir  Width  Description
============  ===  =====  =======================================================
scan_en       in   1      shift enable, low in functional operation
scan_in       in   16     chain inputs
scan_out      out  16     chain outputs
============  ===  =====  =======================================================

3 Bit layouts
=============

3.1 Hit
-------

Each layer's 25-bit hit beat is laid out as follows.

=======  ================================================================
Bits     Field
=======  ================================================================
24       end of event (bits 23:0 are then ignored and nothing is stored)
23:16    superstrip ID
15:0     coordinate
=======  ================================================================

3.2 Road
--------

The 80-bit road is laid out as follows.

=======  ================================================================
Bits     Field
=======  ================================================================
79:16    superstrip ID of layer l at 16+8l+7:16+8l (layer 0 at 23:16, layer 7 at 79:72)
15:0     road ID
=======  ================================================================

3.3 Packet
----------

The 552-bit packet is laid out as follows.

=======  ================================================================
Bits     Field
=======  ================================================================
551:536  road ID
535:512  count of layer l (0 to 4) at 512+3l+2:512+3l
511:0    bucket of layer l at 64l+63:64l, slot s at 64l+16s+15:64l+16s
=======  ================================================================

Slot s holds the coordinate of the s-th stored hit to that superstrip in the
event, in transfer order. Slots at or above the count are zero. A beat with
``pkt_eoe`` set has all 552 bits zero.

3.4 Spill word
--------------

The 32-bit spill word is laid out as follows.

=======  ================================================================
Bits     Field
=======  ================================================================
31       zero
30:27    event tag (event number modulo 16)
26:24    layer
23:16    superstrip ID
15:0     coordinate
=======  ================================================================

4 Partition ports
=================

All ``layer_pair`` ports are on ``clk``. The hit ports are on the partition's
south edge and all others on its north edge.

4.1 Clock, reset and test
-------------------------

The partition receives its clock, its synchronized reset and the test controls
from the top.

=============  ===  =====  =====================================================
Port           Dir  Width  Description
=============  ===  =====  =====================================================
clk            in   1      core clock
rst_n          in   1      synchronized ``clk`` reset from the top, bypassed there in test mode
test_mode      in   1      from the TAP's ``SCAN_MODE`` instruction
scan_en        in   1      shift enable
scan_in        in   4      chain inputs, unread in RTL
scan_out       out  4      chain outputs, 0 in RTL
=============  ===  =====  =====================================================

4.2 Hits and event control
--------------------------

The hit ports are wired straight to the top's ports of the two layers. The
control inputs are registered at the top.

=================  ===  =====  =================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================
hit_valid          in   2      local layer j at bit j
hit_ready          out  2      local layer j at bit j, registered
hit_data           in   50     local layer j at 25j+24:25j
hit_hold           in   1      accept no beat, ready outputs fall (MBIST start and run)
state_clear        in   1      one-cycle pulse at the end of a run, clears valid bits, busy flags and spill FIFOs, keeps event tags and pages
eoe_hold           in   2      per local layer, accept no end-of-event beat (spill tag window)
layer_eoe          out  2      registered one-cycle pulse per accepted end-of-event beat
layer_open         out  2      registered, the layer accepted a hit since its last end-of-event beat
spill_created      out  2      registered pulse, a hit of this layer went to its spill FIFO
spill_created_tag  out  8      {tag of local layer 1, tag of local layer 0}, valid with the pulse
range_error        out  2      registered pulse per out-of-range hit of a local layer
=================  ===  =====  =================================================

4.3 Roads and buckets
---------------------

The top's E0 register drives the road inputs, and the E1 register is inside
the partition.

=================  ===  =====  =================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================
road_valid         in   1      road or road end-of-event beat
road_eoe           in   1      road end-of-event beat, no SRAM access
road_page          in   1      page to read, event number modulo 2
road_ssid          in   16     {superstrip ID of local layer 1, of local layer 0}
stall              in   1      registered at the packet stage, registered again at E1
bucket_valid       out  1      E4 output register
bucket_eoe         out  1      the road end-of-event beat leaving E4
bucket_data        out  128    local layer j at 64j+63:64j, unused slots zero
bucket_count       out  6      local layer j at 3j+2:3j, 0 to 4
=================  ===  =====  =================================================

4.4 Spill and status
--------------------

The partition's arbiter offers one spill word per cycle to the top.

=================  ===  =====  =================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================
spill_valid        out  1      spill word present
spill_ready        in   1      spill word taken by the top's arbiter
spill_data         out  29     {tag[3:0], local layer, superstrip ID[7:0], coordinate[15:0]}
busy               out  1      registered, a FIFO or pipeline stage of the partition holds data
=================  ===  =====  =================================================

The top forms the spill word's layer field as {i[1:0], local layer}.

4.5 MBIST
---------

The MBIST ports connect the partition's four collars to the controller.

=================  ===  =====  =================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================
mbist_cmd          in   21     command bus, section 5, registered inside before use
mbist_fail         out  4      fail flag per macro m, sticky until cleared by the command bus
mbist_fail_addr    out  36     macro m at 9m+8:9m, first failing address
=================  ===  =====  =================================================

Macro m of a partition is ``u_sram_l<j>_<k>`` with m = 2j + k, where j is the
local layer and k = 0 holds slots 0 and 1 and k = 1 slots 2 and 3.

5 MBIST command bus
===================

The controller broadcasts one operation per cycle on ``mbist_cmd``. The bus is
registered at the controller's output and again at each partition input and
at the spill store's collar.

=======  =========  ==============================================================
Bits     Field      Use
=======  =========  ==============================================================
0        bist_en    level to each macro's ``A_BIST_EN`` and ``B_BIST_EN``
1        men        ``A_BIST_MEN`` and ``B_BIST_MEN``
2        wen        write through port A (``A_BIST_WEN``), ``B_BIST_WEN`` is always 0
3        ren        read through both ports (``A_BIST_REN``, ``B_BIST_REN``)
12:4     addr       ``A_BIST_ADDR`` and ``B_BIST_ADDR``
14:13    wdata      {upper half value, lower half value}, each replicated to 16 bits
16:15    bm         {upper half enable, lower half enable}, each replicated to 16 bits
17       cmp        compare the data of this read, delayed by the collar to the data's cycle
19:18    expect     {upper, lower} half value expected
20       clear      clear the fail flags and addresses (start of a run)
=======  =========  ==============================================================

Each collar compares ``A_DOUT`` (its own capture register) and ``B_DOUT`` (the
functional E3 capture register, which also captures during MBIST) against the
expected value.

6 APB registers
===============

Registers are 32 bits wide at byte addresses. Unmapped addresses read 0 and
ignore writes, without error. Writes to read-only registers are ignored
without error. Accesses to ID, reads of CONTROL and accesses to unmapped
addresses are served on the pclk side and end in their first access-phase
cycle, with no wait state. Every other access is to a clk-side field. It is
passed to the ``clk`` domain by a request and acknowledge, with ``apb_pready``
low until it is done, and ends within 16 ``pclk`` cycles. The registers are
listed below.

======  ===============  ======  ============  ====  ===================================
Offset  Name             Access  Reset value   Side  Content
======  ===============  ======  ============  ====  ===================================
0x000   ID               RO      0x4849_0003   pclk  block identifier of releases 1.3 and 1.4, section 1 for the others
0x004   CONTROL          WO      0x0000_0000   clk   bit 0 MBIST_START, a write of 1 starts MBIST
0x008   STATUS           RO/W1C  0x0000_0040   clk   MBIST state and idle, table below, 0x0000_0000 before release 1.3
0x00C   MBIST_FAIL       RO      0x0000_0000   clk   bit n is the fail flag of macro n, bits 31:17 zero
0x010   MBIST_ADDR[n]    RO      0x0000_0000   clk   at 0x010 + 4n for n = 0 to 16, bits 8:0 first failing address of macro n
0x060   ERROR_COUNT      RO      0x0000_0000   clk   bits 15:0 out-of-range hits, saturating at 0xFFFF
0x064   EVENT_COUNT      RO      0x0000_0000   clk   bits 15:0 events completed by the roads, modulo 65,536
0x068   SPILL_COUNT      RO      0x0000_0000   clk   bits 31:0 spill words written into the spill store, modulo 2^32
======  ===============  ======  ============  ====  ===================================

A read of CONTROL returns 0 from the pclk side at any time. Macro n is
``u_pair<i>.u_sram_l<j>_<k>`` for n = 4i + 2j + k (n = 0 to 15), and the spill
store for n = 16. MBIST_FAIL and MBIST_ADDR hold the last run's results and are
meaningful only while STATUS.done is 1. MBIST_ADDR[n] reads 0 for a macro that
passed.

ERROR_COUNT adds every out-of-range hit, so eight such hits in one cycle add
eight. EVENT_COUNT counts the road end-of-event beats that have passed E2, so a
read that starts after an event's ``pkt_eoe`` beat has been transferred
includes that event. SPILL_COUNT adds one for each word written into the
spill store in functional operation, so each hit that spills counts once,
whether its word has left on the spill stream or not. It is in release 1.1
and later. The three counters, the pages and the event numbers are cleared by
``rst_n`` only, not by ``presetn``, and are kept through MBIST, which never
writes the spill store through its functional port. Writes to SPILL_COUNT are
ignored without error, as for the other read-only registers.

SPILL_COUNT is read through the same request and acknowledge as ERROR_COUNT
and EVENT_COUNT, and takes its value at an internal ``clk`` edge between the
start and the end of the access. A read is therefore specified by bounds that
can be checked at the ports. Let D be the number of spill words transferred
on the spill stream (``spill_valid`` and ``spill_ready`` high) after ``rst_n``
rose and before the setup phase of the read. Let S be the number of hits that
spill among those transferred on the hit streams after ``rst_n`` rose and
before ``apb_pready`` rises to end the read. The read returns a value V with
D <= V <= S. When no spill traffic is in flight during the read, because the
hits that spilled before the setup phase have left on the spill stream and no
hit spills until ``apb_pready`` rises, D equals S and V is exact. The bounds
are stated for counts below 2^32, since the register wraps there.

The STATUS bits are as follows.

====  ===============  ======  ============================================================
Bit   Name             Access  Meaning
====  ===============  ======  ============================================================
0     busy             RO      a start is being handled or a run is in progress
1     done             RO      the last accepted run has ended
2     pass             RO      all 17 macros passed in the last run
3     start_ignored    W1C     sticky, a start arrived while a run was in progress
4     start_rejected   W1C     sticky, a start found the block not idle at an event boundary
5     clk_in_reset     RO      the ``clk`` domain is in reset, as seen through a synchronizer (pclk side)
6     idle             RO      the block is idle at an event boundary (release 1.3, reserved and 0 before)
31:7  reserved         RO      0
====  ===============  ======  ============================================================

busy is set by the ``clk`` side in the cycle after it serves a start, before
the acknowledge of the CONTROL write returns, so a STATUS read right after a
start never returns the previous result. While busy reads 1, done and pass
read 0, and the first read after a run has ended returns its result with
busy 0. An accepted or rejected start clears done and pass. A run
sets done, and pass when all 17 macros passed, as it ends. An ignored start
changes neither. A W1C write of 1 to bit 3 or 4 clears it, and a hardware set
in the same cycle wins.

idle is the condition on which a start is accepted (the specification,
section 7.3), taken at the internal ``clk`` edge at which the read takes its
value, so it is specified by what the ports can check. The ports are busy
while a layer has taken a hit since its last end-of-event beat, while a
layer has closed a number of events other than the number of road
end-of-event beats transferred, while a transferred road has not left as a
packet, or while a spilled hit has not left on the spill stream. Otherwise
they are at rest. The flag follows the ports a few ``clk`` cycles late, so a
read is specified only where one stretch at rest, or one busy stretch, lasts
from at least 16 ``clk`` cycles before its setup phase until ``apb_pready``
rises. Otherwise either value is correct.

* After ``rst_n``, with no hit, road or spill traffic and no start, a read
  returns idle 1 (STATUS = 0x0000_0040). A rest that begins at ``rst_n``
  needs no 16 cycles, because clk-side reads end with ``apb_pslverr`` until
  the ``clk`` domain has left reset (section 8.6).
* A read wholly within a busy stretch, such as an event's traffic, returns
  idle 0.
* A start written after a read of idle 1, with no traffic in between, is
  not rejected, and start_rejected stays 0. It is still ignored, and sets
  start_ignored, while a run is in progress.

A write to idle is ignored.

7 TAP
=====

The instruction register is 4 bits long, captures 0101 and resets to
``IDCODE``. Data registers shift least significant bit first. The
instructions are listed below.

======  ==============  ======  ===================  =================================
Code    Instruction     Length  Capture              Update-DR
======  ==============  ======  ===================  =================================
0001    IDCODE          32      0x3048_4001          none
1000    MBIST_CTRL      1       busy                 a 1 requests an MBIST start
1001    MBIST_STATUS    64      MBIST state          none
1010    SCAN_MODE       1       0                    none, ``test_mode`` is high while this is the current instruction
1111    BYPASS          1       0                    none
======  ==============  ======  ===================  =================================

The table gives the IDCODE of release 1.4, which releases 1.3, 2.0 and 2.1
capture as well. Release 1.0 captures 0x1048_4001, and releases 1.1 and 1.2
capture 0x2048_4001, which differ in the version field (bits 31:28) only, as
section 1 gives. Release 3.0
captures 0x1048_5001: part number 0x0485 (bits 27:12) and version 1.

All other codes select BYPASS. ``test_mode`` is driven by the register cell
``u_tap_controller.test_mode_q``. ``tap_tdo_en`` is low outside Shift-IR
and Shift-DR. ``tap_tdo`` is 0 from ``trst_n`` until the first Capture-IR or
Capture-DR, and after that its value is free while ``tap_tdo_en`` is low.

``MBIST_CTRL`` captures busy, with the meaning of section 6. The 64-bit
``MBIST_STATUS`` register is laid out as follows, with bit 0 shifted out
first.

=======  ================================================================
Bits     Field
=======  ================================================================
16:0     fail flag of macro n at bit n, numbered as in section 6
17       busy
18       done
19       pass
20       start_ignored
21       start_rejected
22       clk_in_reset, the ``clk`` reset as seen through a synchronizer on ``tck``
23       0, STATUS.idle is not in the snapshot
28:24    lowest-numbered failing macro, 0 if none failed
31:29    0
40:32    first failing address of that macro, 0 if none failed
63:41    0
=======  ================================================================

Bits 0 to 21 and 24 to 40 are a snapshot of the ``clk`` side that is passed to
``tck`` by a toggle handshake, so one capture never mixes two states. Only the
first failing address of the lowest-numbered failing macro is returned, and
the others are read through APB. A passing run captures
0x0000_0000_000C_0000 (done and pass).

8 Requests that meet
====================

This section gives the outcome wherever requests meet on one address or
resource, or states that the order is free. The testbench checks these
outcomes.

8.1 Hit side
------------

The cases on the hit streams are resolved as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Hits to one superstrip of one layer in consecutive cycles
     - Each hit takes the next slot in transfer order (slots 0, 1, 2, 3), with
       no bubble. ``hit_ready`` stays high.
   * - Fifth and later hit to one bucket in one event
     - Not written to the SRAM. The entry is unchanged, so the packet shows
       count 4 and the first four hits. The hit leaves as a spill word.
   * - Hits to one superstrip ID in several layers in one cycle
     - Independent. Each layer has separate state and macros.
   * - Current page of a layer is busy (the layer has closed two events and the
       older one has not been read)
     - The layer accepts no beat, end-of-event beats included, and
       ``hit_ready`` falls once its skid buffer holds two beats. The waiting
       beats are applied in order after the page is cleared, so the first
       waiting hit to a superstrip takes slot 0.
   * - End-of-event beat held by the spill tag window
     - As for a busy page. The end-of-event beat and the beats behind it wait.
   * - Hit with a superstrip ID at or above NSS
     - Transferred at the normal rate. Nothing is stored, no spill word is
       made, and ERROR_COUNT increases by one. With NSS = 168, IDs 168 to 255
       are out of range.
   * - Read and write of one SRAM address in one cycle
     - Cannot happen. Hits write the filling page and roads read a frozen page.
   * - Hit and road to one superstrip in one cycle
     - The road reads the frozen page of its own event and is not affected by
       the hit.

8.2 Spill
---------

The cases on the spill path are resolved as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``spill_ready`` low when a hit spills
     - The word is offered whatever ``spill_ready`` does. With the spill path
       empty, ``spill_valid`` rises 9 cycles after the spilling hit and holds
       with its word until the transfer. A consumer that raises
       ``spill_ready`` only once it sees ``spill_valid`` receives every word.
       While ``spill_ready`` is high, one word leaves in every cycle,
       except that after ``spill_ready`` has been low, ``spill_valid`` can be
       low for up to two cycles once the output buffer's two words have
       left.
   * - ``spill_ready`` low
     - ``spill_valid`` and ``spill_data`` hold. The store fills (512 words),
       then the arbiters stop, then the spill FIFO of each spilling layer fills
       and its ``hit_ready`` falls. Layers that do not spill go on. No word is
       lost or repeated.
   * - Spill store full
     - The store is not written. Words wait in the arbiters and FIFOs.
   * - Spill words of different layers
     - The order between layers is free (round robin). The words of one layer
       leave in the transfer order of their hits.
   * - Spill words of events far apart
     - If the i-th delivered word belongs to event e, no later word belongs to
       an event before e-15. Let n be the number of end-of-event beats
       transferred on the hit stream of a word's layer before the word
       leaves. The word belongs to the latest event up to n whose number
       modulo 16 is the tag. A layer's end-of-event beat waits (section 8.1)
       as long as this would otherwise be broken.
   * - ``spill_ready`` waiting for packets
     - Not allowed. An event with more than 512 spills would never complete.
   * - SPILL_COUNT read while hits spill
     - The value lies within the bounds of section 6. Whether a word written
       during the access is counted is free.

8.3 Roads and packets
---------------------

The cases on the road and packet streams are resolved as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Road of an event that is not complete
     - Waits, either at ``road_ready`` or inside the input skid buffer. It is
       never read from a page that is still filling.
   * - Road with a superstrip ID at or above NSS for layer l
     - Layer l gets count 0 and a zero bucket. The other layers are read
       normally.
   * - Road end-of-event beat
     - One packet beat with ``pkt_eoe`` set and zero data, in road order. An
       event without roads gives this beat alone.
   * - ``pkt_ready`` low
     - ``pkt_valid`` and ``pkt_data`` hold. The pipeline holds, and
       ``road_ready`` falls after at most three more roads when the pipeline
       is streaming, and after at most ten from an empty pipeline, as the
       specification gives in section 4. No
       packet is lost, repeated or reordered, and each packet carries the
       buckets of its road.

8.4 MBIST
---------

A start is the completion of a CONTROL write with bit 0 set, or the Update-DR
state of ``MBIST_CTRL`` with the register holding 1, shifted in or
captured. The cases around a start are resolved as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Start during traffic
     - ``hit_ready`` and ``road_ready`` fall within 8 ``clk`` cycles of the
       start reaching the ``clk`` domain. From APB that is while the write
       waits for its acknowledge, before ``apb_pready`` rises, so the ready
       outputs can fall before the write ends. From the TAP it is at most
       3 ``tck`` periods after the falling edge of ``tck`` in Update-DR of
       MBIST_CTRL. Beats
       already transferred are never lost. If the block is not idle at an
       event boundary 32 cycles after the hold, the start is rejected.
       start_rejected is set, busy, done and pass read 0, and traffic resumes
       as if it had only paused.
   * - Start while the block is idle at an event boundary
     - The run proceeds. ``hit_ready`` rises again after ``state_clear``, and
       the next event keeps its event number and page.
   * - APB and TAP starts together
     - Exactly one run. If the two requests reach ``clk`` in the same cycle,
       start_ignored stays 0. Otherwise the later one is ignored and sets
       start_ignored. Either value is correct.
   * - Start while a run is in progress, including its wait and check
     - Ignored. start_ignored is set, and the run and its results are
       unaffected.
   * - STATUS read right after a start
     - busy reads 1, done and pass read 0. The first read after the run has
       ended returns done and pass with busy 0.
   * - Start after a STATUS read of idle 1 (release 1.3 and later)
     - Not rejected if no traffic came in between. Ignored, and
       start_ignored set, if a run is in progress.
   * - TAP capture of ``MBIST_STATUS`` after a change of the run's state
     - The change shows from 8 ``tck`` periods after it is visible at the
       ports, and never within the first 3, because the ``tck`` side takes
       a copy of the status every third ``tck`` edge.
   * - Traffic offered during a run
     - Waits at the low ready outputs and is processed after the run.

The MBIST count runs in ``clk`` cycles from the first ``clk`` edge after the
start (the ``pclk`` edge that ends the CONTROL write, or the falling ``tck``
edge in Update-DR) to the end of the first status access that shows done, with status
accesses back to back. On APB that is the ``pclk`` edge that ends the first
STATUS read with done = 1. On the TAP it is the Capture-DR edge of the first
``MBIST_STATUS`` scan that captures done = 1. The count must not exceed 12,000.
A passing run read at rest returns STATUS = 0x0000_0046 (0x0000_0006 before
release 1.3), MBIST_FAIL = 0 and all MBIST_ADDR = 0.

8.5 Resets
----------

Each reset is held for at least the minimum length given in the
specification, section 10. The outcome of each reset alone is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_n`` asserted alone
     - ``hit_ready``, ``road_ready``, ``spill_valid`` and ``pkt_valid`` fall at
       once, and no ``clk`` port transfers a beat until after release. Work
       not yet delivered is lost. A run in progress stops. After release the
       block is as after power-up: event numbers 0, pages 0, STATUS bits 0 to
       4 zero, MBIST results, ERROR_COUNT, EVENT_COUNT and SPILL_COUNT zero.
       In release 1.3 STATUS.idle reads 1 while the ports stay at rest, so
       the first STATUS read that ends without error returns 0x0000_0040.
   * - First ``clk`` cycles after ``rst_n`` rises
     - ``hit_ready`` rises within 8 ``clk`` cycles. A beat offered from the
       first cycle waits and is then transferred as the first beat of event 0.
       ``road_ready`` stays low until event 0 is complete.
   * - ``presetn`` asserted alone
     - ``apb_pready`` and ``apb_pslverr`` are low, so no access ends. A
       start whose request has already reached
       ``clk`` runs, and its result is readable later. Otherwise it is
       dropped. Either outcome is correct, and STATUS tells which. The ``clk``
       streams and the TAP are unaffected.
   * - First ``pclk`` cycles after ``presetn`` rises
     - An access that starts in the first cycle is held with ``apb_pready``
       low until the slave is out of reset, at most 3 ``pclk`` cycles, and then
       ends normally.
   * - ``trst_n`` asserted alone
     - The TAP goes to Test-Logic-Reset with ``IDCODE`` as its instruction.
       ``test_mode``, ``tap_tdo_en`` and ``tap_tdo`` are low. A TAP start whose
       request has not reached ``clk`` is dropped. A run in progress goes on.
       ``clk`` and ``pclk`` are unaffected.
   * - First ``tck`` cycles after ``trst_n`` rises
     - The TAP follows ``tap_tms`` from the first rising edge of ``tck``.
   * - All resets together
     - Each domain as above. After release the block is as after power-up.

8.6 Accesses while the clk domain is in reset
---------------------------------------------

The ``pclk`` and ``tck`` domains see the ``clk`` reset through synchronizers,
so the outcome depends on when an access meets it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB access to a clk-side field while the ``clk`` domain is seen in reset
     - Ends with ``apb_pslverr`` = 1 and has no effect. ``apb_prdata`` is 0,
       except for a STATUS read, which returns 0x0000_0020 (clk_in_reset set,
       idle 0).
   * - APB access to ID, to an unmapped address, or read of CONTROL, during
       that reset
     - Normal, without error.
   * - APB access to a clk-side field that is pending when ``rst_n`` is
       asserted
     - Ends with ``apb_pslverr`` = 1 within 16 ``pclk`` cycles of its start,
       unless the ``pclk`` side had taken its answer and then saw no ``clk``
       reset at the three ``pclk`` edges before ``apb_pready`` rises (the
       specification, section 11), in which case it ends normally with that
       answer and the reset then clears its effect. An access that ends
       with the error returns ``apb_prdata`` = 0, or 0x0000_0020 for a STATUS
       read. A start made this way never leads to a run.
   * - APB access to a clk-side field in the first ``pclk`` cycles after
       ``rst_n`` rises
     - One that starts 8 ``pclk`` cycles or more after ``rst_n`` rises ends
       normally. An earlier one may end with ``apb_pslverr`` = 1 and no
       effect, or normally. Either is correct.
   * - TAP Update-DR of ``MBIST_CTRL`` while the ``clk`` domain is in reset
     - Ignored. No run follows.
   * - TAP Update-DR of ``MBIST_CTRL`` after ``rst_n`` rises
     - Takes effect if it comes 4 ``tck`` cycles or more after ``rst_n`` rises.
       An earlier one may be ignored.
   * - TAP capture of ``MBIST_STATUS`` while the ``clk`` domain is in reset
     - busy, done and pass read 0 from the third rising ``tck`` edge after
       ``rst_n`` falls, and they stay 0 after ``rst_n`` rises until a new run
       ends.
