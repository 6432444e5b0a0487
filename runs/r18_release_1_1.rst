=========================
R18 Exit run, release 1.1
=========================

``make signoff`` ran from a clean clone of commit 409bcd9, with an empty build
folder. It built the partition and release 1.0's top, ran the ECO of release
1.1 on that top, and ran the sign-off command on ``layer_pair``, ``hitorg``
and ``hitorg_spill_count``, each with its release bars, since nothing is
pending. The project's own checks then ran on both tops, with the gate-level
runs beside the sign-off runs. All 26 steps passed in 4,233 s, and the whole
target took 4,462 s.

.. code-block:: text

   SIGNOFF PASS layer_pair: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hitorg: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  lock         1 of 1 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 214 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hitorg_spill_count: 32 passed; not applicable: rebuilt, faults
   [signoff] 26 steps passed, 0 failed, in 4233 s

The clone had no copy of the locked files beside it when the first two runs
began, so their lock check had nothing to compare and was not applicable.
The copy was put in place during the second run, and the third run's lock
check passed. ``signoff run --only lock`` then passed for ``layer_pair`` and
``hitorg`` on the same clone, each in a folder of its own. CI runs the lock
check of all three on every landing.

Each record check passed: the figures of all three levels lie within 2% of
runs/signoff.csv, so they equal R15's for release 1.0 and R17's for release
1.1. The own checks gave the figures of those runs.

.. code-block:: text

   IDCODE 0x20484001, APB run 7224 clk cycles, TAP run 7462 clk cycles, limit 12000
   IDCODE 0x10484001, APB run 7224 clk cycles, TAP run 7462 clk cycles, limit 12000
   shift cycles 3121, chains 1010 to 1019 flops
   PASS flat timing func         slow setup   0.738  hold   0.211 ns
   PASS flat timing func         fast setup   2.834  hold   0.067 ns
   PASS clock slew hitorg slow func: worst 0.143 ns at clkrx_buf8654/A, 6037 pins
   full    VDD      0.064%     1.188%       0.280%     1.252%   2.000%  PASS
   placed, no fill           19,659      20,074      98,710

``make handoff`` then wrote release 1.1's views from the ECO's database and
its sign-off extraction, and passed every check and bad input in 290 s.

.. code-block:: text

   func          slow        0.7381       0.7381   0.00%       0.2109       0.2109   0.00%     16     16     0
   func          fast        2.8181       2.8127   0.19%       0.0670       0.0670   0.00%     16     16     0
   PASS hand-off SDC check: 0 misses
   PASS lef check: 0 misses
   PASS arc check: 0 misses, tolerance 20 ps

Each mode's SDC, read alone, gave the sign-off's constraints and worst
slacks within 0.19%. The 80 sampled boundary arcs of release 1.1's slow view,
the setup of ``apb_paddr`` through the new decode among them, lie within
8.1 ps of flat timing.

Not run, as in release 1.0: the kit's density rules and extra DRC rules, and
a fault simulation beyond the macro pins.
