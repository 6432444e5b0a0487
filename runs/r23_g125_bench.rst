=================================================
R23 Testbench at any period, the 125 MHz grade
=================================================

The first step of the 125 MHz grade (release 2.0, the specification,
section 19): release 1.3's testbench shown failing at 8.000 ns, the grade's
testbench patch, and the sign-off command's checks on the sources at both
grade levels. The figures below come from runs on the inputs of commit
b69be94 (the patch, the configurations and the phase report), made in the
working build folder: ``make g125-phases g125-phases-bad``, then
``make signoff-hitorg_g125-function`` and
``make signoff-layer_pair_g125-function`` side by side. The phase report
in section 4 is the output of ``g125/phases.py`` as of commit 59bca1e
(which only shortens its cells) on those runs' logs. No layout of the
grade was built or run; its layout checks were not run.

1 The fault
===========

Release 1.3's patched testbench on release 1.3's RTL, with ``clk`` at
8.000 ns (the design file's ``clk`` set to 8.000 ns, nothing else changed),
through the sign-off command's bench check:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 146 s
   SIGNOFF FAIL hitorg_g125 (not signed off): 0 passed; failed: bench

Eleven runs passed; run ``mbist_tap`` ended on the watchdog. Its last lines:

.. code-block:: text

   NOTE TAP run held the ports 7218 cycles; start to done through the TAP 7707 cycles; status 000000f601055842
   FIGURE mbist_tap_cycles 7707
   NOTE start to hit_ready falling: 184.9 ns from the TAP update, 68.7 ns from the APB setup
   ERROR 4008000.000 ns: watchdog: test mbist_tap still running after 4000000 ns
         state: road event 4 layer events 4 4 4 4 4 4 4 4 | queued hits 0 0 0 0 0 0 0 0 roads 0 | expected packets 0 spills 0 | hit_ready ff road_ready 0
   NOTE mbist_tap: 481 hits, 0 spills, 300 roads accepted; 300 packet beats, 0 spill words seen; 501000 cycles
   BENCH FAIL (1 errors)

The run passed its TAP MBIST run and then waited in the paired-start search
for a TAP update 0.2 to 1.8 ns after a ``clk`` rise until the watchdog. With
the phase monitor added (it drives nothing), the phases seen were two for
each edge kind in every run: ``pclk`` rising 1.3 and 5.3 ns after a ``clk``
rise (bins 2 and 10), ``tck`` rising 1.1 and 5.1 ns (bins 2 and 10), ``tck``
falling 3.1 and 7.1 ns (bins 6 and 14), and the ``presetn`` and ``trst_n``
releases at two phases each.

2 Trials
========

- A first patch gave ``pclk`` and ``tck`` different offsets (+0.35% and
  -0.27%). The paired-start search then found a probe in one cycle, but the
  repeat of the same window and offset flagged ``start_ignored`` (``APB and
  TAP starts in one cycle flagged start_ignored (STATUS 0000004a)``): the
  APB write's ``pclk`` edge no longer kept its phase to the TAP update. The
  patch now gives both clocks one offset, so one ``tck`` period stays five
  ``pclk`` periods, as in release 1.3's bench.
- The phase monitor's first version put every phase on a whole nanosecond:
  the simulator scales ``$realtime * 1000.0`` as integer time. It now reads
  ``$realtime`` into a variable first; a small test with known edges showed
  the whole-nanosecond phases of the first version and the right ones after
  the change.
- The probe note first used a conditional string, which the simulator padded
  with blanks; the phase report failed on the unread line, and the note now
  has two fixed texts.

3 The patch
===========

``g125/g125_bench.patch`` over release 1.3's patched copy (``build/
idle_status/src``), applied by ``make g125-src`` into ``build/g125/src``:

.. code-block:: text

   design.json                |    7 +--
   layer_pair.json            |   88 +++++++++++++++++++++++++++++++++
   tb/hitorg_phase_monitor.sv |  119 ++++++++++++++++++++++++++++++++++++++++++++
   tb/hitorg_tb.sv            |   48 ++++++++++++++++--
   4 files changed, 253 insertions(+), 9 deletions(-)

- ``design.json``: ``clk`` at 8.000 ns; the bench takes the grade's
  testbench and the phase monitor. The RTL files are release 1.3's.
- ``layer_pair.json``: the partition's design file, release 1.0's
  partition RTL with release 1.3's top units and the grade's bench, judged
  at ``dut.u_pair0``, ``clk`` at 8.000 ns.
- ``tb/hitorg_tb.sv``: ``PCLK_NS`` and ``TCK_NS`` become 20.0 and 100.0 ns
  times 1.0035; the phase monitor is instantiated; the paired-start windows
  and their width scale with ``period_ns`` from 8.503 ns; each probe notes
  its window, offset, update phase and outcome.
- ``tb/hitorg_phase_monitor.sv``: the passive monitor.

The model is unchanged. Its TAP start bound of 36 cycles still holds at
8.000 ns: three ``tck`` periods there are 37.6 cycles, and the TAP start
reached ``hit_ready`` 183.7 ns (23 cycles) after the update (191.9 ns at
8.503 ns).

4 Phase report
==============

``build/g125/phases.rst``, written by ``g125/phases.py``. The labels are
release 1.3's bench with the monitor (``r13``) and the grade's bench
(``grade``) at each period.

.. code-block:: text

   class         edge                       r13_8503 (8.503 ns)  grade_8000 (8.000 ns)  grade_8503 (8.503 ns)   r13_8000 (8.000 ns)
   crossing      pclk rising, APB transfer  16/16                16/16                  16/16                   2/16 (only 2,10)
   crossing      tck rising, TAP operation  16/16                16/16                  16/16                   2/16 (only 2,10)
   crossing      tck falling, Update-DR/IR  14/16 (not 3,12)     14/16 (not 10,14)      14/16 (not 10,13)       2/16 (only 6,14)
   reset         pclk rising, APB transfer  16/16                16/16                  16/16                   2/16 (only 2,10)
   reset         tck rising, TAP operation  16/16                16/16                  16/16                   2/16 (only 2,10)
   reset         tck falling, Update-DR/IR  16/16                16/16                  16/16                   2/16 (only 6,14)
   paired start  pclk rising, APB transfer  16/16                16/16                  16/16                   2/16 (only 2,10)
   paired start  tck rising, TAP operation  16/16                16/16                  16/16                   2/16 (only 2,10)
   paired start  tck falling, Update-DR/IR  14/16 (not 3,12)     14/16 (not 10,14)      12/16 (not 8,10,13,15)  2/16 (only 6,14)

   reset releases                    r13_8503   grade_8000  grade_8503  r13_8000
   presetn release (releases, bins)  33, 14/16  33, 15/16   33, 16/16   33, 2/16
   trst_n release (releases, bins)   19, 12/16  19, 13/16   19, 12/16   19, 2/16

   Paired starts, grade_8000: window 0, APB write -1 pclk, update 0.42 ns: different cycles;
     window 0, APB write +0 pclk, update 0.67 ns: one cycle. Starts 0 pclk apart at update
     phase 0.23 ns; 1 pclk apart at update phase 0.38 ns. Run verdict: pass.
   Paired starts, grade_8503: window 0, APB write -1 pclk, update 0.95 ns: different cycles;
     window 0, APB write +0 pclk, update 1.39 ns: one cycle. Starts 0 pclk apart at update
     phase 0.22 ns; 1 pclk apart at update phase 1.35 ns. Run verdict: pass.
   Paired starts, r13_8000: no probe noted. No paired start. Run verdict: fail, ended on the watchdog.

   Verdict: every required folder reaches all 16 bins with the pclk and tck edges of each class,
   and every fault folder shows the fault.
   PHASES PASS
   PHASES PASS: 12 run logs equal with and without the monitor, but for its notes

The TAP updates and the reset releases are listed without a bound; they
are fewer events than bins in some classes (the design review, section 8).
The bad inputs (``make g125-phases-bad``) each failed: release 1.3's bench
at 8.000 ns as a bench that must reach every bin (2 of 16 in every class),
the grade's bench as one that must show the fault (no run failed), and the
grade's logs at 8.503 ns as the monitor's copy of release 1.3's (the logs
differ beyond the notes).

5 Sign-off
==========

.. code-block:: text

   signoff 1.6d: hitorg_g125 (block, ihp-sg13g2)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 409 s
           note: survivor 24 (all): rtl/mbist_collar.sv:46: u_pair0.g_collar[3].u_collar.expect_q is never reset
   figures: bench_packet_gbps=69 bench_road_latency_cycles=6 bench_cycles=8027 bench_mbist_cycles=7240 bench_mbist_tap_cycles=7708
   SIGNOFF PARTIAL hitorg_g125 (not signed off): 5 passed

   signoff 1.6d: layer_pair_g125 (block, ihp-sg13g2)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 222 s
           note: survivor 7 (all): rtl/layer_pair.sv:71: busy_q is never reset
   SIGNOFF PARTIAL layer_pair_g125 (not signed off): 5 passed

Coverage: 99.689% of lines (961 of 964) and 99.301% of branches (426 of
429) at the top, 100% of both in the partition. Mutants: 29 of 30 and 20 of
20 (control) at the top, 29 of 30 and 20 of 20 in the partition. The
periods applied were 8.0, 20.07 and 100.3 ns (as the command rounds
100.35). With the grade's bench at 8.503 ns all 17 bench items passed as
well (64.918 Gb/s, MBIST 7,222 and 7,689 cycles). These are release 1.3's
coverage and mutant figures. SIGNOFF PARTIAL is the verdict of a run that
leaves checks out: the grade's layout checks are not run.

CI (``bash .ci/run`` on a fresh clone of commit b69be94) passed in 1,059 s, with the lock, design and bench checks of both
grade configurations among its steps.
