=====================================================
hitorg road hit organizer and retrieval unit
=====================================================

-------------
Design review
-------------

1 Method
========

The plan was reviewed before any design work by reviewers who had no part in
it and who worked only from the requirements and the plan. They worked
concrete cases through the design, recomputed its budgets and reported only
faults that they could show with a failing case. The plan was then fixed.
Findings DR-1 to DR-19 come from that review, and DR-20 to DR-24 from a second
review of the fixed plan. Later changes to the architecture were reviewed in
the same way, and their findings (DR-25 to DR-36) are given in section 3.
The plan's section 11, which makes release 1.1 as an ECO, was reviewed in the
same way against the released repository, and its findings (DR-37 to DR-44),
with four more from the ECO work (DR-45 to DR-48), are given in section 5.
The plan's section 12, which adds spare cells in release 1.2, was reviewed
in the same way, and its findings (DR-49 to DR-53), with three more from the
spare work (DR-54 to DR-56), are given in section 6. The plan's section 13,
which makes release 1.3 in the metal and via layers alone, was reviewed in
the same way, and its findings (DR-57 to DR-61), with four more from the
work (DR-62 to DR-67), are given in section 7. The plan's section 14, the
125 MHz grade (release 2.0), was reviewed in the same way, and its findings
(DR-68 to DR-72) are given in section 8. The plan's section 15, the
256-superstrip derivative (release 3.0), was reviewed in the same way, and
its findings (DR-82 to DR-86), with those of the derivative's first step,
are given in section 9. Three faults of the ports and two eased checks found
in release 1.3's top, and one more from the first sign-off of their fix
(DR-94 to DR-99), are given in section 10. One fault of the whole sign-off
run's output, found in a run from a clean checkout (DR-103), is given in
section 11.

2 Findings
==========

Each finding is listed with its failing case, its severity, the fix and the
test or run that covers it. Testbench runs are named as the testbench names
them, layout runs as the run table names them (R01 to R16), and model checks
by the variant that undoes the fix (the specification, section 5.2).

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Roads R and R+1 are at E2 and E1 when ``pkt_ready`` falls. The macro
       latches R+1's address at the held edge, so E3 captures R+1's bucket
       under R's road ID, or at an event boundary a bucket of the next
       event's page.
     - serious
     - A held cycle drives ``B_MEN`` low, so the macro keeps ``B_DOUT``, and
       the E2 count and E3 capture registers hold through a clock gate. The
       spill store's read port follows the same rule under ``spill_ready``.
     - testbench runs ``stall`` and ``spill``, pipeline model (variant
       pipeline-read-in-stall)
   * - DR-2
     - The flash clear resets only the valid bit, so a hit two events later
       increments the old count and the packet shows three stale hits. From a
       clean count the fifth hit wraps the count and the sixth overwrites
       slot 1.
     - serious
     - The count holds hits minus one. A hit to an invalid entry loads count 0
       into slot 0, a hit to a full entry spills and leaves it unchanged, and
       the road side reads 0 while valid is clear.
     - testbench run ``buckets``, message model (variant
       messages-count-wrap)
   * - DR-3
     - A hit waits for page 0. The busy flag clears one cycle before the valid
       bits, so the released hit updates its entry on the same edge as the
       clear and is lost or placed by the old event's state.
     - serious
     - Busy flags and valid bits clear from one registered pulse, and a
       waiting hit is applied after it.
     - testbench run ``events``, pipeline model (variant
       pipeline-busy-early)
   * - DR-4
     - A layer with events 0 and 1 closed sends a bare end-of-event beat for
       event 2 while event 0's roads run. The clear of page 0 also frees
       event 2's page, and event 2's roads later read event 4's hits.
     - serious
     - While its current page is busy, a layer accepts no beat at all.
     - testbench run ``events``, both models (variants messages-eoe-busy and
       pipeline-eoe-busy)
   * - DR-5
     - MBIST is started from APB while hits and roads flow. ``BIST_EN`` rises
       while functional ``MEN`` pins are active, hits are acknowledged but not
       written, and after the run the valid bits and spill pointers keep their
       values, so later packets carry zeros. Two starts, or starts from both
       sides, run twice.
     - serious
     - A start holds the inputs and drains the block, ``MEN`` is low one cycle
       either side of each ``BIST_EN`` change, the datapath state is cleared
       before the ports reopen, a start during a run is ignored and flagged,
       starts from both sides in one cycle give one run, and busy hides the
       previous result (a pclk-side flag up to release 1.3, the ``clk``
       side's own flag from release 1.4, DR-95).
     - testbench runs ``mbist_apb`` and ``mbist_tap``
   * - DR-6
     - ``rst_n`` is held low alone. An APB write to the MBIST start completes
       and is lost, or is held and starts MBIST on live traffic after release.
     - serious
     - Each domain's reset state reaches the other domains. An APB access to
       a clk-side field during that reset ends with ``apb_pslverr`` and no
       effect, a TAP update of such a field is ignored, and pending requests
       are dropped.
     - testbench run ``resets``
   * - DR-7
     - With NSS = 168 a hit with ID 200 indexes past the state array and
       writes address {p, 200}. A road with ID 200 then returns another
       entry's count over stale words.
     - serious
     - Such a hit is accepted, stores nothing and is counted in ERROR_COUNT.
       A road reads count 0 and a zero bucket for that layer.
     - testbench run ``range``
   * - DR-8
     - The spill word's layer field cannot be formed inside four identical
       partitions.
     - medium
     - The top's arbiter supplies the partition index.
     - testbench run ``spill``
   * - DR-9
     - The spill store cannot stream one word per cycle against a registered
       ``spill_ready``.
     - medium
     - A two-word output buffer follows the read capture, and a full store is
       not written.
     - testbench runs ``spill`` and ``random``
   * - DR-10
     - ``tap_tdo`` has no output enable.
     - minor
     - ``tap_tdo_en`` is added, high in Shift-IR and Shift-DR.
     - testbench run ``mbist_tap``
   * - DR-11
     - A synchronized release of ``trst_n`` loses the first ``tck`` edges.
     - minor
     - The TAP is reset asynchronously on both edges of ``trst_n``.
     - testbench run ``resets``
   * - DR-12
     - Under long spill backpressure the 4-bit event tag aliases.
     - minor
     - A layer's end-of-event beat is held while its event number is 12 or more
       ahead of the oldest undelivered spill word, which covers the latency of
       the hold (extended by DR-22).
     - testbench run ``spill``
   * - DR-13
     - Scan shift operates the macros.
     - minor
     - The SRAM wrapper forces ``MEN``, ``BIST_MEN`` and ``BIST_EN`` low while
       ``test_mode`` and ``scan_en`` are high.
     - sign-off run (scan shift simulation of every chain)
   * - DR-14
     - With spill backpressure tied to the packet output, an event with more
       than 512 spills fills the store, never completes and deadlocks.
     - minor
     - ``spill_ready`` must not wait for packets, as the integration notes
       require.
     - testbench run ``spill``
   * - DR-15
     - Clock to ``DOUT`` reaches 6.86 ns at the slow corner and 7.21 ns with
       the derate, which leaves about 0.8 ns, not the figure first planned.
     - minor
     - The capture register is the only load on ``DOUT`` and sits next to it,
       the macro clock slew is limited, and useful skew is allowed.
     - run R05, the partition's sign-off timing passed with the read path
       included (setup +0.33 ns at the slow corner)
   * - DR-16
     - At 164 um the strip above ``u_pair2`` and ``u_pair3`` needs 56 to 83%
       of the horizontal tracks.
     - minor
     - The strip is sized for 60% (about 250 um) and holds only wires and
       repeaters, with E0 and E5 in the north-west quarter.
     - run R06, the strip is 298.6 um high, its busiest cut takes 40.3% of
       the Metal3 and Metal5 tracks at placement, and global routes take
       14.4% and 21.4% of its Metal3 and Metal5 track length
   * - DR-17
     - The floorplan arithmetic and the size estimate do not add up.
     - minor
     - The 20 um die margin is stated, the partition estimate is 15,650 cells
       at synthesis and about 18,000 placed, and the sizes are derived in the
       specification, section 12.
     - runs R01 (synthesis, NSS set to 168) and R02 (18,640 placed
       instances per partition)
   * - DR-18
     - The registered stall is the longest one-cycle run (about 6 mm).
     - minor
     - The stall is registered at the packet stage and again at each
       partition input, and the packet skid buffer covers the extra cycles.
     - run R06, the stall paths are inside the met setup of the routed top
       (+0.82 ns worst slack at the slow corner), testbench run ``stall``
       (skid depth)
   * - DR-19
     - Clock insertion delay eats the port budgets.
     - minor
     - Port budgets count from the mean clock arrival, and the tree brings
       each port register within 300 ps of the mean (500 ps with macros).
     - run R06, port registers within 147 ps of the mean by the run record,
       but the routed clock report gives 302 ps at
       ``u_spill_arbiter.out_data_q[16]`` (slow corner), which the sign-off
       check of port skew must settle
   * - DR-20
     - MBIST is started while some layers have closed event n and others have
       not. Clearing the state leaves the layers on different events, so
       later roads combine hits of different events.
     - serious
     - A start holds the inputs, waits 32 cycles and runs only if the block
       is idle at an event boundary. Otherwise it is rejected and flagged.
       Event numbers are kept through the run.
     - testbench runs ``mbist_apb`` and ``mbist_tap``, pipeline model
       (variant pipeline-mbist-page)
   * - DR-21
     - The asynchronous assertion of one domain's reset is used as data in
       another clock domain, where it can go metastable or catch half a
       handshake.
     - serious
     - Each domain's reset state crosses through ``sync_2ff`` on both edges.
       The raw reset reaches only asynchronous reset pins.
     - testbench run ``reset_all``, sign-off run (clock-domain crossings)
   * - DR-22
     - The store is empty but words of event e wait in the output buffer
       under ``spill_ready`` low. The hold rule sees no word, a layer closes
       event e+15, and its spills of event e+16 carry the tag of event e.
     - minor
     - The rule uses the oldest undelivered word anywhere in the spill path,
       output buffer included.
     - testbench run ``spill``
   * - DR-23
     - ``MEN`` is forced low whenever ``test_mode`` is high, so capture cycles
       never operate the macros and no production test covers their
       functional input pins.
     - medium
     - ``MEN`` is forced low only while ``test_mode`` and ``scan_en`` are both
       high, so capture cycles operate the macros through their functional
       ports. Those paths are timed in ``scan_capture``.
     - sign-off run (``scan_capture`` timing)
   * - DR-24
     - March C- writes each word with all mask bits enabled, so a mask bit
       that fails to block a write is never seen.
     - medium
     - A mask pass (elements M6 and M7) writes complementary data under each
       half mask and reads that the other half is unchanged.
     - testbench run ``mbist_apb``

3 Changes after the review
==========================

The following changes were made after the plan was reviewed: 168 superstrips
per layer instead of 256, a partition core whose width is set by the macro
rows and their 12 um side channels, with the top's die and strip derived from
it, the spill tag hold at 12 events ahead instead of 15, an MBIST start that
runs only at an idle event boundary and keeps the event numbers and pages, an
SRAM wrapper that forces ``MEN`` low only while ``test_mode`` and ``scan_en``
are both high, and clock gates whose test enable is ``scan_en``. Later came
the fixes of DR-25, DR-34, DR-35 and DR-36. Each was
worked through with the cases below against the RTL and the run records.
Faults that are not yet fixed are marked open, with the fix that would close
them.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-25
     - In ``scan_capture`` the last shift leaves a collar's ``en_q`` and
       ``men_q`` at 1. When ``scan_en`` falls, the wrapper releases
       ``BIST_EN`` and ``BIST_MEN`` together, and the first capture pulse
       operates the macro in the cycle of the ``BIST_EN`` change. At the
       launch edge ``en_q`` also loads the controller's command bit, so
       ``BIST_EN`` can fall one cycle before the capture pulse while
       ``BIST_MEN`` is high. Both break the rule of the specification,
       section 7.2, and the test note puts no constraint on these flops.
     - medium
     - Fixed. The wrapper forces ``BIST_EN`` and ``BIST_MEN`` low whenever
       ``test_mode`` is high and keeps the ``test_mode`` and ``scan_en`` pair
       for ``A_MEN`` and ``B_MEN`` only, and its assertion
       ``a_bist_off_in_test`` holds the BIST pins low in test mode. The first
       build of the fix (run R11) broke the clock-slew limit at the top's
       lockup latches, which DR-35 fixes.
     - gate-level run ``scan_capture`` (fails on the earlier netlists with
       68 violations) and its bad input, runs R12 and R15
   * - DR-26
     - A stuck-at fault on the net into ``A_BM[0]`` of
       ``u_pair0.u_sram_l0_0`` has the macro pin as its only load. MBIST
       writes through ``A_BIST_BM``, and the test note's capture step gives
       neither a pulse count nor a model of the macro, so no capture shows
       the fault. DR-23 lets capture operate the macros, but nothing shows
       that the functional pins are tested.
     - minor
     - Fixed. The test note gives a three-pulse capture (port A write, port
       B read of the same address one pulse later, E3 capture of
       ``B_DOUT``) with the macro modeled. 108 generated patterns write and
       read every partition macro over walking-one addresses and data under
       both half masks. Of 212 stuck-at faults on the macros' functional
       input pins, each in its own netlist copy, 208 are seen at
       ``scan_out``. The four misses are ``A_WEN`` stuck at 1, which a tie
       cell drives. No fault simulator is installed, so this count stands
       in for one.
     - gate-level runs ``macro_pins`` and ``macro_pin_faults`` and their bad
       input, run R15
   * - DR-27
     - The partition core is sized with a growth of 1.10 from synthesis to
       the routed design, but run R03's routed cell area of 353,042 um2 is
       1.126 times the 313,568 um2 at synthesis. The routed partition is
       therefore at 53.4% (955,643 over 1,789,630 um2), not the 53% that the
       core was sized for.
     - minor
     - Closed without a change. The outline is fixed at RTL freeze, and the
       final partition is at 53.0% in the floorplan check of the routed DEF
       (52.96% in the sign-off), which is the specified 53% to its stated
       precision.
     - floorplan check of the routed partition, run R15
   * - DR-28
     - The specification's die table (section 12.3) and clock pin positions
       (section 14) come from run R06, in which the middle channel is
       40.32 um. The floorplan script now rounds each partition step down to
       the site, which puts ``u_pair2`` at x = 3,084.00 um and ``u_pair3`` at
       4,615.68 um, with all three channels at 39.84 um, so the stated
       figures no longer match the layout that the scripts build.
     - minor
     - Fixed. Sections 12.3 and 14 take their positions, channel widths,
       margins and clock pins from the final top, and the pin and partition
       tables are generated from its DEF (``make tables``).
     - run R15
   * - DR-29
     - NSS = 168. Hits and roads with IDs 167, 168, 175 and 255 were traced
       through ``hit_writer``, ``superstrip_state`` and ``bucket_reader``.
     - none
     - Checked and found sound. IDs 168 to 175 fall in row 10, columns 8 to
       15, of the decode and IDs 176 to 255 in rows 11 to 15, none of which
       holds an entry. An out-of-range hit applies no state, drives no
       ``A_MEN``, does not spill and raises ``range_error``. A road drives no
       ``B_MEN`` and reads valid 0, so count 0 zeroes the stale capture.
       Words 0 to 167 and 256 to 423 of each macro are used at
       {page, ssid}, and the rest only by MBIST. Throughput is set by one hit
       per layer and one road per cycle, which do not depend on NSS.
     - testbench runs ``range`` and ``workload``
   * - DR-30
     - Partition and top floorplan arithmetic, and the track use of the strip.
     - none
     - Checked and found sound apart from DR-27 and DR-28. The rows need
       2 x (685.49 + 4 + 12 + 0.48) + 80 = 1,483.94 um, or 1,484.16 um on the
       site, against 1,457 um from the top's relation, and they leave
       16.88 um west and 16.19 um east for the 16 um of halo and channel.
       W = 6,128.64 um is 912 steps of 6.72 um, and the strip is 298.6 um.
       Its busiest cut crosses 573 nets on 2 x 711 tracks of Metal3 and
       Metal5 (40.3%), under the 60% limit.
     - runs R03 and R06
   * - DR-31
     - Spill tag hold at 12 events ahead, traced cycle by cycle from an
       end-of-event beat taken at edge t.
     - none
     - Checked and found sound. The beat reaches the hold through the layer
       report, the arrival register, the count of events ahead and the hold
       register, so it first blocks the beat at edge t+4. A layer seen at
       distance 11 therefore ends at 15 at most, and the page rule lets at
       most two such beats pass before a road read. The spill word of a hit
       just before the beat is counted at t+2, one edge before the lowest
       event number can pass its tag, so ``oldest_q`` never moves past an
       uncounted word.
     - testbench run ``spill``
   * - DR-32
     - MBIST start accepted at edge S, with a hit, a bare end-of-event beat
       and a road end-of-event beat landing in the last cycles before the
       hold.
     - none
     - Checked and found sound. The last beat lands by S+2 and is seen by the
       idle check through the busy, arrival and events-ahead registers
       within three more edges, well inside the 32-cycle wait. The layer's
       page is ``tag_q[0]`` and the road page ``event_count[0]``, which
       ``state_clear`` keeps and which are equal at an idle boundary. A
       rejected start clears nothing, after which STATUS shows busy clear and
       ``start_rejected`` set.
     - testbench runs ``mbist_apb`` and ``mbist_tap``, pipeline model
       (variant pipeline-mbist-page)
   * - DR-33
     - Clock gates with ``scan_en`` as their test enable, in shift, capture
       and the functional modes.
     - none
     - Checked and found sound. Every gate enable (``stall_q``,
       ``stall_e1``, the skid pointers, ``head_load``, ``spill_ready_q``
       (``extra_valid_q`` from release 1.4) or ``bist_en``, ``~stall_q`` or ``bist_active``) comes from a scan flop
       or a port, and none from the TAP or a synchronizer, so capture uses
       controllable enables. The gates are open in shift, and ``scan_en`` is
       held low in ``func`` and ``mbist`` by case analysis and by the
       integration notes.
     - sign-off run (``scan_capture`` timing and the scan shift simulation)
   * - DR-34
     - MBIST runs to done and pass, then ``rst_n`` alone falls. A TAP
       capture of ``MBIST_STATUS`` while the ``clk`` domain is in reset, or
       right after it, shows the last run's done and pass, because the TCK
       side keeps its copy of the status through the reset.
     - minor
     - Fixed. The TCK side clears its copy and its half of the handshake
       while the ``clk`` domain is seen in reset, and the capture masks the
       copy on the edge where the reset is first seen. The interface
       specification, section 8.6, names the first capture that reads 0.
     - testbench run ``resets`` (fails on the earlier RTL)
   * - DR-35
     - The lockup latches at the partitions' scan entries stand alone in the
       strip, about 370 um apart. The tree builder hung two of them on one
       ``sg13g2_buf_1`` leaf (231 ps at the typical corner, run R11). On the
       sign-off's slow extraction further pins of both trees were over
       150 ps: long trunks behind small drivers, a trunk up a channel, where
       no rows hold a repeater, clock gates' outputs and the partition's SRAM
       branch (178 ps at worst, run R12).
     - medium
     - Fixed. Clusters span at most 100 um, the trees use no cell below
       size 4, drivers are sized against the slew of every pin on their
       net, clock gates and ports get a buffer beside them, long clock nets
       are widened, and the SRAM branch has a buffer for each macro column.
       ``make signoff`` reads every pin of the trees at each corner and mode.
     - ``clock-slew`` and its bad input, runs R12 and R15
   * - DR-36
     - A CONTROL start is accepted and STATUS is not read. ``rst_n`` alone
       then stops the run. The pclk side's pending-start flag, which keeps
       busy visible until STATUS is read, survives the reset, so the first
       STATUS read after the release returns busy = 1.
     - minor
     - Fixed. The flag clears while the ``clk`` domain is seen in reset.
       Release 1.4 has no such flag (DR-95).
     - testbench run ``resets`` (fails on the earlier RTL)

4 Checked and found sound
=========================

The review also recomputed the following and found no fault: the bit layouts,
the bucket mapping and masked writes, back-to-back hits without a bypass, the
separation of read and write pages on the two SRAM ports, the six-cycle
latency, the fit of two macros per row in the partition, the pin counts on
each edge, the three channels for the south-edge signals, equal chain lengths,
the depth of a fanout-8 clock tree, and the IR split of 1.6% into 0.5% and
1.1%.

5 Release 1.1
=============

Release 1.1 adds SPILL_COUNT and new IDs to release 1.0 by an ECO on its
routed top, as the specification gives in section 16. Its findings are listed
below in the same form. The sign-off of release 1.1 is the configuration
``hitorg_spill_count``, named here with the check or item that covers a
finding.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-37
     - The ID and the IDCODE are defined in ``hitorg_pkg``, which is also
       the partition's first RTL file. Marking the revision there gives the
       top a partition RTL other than the one signed off, so the top's
       levels check fails or the partition must be signed off again.
     - serious
     - ``hitorg_pkg`` stays byte-identical and keeps release 1.0's values.
       Release 1.1's ID is set in ``apb_registers`` and its IDCODE in
       ``tap_controller``, which only the top reads.
     - ``hitorg_spill_count`` check ``levels`` against release 1.0's
       partition run, and ``signoff lock`` (``hitorg_pkg.sv``
       byte-identical)
   * - DR-38
     - The gate-level MBIST bench expects IDCODE 0x1048_4001 and ID
       0x4849_0001. It then fails on one of the two top netlists, and
       ``make signoff`` runs both.
     - serious
     - The gate-level benches take the expected IDs of the netlist that they
       run on from the make include.
     - gate-level MBIST runs (``make mbist-gates``) on both top netlists,
       and their bad inputs, in which each netlist is given the other's IDs
   * - DR-39
     - The ECO writes no chain report or stitch order, so the gate-level
       scan runs read release 1.0's chain files and expect the old lengths.
     - minor
     - The ECO script writes both, and the gate-level runs of release 1.1
       read them.
     - scan flush of all 16 chains on the ECO's netlist with the ECO's chain
       report
   * - DR-40
     - SPILL_COUNT's read value is defined at an internal ``clk`` edge. Under
       one spill per cycle a testbench at the ports cannot predict it.
     - minor
     - The interface specification, section 6, bounds a read between the
       spill words delivered before its setup phase and the spilled hits
       accepted before ``apb_pready`` rises, and makes it exact at idle.
     - testbench runs ``spill`` (exact at idle, bounded under one spill
       per cycle and past 2^16), ``resets``, ``mbist_apb``, ``apb`` and
       ``reset_all`` of the patched testbench, and the wrap run
       (``make spill-wrap``)
   * - DR-41
     - The leaves of the clock tree are full at fanout 8. The new flops then
       need a new leaf buffer, which the ``[frozen]`` clock_tree item flags.
     - minor
     - New sinks join leaves up to fanout 8, a new leaf buffer is added
       where no leaf within 200 um has room, and it is listed as an
       exception with its reason.
     - ``hitorg_spill_count`` frozen item clock_tree, ``clock-slew-eco``
   * - DR-42
     - The goal of no moved cell conflicts with a repair that resizes start
       cells.
     - minor
     - Repair holds every start cell and unchanged net. It sizes only new
       cells and buffers only new and changed nets.
     - ``hitorg_spill_count`` frozen item placement and goal cells_moved
   * - DR-43
     - Release 1.1 would be handed off with release 1.0's timing views,
       though the arcs from ``apb_paddr`` change with the new decode.
     - minor
     - ``make handoff`` writes release 1.1's views from the ECO's database
       and its sign-off extraction.
     - ``handoff-arc-check`` and ``handoff-sdc-check`` on the ECO's views
   * - DR-44
     - The cell budget was a share of the block, not of the top, and left
       out the cones of the APB decode and the TAP.
     - minor
     - 300 to 600 cells, 1.5 to 3% of the top's 19,700, later replaced by the
       goal of DR-46.
     - ``hitorg_spill_count`` goal cells_added, set from the first trial
   * - DR-45
     - A purely structural comparison of the two synthesized netlists
       flagged 1,818 endpoints as changed. Synthesis of the changed modules
       restructured unrelated logic (buffer trees, inverter pairs, other
       cell choices), so most of the top's cones would have been copied.
     - medium
     - The comparison is functional. Structural hashing takes buffers as
       wires and cancels inverter pairs, random simulation parts the changed
       cones, and a proof shows that all others are equal. 80 endpoints
       changed.
     - ``hitorg_spill_count`` checks ``equiv`` (final netlist against the
       patched synthesis) and ``rtl``
   * - DR-46
     - The plan's budget of 300 to 600 cells counted the new logic only. An
       ECO by cones copies the whole cone of each changed register, such as
       the 32-bit read multiplexer of ``read_data_q`` with all its sources.
       The first trial copied 578 cells and removed 445, and repair added
       buffers, so 686 cells were added.
     - minor
     - The goals are set from the trials with their reason in the
       configuration: at most 850 cells added (819 with the repair of
       DR-47) and 2,200 nets rerouted (2,085).
     - ``hitorg_spill_count`` check ``goals``
   * - DR-47
     - The first trial repaired the new logic on the flow's extraction
       only. On the sign-off's extraction, which reads up to twice the
       capacitance on long wires, the new decode's weak gates drove 1.6 ns
       edges, and the top's worst setup slack fell from 0.738 to 0.549 ns,
       past the record's 2% of the period.
     - minor
     - A second repair after routing, with only the nets that new cells
       drive free, holds them to 0.6 ns edges and the new paths to 1.2 ns of
       slack. The top keeps 0.738 ns, for 133 more buffers.
     - ``hitorg_spill_count`` check ``slack`` and the record's before-and-
       after table
   * - DR-48
     - The testbench cannot reach 2^32 spills, and a run that presets the
       counter fails the sign-off command's design check, since the bench
       may not reach inside the design. A thirteenth run also breaks the
       design check's limit of twelve.
     - minor
     - The new checks run as phases of existing runs. The wrap runs in the
       simulator apart from the sign-off command, with a top around the
       testbench that writes the counter at idle, and its bad input (a
       counter that stops at 2^32 - 1) must fail.
     - ``make spill-wrap`` and ``spill-wrap-bad``, in CI and in
       ``make signoff``

The review also held that a configuration named ``hitorg_spill_count`` fails
the lock check unless a locked limits file of that name exists. The
sign-off command's lock check asks for a locked limits file of the
configuration's own name only where one is locked, and a configuration that
includes the locked ``hitorg.limits.toml`` passes, so this is not a fault.

6 Release 1.2
=============

Release 1.2 adds groups of spare cells to release 1.0's routed partition
and release 1.1's routed top, as the specification gives in section 17. The
plan was reviewed against the released layouts, the flow scripts, the ECO
of release 1.1 and the sign-off command's help. Its findings are listed
below in the same form. The sign-off configurations of release 1.2 are
``layer_pair_spares`` and ``hitorg_spares``, named here with the check or
item that covers a finding.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-49
     - The top's logic lies in the strip above the partitions (6,090 um
       long), a wedge of 2.6 mm2 in the west and the port buffers at the
       channel mouths. A square grid of 300 um needs 56 to 60 groups there,
       4.2 to 4.5% of the top's cells, while the plan capped the amount at
       3% and its 40 groups were that cap itself.
     - serious
     - The groups stand on a staggered lattice, rows 300 um apart at the top
       (200 um in the partition) with groups twice that apart along a row
       and alternate rows offset by half, which halves the groups for the
       same bound. They are counted on the placed cells of the start before
       the first run, and the amount is bounded at 6% of the top's placed
       cells and 3.5% of the partition's.
     - ``make spare-check-layer_pair`` and ``spare-check-hitorg`` (items
       distance and share), and their bad inputs
       ``spare-check-*-bad``, in which one group removed fails the distance
       item, and the figures of the specification, section 17.7
       (29 and 50 groups)
   * - DR-50
     - The ``[frozen]`` tables as planned fail at both levels. The
       clock_tree item counts every cell with a clock pin, so each spare
       flop, clocked from its tie net, is an added sink. Fill has no signal
       pins and is never a change to the command, so an exception for fill
       matches nothing and fails as unused.
     - serious
     - ``spare_g*`` is the only exception, with its reason, and fill is not
       listed.
     - frozen check of the sign-off runs of ``layer_pair_spares`` and
       ``hitorg_spares``, passing with that one exception
   * - DR-51
     - A spare flop cannot be put into service by metal alone. Its RESET_B
       needs the reset tree, its SCE scan enable and its CLK the clock tree,
       and every leaf of those trees already drives 8 loads, the fanout
       limit of the kit's Liberty. A metal-only fix cannot add a leaf
       buffer.
     - serious
     - Each group holds two ``buf_2``, reserved to split a full leaf. The
       integration notes give the split and its cost in hold and setup on a
       clock leaf, and which leaves a flop needs on and off the chains.
     - integration notes, section 10 (sections 10.3 and 10.4), and
       ``spare-check-layer_pair`` and ``spare-check-hitorg`` (item groups,
       which counts the buffers)
   * - DR-52
     - The group holds no antenna diode, and a metal-only fix cannot insert
       one. A wire from a partition output to a spare gate 300 um away at
       the top needs one, as the diodes that the top's flow puts at every
       gate that a partition drives show.
     - serious
     - Each group holds two unconnected ``antennanp``.
     - ``spare-check-layer_pair`` and ``spare-check-hitorg`` (item groups,
       which counts them, and item tie-off, which holds them free), and the
       integration notes, section 10.5
   * - DR-53
     - Routing the tie nets on the whole database moves start wires. The
       router moves neighbouring wires and clock trunks even around fixed
       wires, nothing in the plan would show it, and the stage has no
       timing repair, while the partition's hold slack is +0.041 ns.
     - serious
     - Only the tie nets are routed, in a scratch session whose wiring is
       spliced into the layout. The ``[frozen]`` tables keep the wires and
       vias of every routing layer, the spare nets excepted, and the goals
       are 0 cells moved, 0 cells resized and no more nets rerouted than the
       tie nets.
     - frozen layers items and goals of ``layer_pair_spares`` and
       ``hitorg_spares``, and the before-and-after table of sign-off timing
       in run R19
   * - DR-54
     - Found in the spare work. Three buffers of the partition cannot have a
       complete group within 200 um. Two stand in the east side channel
       beside the macro rows, 16.2 um wide, at the height of the macros'
       middle, so a spare flop (16.8 um) fits nowhere within their bound.
       The third stands in the gap between two macros, where no window has
       open pins for a group.
     - serious
     - None in release 1.2: the buffers are release 1.0's placement, which
       must not move. The miss is listed with its figures (262, 265 and
       210 um) in the specification, section 17.7, and the README, and the
       partition's spare check fails its distance item at these cells.
     - ``spare-check-layer_pair`` (item distance, failing at three cells)
       and the plan's report of cells over the bound
   * - DR-55
     - Found in the spare work. A tie net must enter every spare input
       through a Metal2 track that no start wire uses, because no start
       wire may move. Groups planned on free sites alone left 106 of 1,050
       pins with no way in, and the scratch route stopped.
     - serious
     - The plan places a cell only where each of its inputs, and the
       ``tielo``'s output, has such a track (the specification, section
       17.4), and the scratch route enters the pins from Metal2.
     - the scratch route, which stops on any violation, and the frozen
       layers items of both configurations
   * - DR-56
     - Found in the spare work. A layout step that runs again beside a
       sign-off run writes a new GDS with a new date in it, so the top's
       levels check no longer finds the partition's run on that GDS and
       fails.
     - moderate
     - The sign-off and check targets of release 1.2 rebuild nothing, and
       ``make signoff`` builds every layout before its runs start.
     - ``make signoff`` (run R20), whose top run passes its levels check

The review also recomputed the following and found no fault: the group's
area from the kit's cells, the tie-off of clock and other pins at sign-off
(a constant net is exempt from the fanout limit, and a tied clock pin is
not flagged as unclocked), equivalence and structure with spare registers
that nothing reads, the gate-level benches (which follow the stitch orders
and so ignore spare flops off the chains), a spare flop held in reset
reading 0 in the four-state simulation, the partition's amount (about 25 to
34 groups, within its cap; its spread is DR-54), the partition's utilization of
about 53.5%, inside the floorplan check's window, the partition's abstract,
which the spares leave unchanged at the top, the short tie nets for the
antenna, DRC and LVS checks, and about an hour more for ``make signoff``.
The tie-off of every spare input is held by the spare check's item tie-off,
whose bad input, one floating input, must fail it.

7 Release 1.3
=============

Release 1.3 adds STATUS bit 6 (idle) and new IDs to release 1.2 in the
metal and via layers of its routed top alone, as the specification gives in
section 18. The plan was reviewed against the RTL, the ECO of release 1.1
and its record, the spare stage and the sign-off command's help. Its
findings are listed below in the same form. The sign-off configuration of
release 1.3 is ``hitorg_idle_status``. Run R21 holds the trials of the fix
and run R22 its exit run.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-57
     - STATUS.idle would never reach ``apb_prdata``. The pclk side builds
       every STATUS answer as {26'd0, clk_in_reset, ``read_data_q[4:1]``,
       ...}, which forces bit 6 to 0, so a read at rest returns 0x00 and a
       passing run 0x06 even with ``read_data_q[6]`` right.
     - serious
     - The patch changes the pclk-side STATUS assembly too, and
       ``prdata_q[6]`` is a fourth changed endpoint of the gate edit.
     - ``make cones-idle_status`` (exactly four endpoints, run R21), and
       ``make gates-idle`` (STATUS 0x40 at rest and 0x46 after a passing
       run on the 1.3 netlist) with its bad input ``mbist-status-bad``,
       run R22
   * - DR-58
     - The cone tool cannot compare the layout netlist with a synthesized
       one. It keys endpoints by register input pin and fails on any that
       is missing, and the 1.2 layout netlist has scan pins, lockup
       latches and spare flops that synthesis never makes.
     - serious
     - Release 1.1's synthesized netlist is compared with the 1.3 patched
       synthesis, as release 1.1 did, and the endpoints are found in the
       1.2 layout by register name.
     - ``make cones-idle_status`` (12,802 endpoints, 4 changed, run R21),
       ``idle-layout-cones`` on the layout netlists after the edit and its
       bad input ``idle-layout-cones-bad``
   * - DR-59
     - Spare outputs, ``tiehi`` and diode pins were never tested for Metal2
       access. Release 1.2 tested only the tied inputs and the ``tielo``
       output, and its first trial found 106 of 1,050 spare pins covered by
       start wires, so a scratch route holding every other net fixed could
       fail to reach a chosen gate's output.
     - serious
     - The spare stage's access test runs on every pin that the fix
       connects, and a cell that fails is passed over.
     - the plan's report, which lists each chosen pin with its free track,
       and the scratch routes, which stop on any violation (0 router
       markers, run R21)
   * - DR-60
     - cells_added = 0 fails once a diode or ``tiehi`` is used. The command
       counts a cell with no net as fill, which release 1.2's goals rest
       on, so a connected diode or ``tiehi`` counts as added.
     - serious
     - cells_added is bounded by the diodes and ``tiehi`` cells put into
       service, from the first trial with its reason. Moved, removed and
       resized stay 0.
     - goals of ``hitorg_idle_status`` with base_layers kept (0 cells
       added, no diode or ``tiehi`` used, run R21), run R22
   * - DR-61
     - The OR slows the old paths into each changed endpoint. Every old path
       into ``read_data_q[6]`` also passes the new gates and their detour.
       Its decode path from ``ack_q`` was release 1.1's worst new path, at
       1.2 ns after repair on 0.6 ns edges, and a metal-only fix cannot
       resize or add buffers.
     - serious
     - The OR is at the last stage in the group nearest the flop, the new
       term on the slower input, the return wire on the group's ``buf_4``
       where an edge would pass 0.6 ns, and the spliced layout is timed with
       the sign-off extraction before the sign-off run.
     - ``make idle-timing-signoff`` (the worst path into each endpoint
       before and after, ``read_data_q[6]`` from 2.047 to 1.647 ns with
       edges under 0.6 ns, so no ``buf_4``, run R21), and sign-off setup
       and hold in every mode and corner, run R22
   * - DR-62
     - Found in the fix work. The access test never passes the Y pin of
       ``inv_2``, whose largest shape is 0.185 um wide, narrower than the
       test's column, so the plan would pass over every inverter.
     - serious
     - The plan tries each shape of a pin, largest first, and each track
       over it.
     - the plan's report, with free tracks on the Y pins of
       ``spare_g12_inv0``, ``spare_g12_inv1`` and ``spare_g11_inv0``,
       run R21
   * - DR-63
     - Found in the fix work. Routing an existing net again whole needs
       Metal1 open, since some of its pins are reached only by Metal1 where
       other nets hold the Metal2 above (a trial from Metal2 up stopped
       with DRT-0073). With Metal1 open, the tie nets left 132 shorts with
       the spare flops' Metal1.
     - serious
     - Two scratch sessions: the tie nets first from Metal2 up, then the
       logic nets with Metal1 open on the layout with the tie nets spliced
       in.
     - both scratch routes with no violation and the final router check
       with 0 markers, run R21
   * - DR-64
     - Found in the fix work. A source net with many pins can be hemmed in
       when every other net is held. Release 1.0's IDCODE capture net
       ``_05873_`` (5 pins) left 5 shorts at two of its pins.
     - moderate
     - The plan names ``eco__06705_``, release 1.1's copy of the same
       function with 2 pins, which routes clean.
     - the plan's proof of ``dr_q[28]`` against the 1.3 synthesis and the
       logic session with no violation, run R21
   * - DR-65
     - Found in the fix work. The masking gate of ``prdata_q[6]`` is shared
       by bits 6 to 31, so the planned rewire of that mask to a tie net
       would have unmasked bits 7 to 31 as well.
     - serious
     - The input is rewired to ``eco__01780_``, the unmasked select of bits
       1 to 4, which carries the function that bit 6 needs. No spare gate
       is used.
     - ``idle-layout-cones`` (the same four endpoints changed, every other
       proved unchanged, run R21) and the gate-level STATUS reads of
       ``gates-idle``, run R22
   * - DR-66
     - Found in the fix work. Release 1.2's lattice leaves a worst distance
       of 298.3 um to a complete group, so a group that loses cells opens a
       hole. After the fix 933 logic cells are over 300 um from a whole
       group (worst 554.3 um), and 312 over 300 um from a free ``a21oi`` or
       ``inv_2`` (worst 389.1 um), since group 12 gave both inverters and
       its a21oi.
     - moderate
     - The spare check reads the cells in service and reports the distance
       to whole groups and to a free cell of each kind, without a bound.
       A later fix near groups 11 and 12 takes the cells they still hold
       or a group farther off. Every other kind stays within 298.3 um.
     - ``spare-check-idle`` and its two bad lists, run R21
   * - DR-67
     - Found in the fix work. The cone code draws a missing leaf itself,
       unbiased, so the plan's biased screening patterns were never used,
       no pattern formed an ID read, and the counts changed from run to run.
     - minor
     - Every leaf is drawn from a generator of its own name and bias, so
       the screen repeats and reaches all four endpoints. The proof is
       unchanged.
     - the plan's report (183, 153, 121 and 1 patterns set a new 1), run R21

Two minor points were fixed in the plan. The group's ``buf_2`` stay
reserved for leaf splits, so a slow net takes the ``buf_4``. A start after a
read of idle 1 is not rejected, but is still ignored while a run is in
progress (the interface specification, section 6).

The review also checked the following and found no fault: the idle flag,
a register that is exactly the condition that the MBIST start check tests,
the STATUS answer of 0x20 from the pclk side while the ``clk`` domain is in
reset, in which idle reads 0, ID bit 0 and IDCODE bit 28 as plain ORs, since
the old value is 0 whenever the new select is active, MBIST_STATUS bit 23,
which stays reserved, the untouched partition, the planned ``[frozen]``
items, which exist in the command, the clock_tree item, which does not
change because the spare flops are already sinks in the 1.2 start, the XOR
of the layers below Metal1, which is meaningful because the GDS holds no
density fill, the unchanged chains, the existing qualified crossings of the
request and read-data paths, the room on pclk and tck, and the run time.

8 Release 2.0, the 125 MHz grade
================================

Release 2.0 lays release 1.3's function out anew at both levels for ``clk``
at 8.000 ns, in the same outline and top pins, as the specification gives
in section 19. The plan was reviewed against the testbench, the floorplan
and flow scripts, the own checks and the sign-off command's help. Its
findings are listed below in the same form. The grade's sign-off
configurations are ``layer_pair_g125`` and ``hitorg_g125``. The first step
of the grade, the testbench, closes DR-68 (run R23); the grade's layout
closes DR-69 to DR-72 (run R25) and adds DR-73 to DR-81.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-68
     - The testbench hangs at exactly 8.000 ns. ``clk`` rises at 2.0 ns
       plus whole periods and ``tck`` falls at 57.1 ns plus whole 100 ns
       periods, so with 100 ns = 12.5 periods of 8 ns the TAP update
       lands at two ``clk`` phases only (7.1 and 3.1 ns). The paired-start
       search of run ``mbist_tap`` waits for a phase in 0.2 to 1.8 ns,
       never finds it and ends on the watchdog, so bench, gate-level runs
       and mutants would fail at both grade levels; ``pclk`` likewise
       meets two phases only, so the crossing and reset tests lose their
       coverage. At 8.503 ns the phases drift, which hid it.
     - serious
     - Closed. One testbench patch over release 1.3's copy,
       ``g125/g125_bench.patch``, runs ``pclk`` and ``tck`` 0.35% slow
       (20.07 and 100.35 ns, within 1%), keeps one ``tck`` period at five
       ``pclk`` periods, takes the paired-start windows as fractions of the
       period and adds a passive phase monitor; no check is removed or
       loosened and the model is unchanged (specification, section 19.2).
     - ``make g125-phases`` (release 1.3's bench fails ``mbist_tap`` on
       the watchdog at 8.000 ns with 2 of 16 bins reached; the grade's
       bench passes at 8.000 and 8.503 ns with 16 of 16) and its three bad
       inputs ``g125-phases-bad``; ``hitorg_g125`` and
       ``layer_pair_g125`` with lock, design, bench, coverage and mutants,
       run R23
   * - DR-69
     - The released floorplan sizes the outline from the synthesized area.
       The partition core height is ceil((cells x 1.10 + macros) / 0.53 /
       width) in 3.78 um rows; release 1.0 has about 660 um2 of
       synthesized cells to spare before one more row, which makes
       1,815,800 um2 against the locked 1,811,000 um2. Timing at 8.000 ns
       grows synthesis by more than that, and the top takes its die and
       each instance's mirroring from the partition's LEF and pin centroid.
     - serious
     - Closed. With a reference DEF (release 1.3's partition and top) the
       partition floorplan takes its die, core and every signal pin from
       it, and the top floorplan stops unless its die equals the
       reference's and places every pin at the reference's place; the
       partition sites and orientations follow from the same outline and
       pins (specification, section 19.7).
     - ``make g125-outline-check``: partition LEF size and pins, top LEF
       outline and pins, routed top's pins and pin order equal to release
       1.3's; bad inputs a partition one row taller and a top with one pin
       moved (``g125-outline-check-bad``), run R25
   * - DR-70
     - Spare flops placed with the logic would join the scan chains. The
       stitch takes every scan flop by cell type, so each spare
       ``sdfrbpq`` with its clock tied low would sit on a chain, shifting a
       constant and changing lengths; excluded from the stitch, it fails
       the floorplan check's census (not clocked by ``clk``, chain flops
       unequal to scan flops), in CI too.
     - serious
     - Closed. ``spare_g*`` is left out by name of the stitch, of the
       dead-cell removal and of the floorplan check's flop census, where
       the spare check counts the spare flops; no spare pin is on a net
       but its own tie net.
     - ``check-floorplan-layer_pair-g125`` on the routed partition (3,133
       scan flops, all on chains) and its bad input, a copy with one spare
       flop on a chain; the spare check's tie-off item at both levels, run
       R25
   * - DR-71
     - The 8.503 ns period is hard-coded where sign-off and the own checks
       read it. Both SDCs set the ``clk`` period unconditionally, flat
       timing reads the top SDC, the IR load fixes the MBIST SRAM power at
       8.503 ns, the hand-off arcs, the wrap run and the hand-off SDCs name
       8.503 ns, and the partition's port budgets were derived from 8.25 ns
       with at least 1 ns per level. An own check could pass at the wrong
       period.
     - serious
     - Closed. Both SDCs read ``CLK_PERIOD`` (default 8.503 ns); the
       grade's flow and sign-off modes set 8.0; the partition's budgets are
       derived again for 8.000 ns (specification, section 19.6); the own
       checks and the hand-off take the period from the level's design
       file.
     - ``make g125-period-check`` (every mode of both grade
       configurations) and its bad inputs, release 1.3's SDCs and a func
       mode without the variable; the released levels rebuilt from
       scratch give byte-identical DEF, SPEF and Liberty, run R25
   * - DR-72
     - The area budget broke the partition's utilization band. The core is
       fixed at 1,789,630 um2 with 602,600 um2 of macros; release 1.2 is at
       53.5%, and the planned +3% (365,300 um2 of cells) gives 54.08%, over
       the floorplan check's 54% edge, while "about 55%" would allow
       381,700 um2.
     - serious
     - Closed. The routed partition holds 358,007 um2 of cells with its
       665 spare cells (53.7%), the top 401,387 um2 (release 1.2 - 0.2%,
       run R27); no RTL or floorplan change was needed for it.
     - ``cell-area-g125``: area by kind at placement and at the end of
       both levels, bounded at 54.0% of the partition's core and release
       1.2's top plus 3%, with its bad input (every spare cell twice);
       the floorplan check's area item; ``cell-count-g125``; run R27

Found in the grade's layout and its first exit run, runs R25 and R26:

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-73
     - The stages' constraint check stops on the spare flops, whose clock
       pins are tied low and so have no clock; the sign-off command's own
       check accepts them.
     - minor
     - Both levels' stage checks allow clock pins of ``spare_g*`` flops
       alone and still stop on any other unclocked pin.
     - every stage of both grade levels; the released stages unchanged
   * - DR-74
     - Repair treats a group's tie net, one tie cell on 34 inputs, as a
       fanout fault and would buffer it, which splits the group.
     - minor
     - The spare cells and tie nets are ``dont_touch``; repair leaves
       them (it reports 37 such outputs and changes none).
     - spare check, tie-off item, both levels
   * - DR-75
     - An SRAM output's capture register moved to 75 um from its pin in a
       first run, over the flow's 60 um reach, as the tree and hold repair
       legalized around it.
     - minor
     - The grade fixes each capture register once placed; the worst is
       47 um.
     - the fill stage's macro-output check
   * - DR-76
     - The top's hit port buffers fill all four rows below a partition
       where the hit pins cluster, so no free window was within reach of
       them, and the first plan left 157 points of the band out.
     - minor
     - Placed cells make way when the stage legalizes, so a group's window
       may cover them; the band's rows are 3% used.
     - spare check, distance item at the top
   * - DR-77
     - Repair after the groups are placed can put a buffer where no group
       reaches (``rebuffer5863`` at 593 um in one trial).
     - minor
     - The top's placement, tree and global-route stages add a group
       beside any cell over 290 um from the nearest before they legalize.
     - spare check, distance item at the top
   * - DR-78
     - At 8.000 ns the partition's lockup latches open at 4.0 ns, not 4.25
       ns, so the unchanged ``scan_out`` budget of 3.0 ns outside scan
       shift leaves the partition +0.187 ns at sign-off in func mode
       (+0.08 ns in the flow's own estimate); that path, which only scan
       uses, is its worst.
     - minor
     - None needed: the budget is met, and in scan shift the path has 40
       ns. Listed as the partition's least margin.
     - ``layer_pair_g125`` slack, run R25
   * - DR-79
     - ``make signoff`` ran four top-level sign-off runs side by side once
       the grade's top joined them; with CI beside it the machine's 47 GB
       ran out and release 1.3's top run was killed (run R26).
     - serious
     - Closed. The grade's top sign-off and what follows it wait for the
       stream of releases 1.0 and 1.1, so at most three top-level runs go
       at once. In run R27 no step was killed; used memory peaked at 42.8
       GB of 47 GB with three top-level runs and the gate-level streams, so
       CI must not run beside ``make signoff``.
     - run R27, memory sampled every 30 s
   * - DR-80
     - The grade's top did not repeat between the working build and a
       clean clone (setup +0.387 against +0.441 ns, 62 against 60 spare
       groups), while the partition did, at the same thread count.
     - minor
     - Closed, no flow change: the working build's top was last built
       between 00:03 and 00:10 from files that were edited before they
       were committed (the synthesis stamp of that build does not match
       the committed inputs, and its netlist has 11,327 cells against
       11,325), and it was not rebuilt after the commits. Two clean clones
       of later commits gave byte-identical netlists, DEFs and GDS of the
       grade's top (runs R26 and R27). Run R25's figures of the top are
       therefore not those of any commit; the grade's top figures are
       R27's, and its rows in runs/signoff.csv were recorded again from
       R27's build.
     - runs R26 and R27, every stage's netlist and DEF compared
   * - DR-81
     - The partition's port budgets at 8.000 ns were derived from the
       worst slack of each level, on the premise that the top's side has
       the larger reserve. Per port group it does not: at ``u_pair3``, the
       partition farthest from the control and MBIST registers (the
       top's logic stands over ``u_pair0`` and ``u_pair1``, as the picture
       runs/hitorg_g125.png shows), the top uses more than its budget on six groups (``mbist_cmd`` 5.36 ns of
       4.0, the sequence inputs 4.78 of 4.0, the bucket outputs 4.62 of
       4.0, ``rst_n`` 3.17 of 3.0, the spill outputs 4.11 of 4.0,
       ``stall`` 5.06 of 5.0). Its repair strings ``inv_1`` stages of 0.6
       to 1.1 ns on these nets, since against the partition's timing views
       the paths have over 1 ns of slack, and those registers are clocked
       0.42 to 0.49 ns after ``u_pair3``'s. The partition's own paths
       leave room for it: every path across the edge meets timing at both
       levels and flat. Release 1.3's layouts at 8.503 ns show the same on
       three groups (``mbist_cmd`` by 0.54 ns, the sequence inputs by
       0.60, ``rst_n`` by 0.15, run R27), and so do release 1.0's (by 0.44,
       0.59 and 0.14 ns): the condition dates from the first layout.
     - minor
     - Open. The budgets bound the partition's own closure; the block's
       timing is judged through the partition's timing views and flat, and
       both pass. A partition laid out again to use its whole budget could
       fail the top on these groups. The per-group windows are in the
       specification, section 19.6; for ``mbist_cmd`` no one budget meets
       both levels at every copy (5.36 ns needed, 5.31 ns allowed). The fix
       belongs in the top's flow, which would time its side of each
       crossing against the budget; it is not made in release 2.0.
     - ``make budget-split-g125`` on run R27's layouts (a report), and
       ``make budget-split`` on release 1.3's

Minor points fixed in the plan, for the grade's layout: the partition
spare distance miss (DR-54) would recur unless cells are kept out of the
places that no group reaches, or a group is placed there first (the grade
blocks the rows that no window serves, the side channels among them, and
its partition meets the 200 um bound with 173.0 um, run R25); the
throughput goal of 69.0 Gb/s is exactly one road per cycle, so a register
boundary change may leave no bubble; the flow's placed-timing stop (-0.2
ns) becomes a grade setting; with the IDs unchanged, the gate-level ID bad
input uses release 1.1's values. A further minor point was settled by the
testbench step: the model's TAP start bound of 36 cycles was three ``tck``
periods at 8.503 ns; at 8.000 ns three periods are 37.6 cycles, so the
bound is two cycles tighter than the specification's there and still holds
(23 cycles measured, run R23). The test note derives the latency again at
8.000 ns with the grade's hand-off.

Found in the testbench work, and listed here as weaknesses of the grade's
bench:

- ``pclk`` and ``tck`` stay locked to each other (one ``tck`` period is
  five ``pclk`` periods), since the paired-start test places an APB write
  in ``pclk`` periods from a TAP update. Their mutual phase is the one
  relation that the bench does not vary; on silicon they are unrelated. A
  trial with different offsets for the two clocks failed the paired-start
  check, because the write's ``pclk`` edge then fell at an unplanned
  ``clk`` phase.
- The clocks drift at one fixed offset. At a ``clk`` period whose ratio to
  20.07 ns or 100.35 ns is a fraction of small terms the edges would again
  meet few phases; the phase report shows that neither 8.000 nor 8.503 ns
  is such a period, and would show it for another.
- The TAP updates and the reset releases are fewer than the bins: 14 of 16
  bins at 8.000 ns for updates in the crossing runs, 15 and 13 of 16 for
  ``presetn`` and ``trst_n`` releases in the reset runs. The report lists
  them without a bound.
- The simulator scales a product with ``$realtime`` as integer time; the
  monitor's first version put every phase on a whole nanosecond for that
  reason, and now reads the time into a variable first. The bench itself
  multiplies no ``$realtime``.

9 Release 3.0, the 256-superstrip derivative
============================================

Release 3.0 is release 1.4's function with NSS = 256, laid out anew at both
levels in an outline derived from its first synthesis, as the
specification gives in section 20. The plan was reviewed against the RTL,
testbench, model, flow, hand-off checks, sign-off configurations, Makefile
and run records of release 2.0; the review ran nothing. Its findings are
listed below in the same form. The derivative's sign-off configurations are
``layer_pair_s256`` and ``hitorg_s256``. Its first step (sources,
testbench, outline and both levels placed and globally routed, run R28)
closes DR-82 and DR-84 and adds DR-87 to DR-93; DR-83, DR-85 and DR-86 are
covered in part and stay open for the second step. The second step's
routed levels (run R30) close DR-83 and DR-85 and add DR-100 to DR-102.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-82
     - Fault runs cannot place a fault at NSS = 256. The testbench's guard
       fails any ``+sram_fault`` entry whose word holds a superstrip below
       NSS, and at NSS = 256 every word holds one, so runs ``apb`` and
       ``mbist_tap`` fail on their own entries.
     - serious
     - Closed. The derivative's testbench keeps release 1.3's entries (the
       same 11 macros and word halves, fail flags and first failing
       addresses), records each entry's superstrip for its layer at NSS =
       256, moves every hit and road of the two runs off those superstrips
       the same way on every call, and fails a run whose accepted hit or
       road names one. No check, bound or expected value is removed or
       loosened; the other ten runs' logs equal release 1.3's testbench's.
     - runs ``apb`` and ``mbist_tap`` at NSS = 256 and all twelve runs
       at both levels (run R28); ``make s256-fault-guard-bad``, the copy
       whose fault runs' traffic is not moved, failing both runs on the
       assertion
   * - DR-83
     - The new IDs would never reach the ports. The plan changed
       ``IDCODE`` and ``BLOCK_ID`` in the package, unused since release
       1.1, while the ports return ``REVISION_ID`` (APB registers) and
       ``REVISION_IDCODE`` (TAP controller) and the testbench compares
       with the model's ``REVISION_*``; the derivative would answer with
       release 1.3's IDs and its RTL testbench would still pass.
     - serious
     - Closed. The patch sets both revision constants and the model's; the
       gate-level runs take the derivative's IDs from variables of their
       own and read them from the final netlist.
     - the testbench's ID and IDCODE reads on the RTL (runs ``resets``
       and ``mbist_tap``, run R28); the gate-level MBIST runs from APB and
       the TAP on the final netlists, with release 1.3's IDs as the bad
       input (run R30)
   * - DR-84
     - Constant range-error outputs were expected to fail the structure
       check, and the top's ERROR_COUNT path can never be exercised, so
       its mutants survive.
     - serious
     - Closed. At NSS = 256 each layer's ``range_error_q`` has a constant
       input, but synthesis keeps the register, so the partition's
       ``range_error`` outputs are register driven and the structure check
       finds no constant output; the planned allowance would match nothing
       and fail the check, and is not listed. The mutant draw holds one mutant
       in the top's ERROR_COUNT path, which the testbench catches, since
       ERROR_COUNT must read 0; no survivor is in that path, so none is
       listed as unreachable. The survivors (one a level, known from
       release 1.0) are listed in the specification, section 20.3.
     - the structure check on the globally routed partition, failing with
       the allowance and passing without it (run R28); the mutant check at both levels, 29 of 30 and 20 of 20
       caught (run R28)
   * - DR-85
     - The hand-off LEF check holds the released outline as constants
       (6,128.64 x 3,064.32 um and the notch corner), so at the
       derivative's outline every road and packet pin would be reported on
       no edge or inside the notch.
     - serious
     - Closed. The LEF check takes the die width, from which it derives
       the height and the notch, and so do its good and bad copies; the
       released hand-offs give the released width. The derivative's own
       outline check reads its figures from the derivation and the top's
       DEF.
     - the derivative's outline check with its bad input (run R28); the
       hand-off LEF check of release 3.0 with its two bad copies (run R30)
   * - DR-86
     - A hash manifest cannot stand in for the released levels' sign-off,
       and CI would grow past its 40 minutes.
     - serious
     - The release's exit is one clean ``make signoff`` at all ten
       configurations, in the second step. CI no longer builds the
       released layouts: the released tops' early checks take the released
       partitions' views, and the grade's floorplans release 1.2's
       partition and release 1.3's top die and pins, from committed
       reference tables that ``make reference-tables`` writes from a routed
       build (run R27's) and ``make reference-tables-check`` holds to one;
       the released function checks run beside the mutant run. CI fell
       from 38.5 to 16.0 minutes on a fresh clone before the derivative's
       steps were added.
     - CI with the derivative's steps, 23 minutes (1,356 s) on a fresh
       clone of commit 9608a9b;
       the reference tables against run R27's build, with a bad input; the
       exit run's record in the second step

Found in the derivative's first step, run R28:

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-87
     - At NSS = 256 the partition's logic bands are full, and the timed
       placement pushed 95 of the 256 SRAM outputs' capture registers past
       their 60 um reach, up to 191 um, which the macro's read path cannot
       afford.
     - serious
     - Each capture register is placed first, in the two rows clear of
       its macro's pin halo at the free site nearest to its pin, and fixed;
       all 256 then stand within 23 um.
     - the placement's capture check (at most 60 um), run R28
   * - DR-88
     - The timed placement's own repair rebuilt the partition's reset tree
       as a chain of 60 buffers into the capture rows, and reset recovery
       missed by 1.97 ns at placement.
     - serious
     - The scan enable and reset trees are held as built, by location,
       through the timed placement, and repaired only after it.
     - the placed partition's timing, +0.226 ns, run R28
   * - DR-89
     - The top's spare groups would take 63 groups, 6.9% of its placed
       cells against the 6% bound, because the larger die spreads its
       cells: the whole 248 um strip was served by two rows of groups, and
       the packet registers followed their pins up the whole west edge.
     - serious
     - The strip's repeaters keep within 100 um of the partitions' north
       edges, under a hard blockage above, and the packet pins stand 1.68
       um apart from the notch up, so the packet registers stay near the
       inner corner: 58 groups placed and 60 at global route, 5.74% of
       the top's cells.
     - the spare groups' reports at placement, tree and global route of
       both levels, run R28
   * - DR-90
     - The top is laid out against a budget view of the partition, not its
       routed timing view. The view is an estimate: its output slopes are
       those of release 2.0's routed partition, its input capacitance that
       of the port buffer, its hold arcs the mean clock arrival, and its
       mean arrival that of the globally routed partition.
     - minor
     - The top is laid out and signed off on the routed partition's own
       views, and flat timing of both routed levels meets setup and hold in
       every mode (+0.771 ns, +0.046 ns). Open: the budget report was not
       repeated on the routed levels.
     - the top's sign-off and flat timing on the routed levels (run R30)
   * - DR-91
     - The reset's budget window is narrow. The top's side at ``u_pair0``,
       3 mm from the reset synchronizer at the middle channel, varied from
       3.32 to 4.29 ns between placements (its repeaters come at about 1 ns
       a millimetre), while the globally routed partition allows 4.50 ns.
     - minor
     - The reset takes 4.4 ns. Open: a built tree from the synchronizer to
       the four partitions would give the top a stable margin.
     - ``make budget-split-s256`` at placement (run R28)
   * - DR-92
     - The hits need the top's hold delay cells at the partition's hit pins,
       which come with the tree, so their budget set on the placed trial
       (5.4 ns) was missed at global route: 5.51 to 5.56 ns at the four
       copies, and with 5.8 ns ``hit_ready`` at ``u_pair3`` still needed
       5.84 ns.
     - minor
     - The hits take 6.0 ns, within the 6.17 ns that the globally routed
       partition allows; both levels then meet every budget at global
       route too.
     - ``make budget-split-s256 S256_SPLIT_STAGE=7_grt`` (run R28)
   * - DR-93
     - In the layout mode of the constraints, where ``scan_en`` is free, the
       top's lockup latch into ``u_pair3``'s ``scan_in[1]`` misses by 0.18
       ns at global route: the latch opens at 4.25 ns and the budget for
       ``scan_in`` outside shift is 4.5 ns.
     - minor
     - None needed in sign-off: in every sign-off mode the path is either
       held off by case analysis (function, capture, MBIST) or timed at 40
       ns (shift). Listed, since the flow's own stop reads the layout mode.
     - the path-class report at global route (run R28)
   * - DR-100
     - The rows under the partitions are fed from the channels' TopMetal1
       alone, along Metal1 rails up to 1,560 um long under ``u_pair0``.
       Global placement drew 13 spill data port buffers along those rows
       from the middle channel's mouth to the west end, 2,700 um from their
       pins, with their registers, and the repeaters that they then needed
       drew their supply along the rows: the top read 1.65% on VDD and
       1.50% on VSS against its 1.1% share.
     - serious
     - Closed. The south port buffers are held at the sites nearest their
       pins through global placement, and a TopMetal2 pair (4 um straps, 3
       um apart) lies over the rows under the partitions on TopMetal1
       stubs below them. The south taps stay on the wide straps.
     - the top's IR check (run R30)
   * - DR-101
     - The top's spare groups were planned on the cells as global placement
       and its repair left them, some in the notch and over the strip's
       blockage, up to 300 um from the rows that legalization puts them in.
       The strip took 19 groups, the top 63 (6.08% against the 6% bound).
     - medium
     - Closed. The derivative's top legalizes before it plans its groups,
       and the rows under the partitions, where the tree and repair still
       put buffers, are served as a whole: 53 groups, 5.05%, worst 286.2 um.
     - the spare check at the top with its bad inputs (run R30)
   * - DR-102
     - Legalization moved five output port buffers of the partition's
       north-west corner 60 to 130 um from their pins, where the groups had
       been planned, up to 327.4 um from the nearest group against the
       200 um bound.
     - medium
     - Closed. The derivative's partition adds a group beside each cell over
       190 um from the nearest after legalization, and legalizes again: one
       group was added, 44 in all (3.05%), worst 173.1 um.
     - the spare check at the partition with its bad inputs (run R30)

10 Release 1.4: port behaviour and eased checks
===============================================

Release 1.4 is release 1.3's function with three mends in the top's RTL,
laid out anew on release 1.2's partition in release 1.3's die and pins.
The 125 MHz grade (release 2.1) and the derivative (release 3.0) take the
same mends. The faults were found in release 1.3's RTL, constraints and
sign-off configurations, and DR-99 on release 1.4's first sign-off run.
``make r14-tests-before`` runs the new tests of the ``spill`` and
``mbist_apb`` runs on release 1.3's RTL, where each must fail with its own
message. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Resolution
     - Test
   * - DR-94
     - ``spill_valid`` waits for ``spill_ready``. Layer 3 spills its fifth
       hit to one superstrip with ``spill_ready`` held low. The store is
       read and the read stages advance only on the registered
       ``spill_ready``, so ``spill_valid`` stays low for as long as
       ``spill_ready`` does. A consumer that raises ``spill_ready`` only
       once it sees ``spill_valid`` never receives a word, and the block
       stops when the oldest word holds every layer's end-of-event beat.
     - serious
     - Fixed. The store is read and the read and capture stages advance
       while the output buffer's second entry is free, whatever
       ``spill_ready`` does, and the capture gate is enabled by that or by
       MBIST. ``spill_ready`` only takes the output word, so ``spill_valid``
       rises within the spill path's latency and holds until the transfer.
       The specification, section 6, gives the stream's rate.
     - testbench run ``spill``: ``spill_ready`` low for 400 cycles after a
       spill, and a consumer that raises ``spill_ready`` only while
       ``spill_valid`` is high; both fail on release 1.3's RTL in ``make
       r14-tests-before``
   * - DR-95
     - STATUS busy beside done and pass, or beside start_rejected. The pclk
       side's pending-start flag is ORed into busy until a STATUS read, so
       the first read after any start returns busy whatever the ``clk``
       side reports, for example 0x0000_0047 after a passing run at rest.
     - medium
     - Fixed. Busy comes from the ``clk`` side alone, which sets it the
       cycle after it serves a start, before the write's acknowledge
       returns. The flag is removed, so a read after a start still returns
       busy with done and pass 0, and the first read after a finished run
       returns 0x0000_0046.
     - testbench run ``mbist_apb``: the first read after a run at rest,
       after a rejected start and after a late ignored start, and a check
       on every STATUS read that busy never stands beside done or pass;
       each fails on release 1.3's RTL in ``make r14-tests-before``
   * - DR-96
     - The APB response and the TAP status copy at an ``rst_n`` assertion.
       A clk-side read has been served, and ``rst_n`` falls at the ``pclk``
       edge where the synchronized acknowledge first reads 1. The answer is
       cleared while it is sampled, so the read can end without error and
       with partly cleared data. The TAP's copy of the MBIST status is
       cleared by ``rst_n`` while ``tck`` may copy it, so one capture can mix
       two states.
     - medium
     - Fixed. The ``pclk`` side raises ``apb_pready`` three edges after it
       takes the answer, and ends the access with ``apb_pslverr`` = 1 instead
       if it sees the ``clk`` domain in reset at any of those edges. The
       status copy is not cleared by ``rst_n`` and loads only one ``clk``
       cycle after the ``tck`` side has taken the last copy. Zero-delay
       simulation cannot show the case.
     - the crossing check, which lists the mended crossings with reasons
       true of the mended RTL
   * - DR-97
     - ``scan_en`` is timed in no sign-off mode. The constraints hold it by
       case analysis in every mode and give it its 18 ns only in scan
       shift, where it is constant, so its tree to every SE pin, clock gate
       and macro enable is never timed, and the tester has no settling
       time.
     - eased check
     - Fixed. Scan shift leaves ``scan_en`` free at both levels and in the
       hand-off scan shift SDCs, with 18 ns at the die edge and 20 ns at the
       partition's input. The production test note gives the tester's
       settling time.
     - the sign-off's scan shift timing at both levels (run R29)
   * - DR-98
     - The unread-input allowance on ``apb_pwdata`` names the whole bus, so
       it also covers bits 0, 3 and 4, which CONTROL and STATUS read. A
       change that left the start or a W1C bit unconnected would pass the
       structure check.
     - eased check
     - Fixed. Every top configuration names bits 1, 2 and 5 to 31 alone.
     - the structure check
   * - DR-99
     - Scan shift's data inputs appear as unlisted crossings once
       ``scan_en`` is free. The mode bounds them by one shift period without
       a clock, and the crossing check sees them reach the registers' D
       pins: 1,019 crossings on release 1.4's first sign-off run (run R29).
     - minor
     - Fixed. Every top configuration lists them for scan shift, with the
       reason that the tester holds them while the chains shift and applies
       them against ``clk`` and ``pclk`` for each capture, which scan
       capture mode times.
     - the crossing check (run R29)

11 The whole sign-off run
=========================

``make signoff`` runs every sign-off step of every release in streams and
ends in one outcome per step. The finding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 34 15

   * - ID
     - Case
     - Severity
     - Resolution
     - Test
   * - DR-103
     - The run's output cannot tell the listed miss from a failure. A run
       from a clean checkout exits with 2 and prints, among its passing
       steps, the FAIL and ERROR lines of the bad inputs that those steps
       demand (flat timing at a 9 ns uncertainty, a spill counter that
       stops at 2^32 - 1), untagged, and ends with a count of failed steps
       alone. The one failed step is the partition's spare check, the
       listed miss DR-54, which the output does not name as such.
     - minor
     - Fixed. Every line that a step prints starts with the step's name,
       a step that runs bad inputs opens with a line saying that they must
       fail, and the run ends in a verdict that names each failed step and
       gives a listed miss with its finding and the FAIL lines of its
       report. A listed miss still fails the run; the verdict also fails
       on a step without an outcome, a stray summary line, a listed miss
       without its report and a listed miss that passes.
     - ``signoff-verdict-check`` (seven small runs, six of which must
       fail) and a run from a clean checkout (run R32)
