==========================================
R27 Exit run of the 125 MHz grade
==========================================

``make signoff`` from a clean clone of commit 5e1210e, with the locked copy
beside it and nothing else running, took 226 minutes with the builds
(13,566 s; 12,244 s of sign-off steps) and ended with 91 of its 92 steps
passed. The one that failed is release 1.2's partition spare check, the
listed distance miss of DR-54. A first start at commit 9ae2acc was stopped
after a few minutes, before any sign-off step, to add the cell area check;
it is not counted here.

.. code-block:: text

   [signoff] 91 steps passed, 1 failed, in 12244 s
   spare-check-layer_pair FAILED

1 Sign-off
==========

All eight configurations ran with the release bars (``--release``) and the
record checks against runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS layer_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hitorg: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS hitorg_spill_count: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS layer_pair_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hitorg_spares: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS hitorg_idle_status: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS layer_pair_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hitorg_g125: 31 passed; not applicable: frozen, rebuilt, faults

The six released configurations gave the setup and hold slack, cell area,
synthesized cells and power of their rows in runs/signoff.csv to the
precision of the file.

The streams: releases 1.0 and 1.1, 22 of 22 steps; releases 1.2 and 1.3,
28 of 29 (the listed DR-54); the released gate-level runs, 8 of 8; the
grade, 31 of 31 (both sign-off runs, the period and outline checks, the
floorplan, flat timing, TopMetal2, IR, clock slew, cell count, cell area,
spare, channel and chain checks, each with its bad input where it has one,
the wrap run and its bad input, the phase report and its bad inputs, and
``handoff-release-2.0``); the grade's gate-level runs, 2 of 2.

2 Memory
========

No step was killed. A sampler of used memory every 30 s read a peak of
42.8 GB of the machine's 47 GB at 100 minutes, with three top-level
sign-off runs (releases 1.0, 1.2 and 1.3) beside the four gate-level
streams; the grade's top sign-off started at 170 minutes, after the stream
of releases 1.0 and 1.1, as commit fff73d0 orders it. CI beside ``make
signoff`` would not fit (the design review, DR-79).

3 Repeatability
===============

The grade's top came out byte-identical to run R26's clean clone of commit
06d5e24: the synthesis netlist, every stage's DEF and database, the final
DEF and netlist, and the GDS but for the creation dates in its records. So
did the partition's DEF. The working build's top of run R25 was
built from files that were edited before they were committed and was not
rebuilt after (DR-80); the grade's top figures are therefore this run's.
After the run, ``signoff run signoff/hitorg_g125.toml --record`` on this
run's build wrote the grade top's rows in runs/signoff.csv again, with
SIGNOFF PASS and the figures below.

4 The grade's figures
=====================

=============================  ==================  ==================
Figure (R27)                   layer_pair_g125     hitorg_g125
=============================  ==================  ==================
setup slack, slow              +0.187 ns           +0.441 ns
hold slack, fast               +0.058 ns           +0.060 ns
flat, setup / hold             \-                  +0.441 / +0.058 ns
cell area with spares          358,007 um2         401,387 um2
placed cells, spares apart     19,902              19,803
synthesized cells (sign-off)   15,911              11,320
power, workload                41.8 mW             212.3 mW
power, all-macro MBIST         \-                  300.2 mW
IR drop, levels added (own)    \-                  1.34% (VDD, full load)
clock slew, worst (slow)       93 ps               141 ps
spare groups, cells, share     35, 665, 3.34%      60, 1,140, 5.76%
worst distance to a group      174.7 um            266.4 um
scan chains                    4 of 783 to 784     16 of 1,012 to 1,014
MBIST, final netlist           \-                  7,238 APB, 7,959 TAP
=============================  ==================  ==================

The block holds 99,411 placed cells (4 x 19,902 + 19,803) and 3,800 spare
cells (4 x 665 + 1,140). Worst paths at sign-off, slow corner, func mode:

.. code-block:: text

   hitorg_g125     +0.4410  u_spill_arbiter.u_store.u_macro -> u_spill_arbiter.capture_q[11]
   layer_pair_g125 +0.1871  scan_lockup_2 (latch) -> scan_out[2]  (DR-78)
   hitorg_g125     hold +0.0602  u_spill_arbiter.write_word_q[30] -> u_spill_arbiter.u_store.u_macro

The flow's stage figures of the top (slow setup, fast hold, ns; cell
area):

==========  ==================  ==================  ==================  ==================
Level       placed              clock tree          global route        final
==========  ==================  ==================  ==================  ==================
hitorg      +0.283 / -0.208     +0.380 / +0.100     +0.435 / +0.074     +0.441 / +0.080
            365,357 um2         386,924 um2         401,354 um2         401,387 um2
==========  ==================  ==================  ==================  ==================

The partition's stage figures are run R25's, which it repeated. At global
route the top had one gcell edge over the adjusted capacity by one track
and the partition 418 (521 tracks), all with free tracks: no overflow.

Cell area by kind, routed (``make cell-area-g125``, um2):

.. code-block:: text

   kind                    layer_pair        hitorg
   antenna diodes               577.0       7,489.8
   tie cells                  3,955.4       1,342.7
   clock tree                11,661.1      20,637.0
   lockup latches               116.1         493.5
   scan enable tree               0.0       2,520.2
   hold buffers               2,347.8       7,729.3
   port buffers               2,358.7       8,727.3
   repair buffers            23,726.9      34,901.8
   flops                    199,028.8     239,642.3
   logic                    104,455.0      61,138.0
   spare cells                9,779.6      16,765.1
   placed, no fill          358,006.5     401,387.0
   PASS cell area layer_pair final: 358,007 um2 with 602,601 um2 of macros, 53.68% of the 1,789,630 um2 core; at most 363,800 um2 (54.0%)
   PASS cell area hitorg final: 401,387 um2, -0.24% on the 402,350 um2 of build/spares/hitorg/final.def; at most 414,421 um2 (x 1.03)

At placement the partition holds 341,896 um2 (52.78%) and the top 365,357
um2; the bad input (every spare cell written twice) read 367,786 um2
(54.22%) and 418,152 um2 (+3.93%) and failed both bounds.

5 Port budgets per group
========================

``make budget-split-g125`` (commit 4af9a41, after the run, on this run's
build and sign-off extractions) times each partition port alone and across
the edge. Six groups have the top over its budget at ``u_pair3``, and for
``mbist_cmd`` no single budget meets both levels at every copy (the
specification, section 19.6; the design review, DR-81):

.. code-block:: text

   group              ports  budget  partition    flat     top              window  worst top pin
   sequence_inputs        4    4.00     +0.788  +1.224  -0.779        4.78 to 4.79  u_pair3/state_clear
   bucket_outputs       134    4.00     +1.397  +1.202  -0.623        4.62 to 5.40  u_pair3/bucket_data[58]
   mbist_inputs          21    4.00     +1.309  +1.076  -1.356   none, 5.36 > 5.31  u_pair3/mbist_cmd[8]
   rst_n                  1    3.00     +0.948  +0.775  -0.172        3.17 to 3.95  u_pair3/rst_n

The same report on release 1.3's layouts of this run (``make budget-split``
with release 1.3's top and partition) has the top over its budget on three
groups: ``mbist_cmd`` by 0.540 ns, the sequence inputs by 0.595 ns and
``rst_n`` by 0.147 ns.
