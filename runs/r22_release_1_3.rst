========================
R22 Exit run, release 1.3
========================

``make signoff`` ran from a clean clone of commit 11a1b78, with the locked
copy beside it, and ``make handoff`` after it. The clone built every level,
release 1.1's ECO, the spare stage and release 1.3's gate edit from the
checkout in 14 minutes, and the sign-off steps took 5,892 s in three streams
(releases 1.0 and 1.1, release 1.2, release 1.3) with the gate-level runs
beside them: 113 minutes in all.

1 Sign-off
==========

Every configuration passed with the release bars, the record checks
against runs/signoff.csv included.

.. code-block:: text

   SIGNOFF PASS layer_pair_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hitorg_spares: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS hitorg_idle_status: 32 passed; not applicable: rebuilt, faults
   [signoff] 58 steps passed, 1 failed, in 5892 s

``layer_pair``, ``hitorg`` and ``hitorg_spill_count`` passed as well. The
one failed step is ``spare-check-layer_pair``, the partition's distance miss
of release 1.2 (the design review, DR-54), which stays listed.

2 Release 1.3
=============

The gate edit came out as in run R21: the same edit list, the proof of the
four endpoints, and a final DEF byte-identical to R21's. The plan's screen
set a new 1 in 183, 153, 121 and 1 of 65,536 patterns at ``read_data_q[6]``,
``dr_q[28]``, ``prdata_q[0]`` and ``prdata_q[6]``. The sign-off figures were
those of R21 (setup +0.738 ns, hold +0.067 ns, 200.3 mW, 0 cells added, 17
nets rerouted).

.. code-block:: text

   masks to remake: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 (9 of 13 wiring masks)
   PASS mask list: base layers identical, 9 masks to remake
   PASS     service    6 cells listed in service (release 1.3), 6 of them in 2 groups, 48 of 50 groups whole
   PASS     distance   20,080 logic cells, 933 beyond 300 um of a whole group, worst 554.3 um
   STATUS at rest (0x008) 0x00000040
   APB run: STATUS 0x00000046 after 7224 clk cycles, 454 reads
   TAP run: MBIST_STATUS 0x00000000000c0000 after 7462 clk cycles, 10 scans
   STATUS under traffic (0x008) 0x00000006

Every own check of release 1.3 and its bad inputs passed: the layout cone
lists, the endpoint timing, flat timing, TopMetal2 spacing, IR drop with the
levels added, clock slew, the cell count, the spare check and the mask list,
and the gate-level runs ``gates-idle`` and ``gates-idle-bad``.

3 Hand-off
==========

``make handoff`` wrote release 1.3's views in 462 s: the top's GDS, LEF,
netlist, Liberty and SPEF per corner and SDC per mode, release 1.2's
partition views, the spare table with the cells in service and the mask
list, and passed their checks. Not run: the kit's density and extra DRC
rules, as for the earlier releases.
