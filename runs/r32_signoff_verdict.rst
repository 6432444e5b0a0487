===============================================================
R32 The whole sign-off run from a clean clone, with its verdict
===============================================================

``make signoff`` from a clean clone of commit ca77238, the commit that tags
each step's lines and ends the run in a verdict, on this machine, with CI
beside the builds at the start and nothing beside the sign-off streams. The
steps ran 20,398 s after the builds. Used memory peaked at 43.2 GB of 47 GB
(sampled every 30 s). Later commits change documents and records only.

1 Outcome
=========

- 133 steps, 132 passed and one failed: ``spare-check-layer_pair``, the
  listed miss DR-54. The target exited with 2.
- The sign-off command gave SIGNOFF PASS with the release bars at all
  eleven configurations: ``layer_pair``, ``hitorg``, ``hitorg_spill_count``,
  ``layer_pair_spares``, ``hitorg_spares``, ``hitorg_idle_status``,
  ``hitorg_r14``, ``layer_pair_g125``, ``hitorg_g125``, ``layer_pair_s256``
  and ``hitorg_s256``. Their slacks were not compared with earlier runs in
  this record.
- Every ``-bad`` step passed, each with its bad inputs failing.

2 Excerpts
==========

The verdict, ``build/signoff/verdict.txt``:

.. code-block:: text

   [signoff] failed steps:
     spare-check-layer_pair: FAILED, a listed miss (design review, DR-54); from build/checks_spares/layer_pair.txt:
         FAIL     distance   19,659 logic cells, 3 beyond 200 um of a complete group, worst 265.2 um at load_slew6060 (sg13g2_buf_4 at 1485.6, 606.7) to g12
   [signoff] 132 steps passed, 1 failed (1 as listed misses, 0 not listed), 0 without an outcome, of 133, in 20398 s
   [signoff] not signed off: the steps that failed are the listed misses (spare-check-layer_pair)

Lines of two bad-input steps, as the run printed them:

.. code-block:: text

   [flat-timing-bad] FAIL flat timing func         slow setup  -8.012  hold  -8.739 ns
   [spill-wrap-bad] ERROR 22793.300 ns: from ffffff00: SPILL_COUNT: register 068 reads ffffffff, expected 000000e0 under mask ffffffff
   [spill-wrap-bad] BENCH FAIL (20 errors)

The first is the flat timing run at a 9 ns setup and hold uncertainty, the
other two are the counter that stops at 2^32 - 1; both steps passed.
