=================================================
R26 Exit run of the 125 MHz grade, first attempt
=================================================

``make signoff`` from a clean clone of commit 06d5e24 (the record of run
R25), with the locked copy beside it, took 190 minutes with the builds and
9,972 s of sign-off steps, and ended with 88 of its 90 steps passed; CI ran
beside it on a fresh clone of the same commit for its first 88 minutes. It
is not a clean exit run, for the reason in section 1.

.. code-block:: text

   [signoff] 88 steps passed, 2 failed, in 9972 s

1 A step killed for memory
==========================

With CI beside it, four top-level sign-off runs went side by side
(``hitorg``, ``hitorg_spares``, ``hitorg_idle_status`` and ``hitorg_g125``)
and the machine's 47 GB ran out:

.. code-block:: text

   Out of memory: Killed process 9589 (python3) total-vm:11470184kB, anon-rss:7149388kB
   make[1]: *** [eco/idle_status/idle.mk:205: signoff-hitorg_idle_status] Killed
   signoff-hitorg_idle_status FAILED

Release 1.3's top sign-off therefore has no verdict in this run; its other
steps passed. Commit fff73d0 starts the grade's top sign-off only once the
stream of releases 1.0 and 1.1 has ended, so that no more than three
top-level runs go side by side. The exit run has to be repeated on it.

2 The grade's steps
===================

Both grade levels were built from the clone and signed off with the
release bars and the record checks against the rows of run R25:

.. code-block:: text

   SIGNOFF PASS layer_pair_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hitorg_g125: 31 passed; not applicable: frozen, rebuilt, faults

All 29 steps of the grade's stream passed: both sign-off runs, the period
check and the outline check with their bad inputs, the floorplan, flat
timing, TopMetal2, IR, clock slew, cell count, spare, channel and chain
checks with their bad inputs, the grade's wrap run and its bad input, the
phase report and its bad inputs, and ``handoff-release-2.0``; and the
grade's gate-level runs and their bad inputs in their own stream (2 of 2).

The partition repeated run R25 exactly (setup +0.187 ns, hold +0.058 ns,
358,007 um2). The top did not: setup +0.441 ns against +0.387 ns, hold
+0.060 ns against +0.054 ns, 401,387 um2 against 404,022 um2 and 60 spare
groups (5.76%, worst 266.4 um) against 62, all within the record check's
bounds. The cause was not found; the working build's top came from the
same scripts at the same thread count.

=============================  ==================  ==================
Figure (R26)                   layer_pair_g125     hitorg_g125
=============================  ==================  ==================
setup slack, slow              +0.187 ns           +0.441 ns
hold slack, fast               +0.058 ns           +0.060 ns
cell area                      358,007 um2         401,387 um2
power, workload                41.8 mW             212.3 mW
IR drop, levels added (own)    \-                  1.34% (VDD, full load)
spare groups, share            35, 3.34%           60, 5.76%
=============================  ==================  ==================

3 The released steps
====================

Of the released streams, the sign-off runs of ``layer_pair``, ``hitorg``,
``hitorg_spill_count``, ``layer_pair_spares`` and ``hitorg_spares`` passed
with the release bars. The streams of releases 1.2 and 1.3 ended with 27
of 29 steps passed: release 1.2's listed partition spare check (DR-54), as
in run R24, and the killed ``signoff-hitorg_idle_status`` failed. The four
released gate-level pairs passed. The stream of releases 1.0 and 1.1
passed all 22 of its steps.
