==================================
R17 Spill counter ECO, release 1.1
==================================

Release 1.1 adds SPILL_COUNT and the new IDs to release 1.0 as an ECO on its
routed top (the specification, section 16). The trials and the record run
below ran on a clean build of release 1.0 (commit c042a1c, whose build
inputs are those of c469cf3), with the ECO at commit 0283589. The
sign-off configuration ``hitorg_spill_count`` then ran with ``--record``, and
its row of runs/signoff.csv was committed as eeb85b9.

1 Cone comparison
=================

A first comparison of the two synthesized netlists by structure alone found
1,818 of 12,706 endpoints changed. Synthesis had rebuilt unrelated logic
when four files of the top changed: the select trees of
``u_packet_assembly`` were driven through inverter chains in place of
buffers, and the test-mode reset of the APB registers was an ``a21o`` in
place of a ``mux2``. Taking buffers as wire and inverter pairs as none, and
synthesizing with the release's operator choices (49 of 50 operators built
alike), still left 1,752, since the logic optimization is global. The
comparison was
therefore made functional: 16,384 random patterns, then a proof of all the
other endpoints by ABC's ``cec``, repeated without each endpoint that it
fails on. It found the 80 endpoints that the change explains.

.. code-block:: text

   endpoints          12706 old, 12802 new
   changed endpoints  80
   new endpoints      96
   new registers      32
   copied logic cells 578
   leaf nets          358

2 Trials of the ECO script
==========================

The first runs of the script stopped in legalization or left cells far from
their logic. New cells took their place from connected cells that were not
placed yet, which the database puts at the origin, so the counter landed in
the rows along the south edge, 1,300 um from the arbiter. Where the middle
of a cell's pins fell on a partition, moving it out past the nearest edge
put it in a channel or off the rows. The script now counts only placed
neighbours, takes the nearest connected cell where the middle falls on a
macro, and then finds the nearest run of free row pieces that the fillers
mark. The new cells then lie within 15 um of those places, and the counter
sits next to the arbiter's write register.

Joining the new flops to the nearest leaf by distance alone added seven
clock leaf buffers under one upper net, which then drove twelve loads, and
the router shorted one clock trunk against ``u_pair0`` on Metal4. Leaves are
now taken by the middle of their loads up to 200 um away, and a new buffer
only where none has room; one clock, one reset and one scan-enable leaf
buffer were added.

The first complete trial routed clean and passed every layout check, but the
sign-off put the top's worst setup slack at 0.549 ns, on the new decode from
``u_apb_registers.ack_q`` to ``read_data_q[6]``. Its gates were the smallest
sizes, chosen on the flow's extraction, and drove 1.6 ns edges on the
sign-off's, which reads up to twice the capacitance on these long nets.

.. code-block:: text

   5   47.0590    0.3078    0.5444    3.7546 ^ u_apb_registers.ack_q$_DFFE_PP1P_/Q (sg13g2_sdfrbpq_1)
   6  109.8418    0.7205    0.8016    7.7982 ^ eco__09384_/Y (sg13g2_inv_1)
   1   68.4358    1.0490    1.0153    9.3753 ^ eco__09542_/Y (sg13g2_o21ai_1)
                  0.2224    0.0011   10.3417 ^ u_apb_registers.read_data_q[6]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
   setup/func/slow_1p08V_125C 0.549 ns (at least 0)

A second repair after routing, on the extracted wires, with only the nets
that new cells drive free, now holds those nets to 0.6 ns edges and the new
paths to 1.2 ns of slack. A first try at 0.4 ns edges and 1.5 ns, with every
touched net free, added 773 buffers and was dropped. The kept setting adds
133 buffers, and the top's worst path is again release 1.0's SRAM read
path at 0.738 ns.

3 Sign-off
==========

``signoff run signoff/hitorg_spill_count.toml --record`` passed every check
in 1,209 s, the equivalence of the ECO's netlist with the patched synthesis
and with the patched RTL, the frozen table against release 1.0's routed top
and the levels check against the partition's run included.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 64 s
   PASS  frozen       7 of 7 items passed, 226 s
   PASS  rtl          6 of 6 items passed, 329 s
   PASS  bench        17 of 17 items passed, 370 s
   PASS  slack        90 of 90 items passed, 390 s
   PASS  lvs          11 of 11 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1209 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitorg_spill_count: 31 passed; not applicable: rebuilt, faults, record

The frozen figures against release 1.0's routed top are as follows.

================  =====  =====
Figure            Value  Goal
================  =====  =====
cells_added       819    850
cells_removed     445    \-
cells_resized     0      \-
cells_moved       0      0
nets_rerouted     2,085  2,200
================  =====  =====

The 819 added cells are 561 of the 578 copied gates (repair took out 17
buffers among them), the 32 new flops, 224 repair buffers of the two repairs
and two leaf buffers, one on the clock and one on scan enable; repair took
out the new reset leaf buffer again. The 445 removed cells are 365 gates of
the replaced cones and 80 cells that the release's flow had put among them
(78 buffers and two rebuilt gates); the ECO lists them in
``reports/eco_removed.txt``. No start cell changed its size or place.

4 Own checks on the ECO
=======================

Each own check ran on the ECO's netlist, layout and sign-off run, in
folders of their own, and each bad input failed as it should.

.. code-block:: text

   [gates] scan_flush passed                 shift cycles 3121, chains 1010 to 1019 flops
   [gates] mbist passed                      IDCODE 0x20484001, APB run 7224 clk cycles, TAP run 7462
   [gates] mbist_ids_bad: the bad input fails as expected
   [gates] scan_flush_chains_bad: the bad input fails as expected
   PASS flat timing func         slow setup   0.738  hold   0.211 ns
   PASS flat timing func         fast setup   2.834  hold   0.067 ns
   PASS clock slew hitorg slow func: worst 0.143 ns at clkrx_buf8654/A, 6037 pins
   full    VDD      0.064%     1.188%       0.280%     1.252%   2.000%  PASS
   [spill_wrap] PASS

The macro pin faults gave 208 of 212 and the spill store's 137 of 170, as in
release 1.0, with the same misses.

5 Before and after
==================

The table gives release 1.0's figures (run R15) against release 1.1's. Where
a figure moves by more than 2% the change explains it: the wire length grows
by the new nets and the 2,085 rerouted ones, and the chain spread by the 32
new flops in five chains.

===============================  ==================  ==================
Figure                           Release 1.0 (R15)   Release 1.1 (R17)
===============================  ==================  ==================
setup slack, top, sign-off       +0.738 ns           +0.738 ns
hold slack, top, sign-off        +0.063 ns           +0.067 ns
flat setup, hold                 +0.738, +0.063 ns   +0.738, +0.067 ns
top instances, no fill           19,700              20,074
block instances, no fill         98,336              98,710
top cell area                    383,029 um2         388,380 um2
top wire length                  4,158,810 um        4,267,470 um
top power, full load             199.94 mW           200.23 mW
worst IR drop, levels added      1.25% at 352.9 mW   1.25% at 353.2 mW
worst clock slew, top            143 ps              143 ps
scan chains                      1,010 to 1,012      1,010 to 1,019
MBIST, gate level, APB and TAP   7,224 and 7,462     7,224 and 7,462
timed endpoints                  49,570              49,954
excepted endpoints               17,835              18,083
===============================  ==================  ==================

6 Not checked
=============

- The counter's bits above 16 and its wrap are reached only by the wrap run
  (``make spill-wrap``), which the sign-off command does not run, since its
  testbench may not reach inside the design. No mutant of the sign-off's
  draw falls in the counter.
- The kit's extra DRC rules and its density rules were not run, as for
  release 1.0.
