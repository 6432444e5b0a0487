=========================
R20 Exit run, release 1.2
=========================

``make signoff`` ran from a clean clone of commit 6871377, with the locked
copy beside it, and then ``make handoff``. The clone built every level of
release 1.0, the spill counter ECO of release 1.1 and the spare stage of
release 1.2 from the checkout; both spare layouts came out byte-identical
to those of run R19. The sign-off steps took 4,652 s and the whole target
5,432 s, with releases 1.0 and 1.1 in one stream, release 1.2 in another
and the gate-level runs beside them.

1 Sign-off
==========

All five configurations passed with the release bars, the lock and record
checks included.

.. code-block:: text

   SIGNOFF PASS layer_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hitorg: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS hitorg_spill_count: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS layer_pair_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hitorg_spares: 32 passed; not applicable: rebuilt, faults
   PASS  frozen       18 of 18 items passed (layer_pair_spares)
   PASS  frozen       20 of 20 items passed (hitorg_spares)

2 Own checks
============

Of the 42 steps, 41 passed and one failed, the partition's spare check on
its distance item (the specification, section 17.7; the design review,
DR-54). Its bad inputs, the top's spare check and every other own check
and bad input on the 1.1 and 1.2 tops passed.

.. code-block:: text

   spare-check-layer_pair FAILED
     FAIL  distance  19,659 logic cells, 3 beyond 200 um of a complete group,
                     worst 265.2 um at load_slew6060 (sg13g2_buf_4 at 1485.6, 606.7) to g12
   [signoff] 41 steps passed, 1 failed, in 4652 s

The figures of the 1.2 checks were those of R19: flat timing +0.738 ns
setup and +0.067 ns hold, IR drop with the levels added 1.242% (VDD, full
load scaled to 353.2 mW: partition 0.064% and top 1.178%) and 0.637% (VSS,
MBIST load), MBIST 7,224 cycles from APB and 7,462 through the TAP with
IDCODE 0x20484001, 3,154 spare cells in 166 groups beside the 98,710
placed instances.

3 Hand-off
==========

``make handoff`` wrote release 1.2's views in 321 s, with the spare table
(``spares.txt``) beside them, and passed all its checks: the hand-off SDC
within 0.19% of the sign-off's slack in every mode, the LEF, and the
boundary arcs within 8.1 ps of flat timing. Each bad input failed as it
must.

Not run: the kit's density and extra DRC rules, as for the earlier
releases.
