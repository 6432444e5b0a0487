=====================================================
R24 Exit run, the 125 MHz grade's testbench step
=====================================================

``make signoff`` ran from a clean clone of commit 59bca1e, with the locked
copy beside it. The clone built every level, release 1.1's ECO, the spare
stage, release 1.3's gate edit and the grade's patched copy from the
checkout, and the sign-off steps took 6,190 s in four streams (releases 1.0
and 1.1, release 1.2, release 1.3, the 125 MHz grade) with the gate-level
runs beside them: 117 minutes in all.

1 Released configurations
=========================

Every released configuration passed with the release bars, the record
checks against runs/signoff.csv included, as in run R22.

.. code-block:: text

   SIGNOFF PASS layer_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hitorg: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS hitorg_spill_count: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS layer_pair_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hitorg_spares: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS hitorg_idle_status: 32 passed; not applicable: rebuilt, faults
   [signoff] 62 steps passed, 1 failed, in 6190 s

The one failed step is ``spare-check-layer_pair``, release 1.2's partition
distance miss (the design review, DR-54), which stays listed.

2 The grade
===========

The grade's stream ran the checks on the sources of both configurations,
the phase report and its bad inputs; all four steps passed.

.. code-block:: text

   SIGNOFF PARTIAL layer_pair_g125 (not signed off): 5 passed
   SIGNOFF PARTIAL hitorg_g125 (not signed off): 5 passed
   PHASES PASS
   PHASES PASS: 12 run logs equal with and without the monitor, but for its notes
   g125-phases-bad passed

Lock, design, bench, coverage and mutants passed at both levels with run
R23's figures: 99.689% of lines and 99.301% of branches at the top, 100%
and 100% in the partition, 29 of 30 and 20 of 20 mutants at both levels.
The phase report came out byte-identical to R23's (written by the same
``g125/phases.py``). The grade's layout checks were not run; the grade has
no layout.
