============================
R19 Spare cells, release 1.2
============================

Release 1.2 adds spare-cell groups to release 1.0's routed partition and
release 1.1's routed top (the specification, section 17). The trials and the
record runs below ran on the build of run R18 (commit 409bcd9), whose
release 1.0 and 1.1 layouts the spare stage reads, with the stage at
commits 534b2cb to b6dca2e. The configurations ``layer_pair_spares`` and
``hitorg_spares`` then ran with ``--record``, and their rows of
runs/signoff.csv were committed as f8db3b1. The pictures
runs/hitorg_spares.png and runs/layer_pair_spares.png are drawn from these
layouts by ``make pictures-spares`` (eco/spares/picture.py): each group is a
red square with its reach as a diamond.

1 Plan
======

The first plan packed each group into free sites alone. Its tie nets did
not route: in a scratch session whose other nets were held as special
wiring, the router used Metal1 only and left over 1,800 shorts inside the
spare cells. With Metal2 as the lowest routing layer, 106 of 1,050 spare
pins had no way in, because start wires on Metal2 covered them
(DRT-0073). The plan now places a cell only where each pin that the tie net
reaches has a Metal2 track that no start wire or via comes near (the
specification, section 17.4), and the tie nets leave their pins on Metal2.
The scratch route then closed with no violation at both levels, and the
spliced DEFs hold every start net's entry unchanged, byte for byte.

The access rule left 56 cells of the partition out of reach on a coarse
grid of windows. Windows tried at every sixth site and every row brought
that to three, the cells of section 2. The counts below are the plan's
reports on the start layouts, before the first sign-off run.

.. code-block:: text

   layer_pair  groups 29 (12 on the lattice, 17 added), spare cells 551,
               share 2.80% of 19,659, worst distance 265.2 um, 3 cells over 200 um
   hitorg      groups 50 (40 on the lattice, 10 added), spare cells 950,
               share 4.73% of 20,074, worst distance 298.3 um, 0 cells over 300 um

2 The partition's distance miss
===============================

Three buffers of the partition have no complete group within 200 um, and
the spare check fails its distance item on them.

.. code-block:: text

   FAIL     distance   19,659 logic cells, 3 beyond 200 um of a complete group,
                       worst 265.2 um at load_slew6060 (sg13g2_buf_4 at 1485.6, 606.7) to g12
     load_slew6060          265.2 um   east side channel
     load_slew6035          262.3 um   east side channel
     clkbuf_4_1_0__00257_   209.7 um   gap between the upper macros

The east side channel is 16.2 um wide and the spare flop 16.8 um, and the
nearest rows that hold a group are over 200 um from the two buffers at the
channel's middle height. The gap's Metal2 carries the wires between the
bands, so no window there has open pins. The buffers are release 1.0's
placement, which release 1.2 keeps, so the miss stands (the design review,
DR-54).

3 Sign-off
==========

The first trial of each configuration gave the goals (464 and 800 cells
added, 29 and 50 nets rerouted). The top's first runs failed its levels
check: a rebuild of the partition's GDS during the run, with a new date in
it, left the partition's run on another GDS (DR-56). The sign-off targets
of release 1.2 now rebuild nothing, and the record runs ran on the final
files.

.. code-block:: text

   signoff 1.6d: layer_pair_spares (block, ihp-sg13g2)
   PASS  frozen       18 of 18 items passed
           note: clock_tree: frozen.except allows 58 changes
           note: layer/Metal1: frozen.except allows 29 changes
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS layer_pair_spares: 30 passed; not applicable: rebuilt, levels, faults, record

.. code-block:: text

   signoff 1.6d: hitorg_spares (block, ihp-sg13g2)
   PASS  frozen       20 of 20 items passed
           note: clock_tree: frozen.except allows 100 changes
           note: layer/Metal2: frozen.except allows 50 changes
   PASS  levels       1 of 1 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS hitorg_spares: 31 passed; not applicable: rebuilt, faults, record

4 Before and after
==================

The table compares the sign-off figures of release 1.2 with those of the
levels that it starts from (R15 for the partition, R17 for the top), and
the own checks of the 1.2 layouts with release 1.1's.

=====================================  ========================  ========================
Figure                                 before (R15, R17)         release 1.2 (R19)
=====================================  ========================  ========================
partition setup / hold, sign-off       +0.3852 / +0.0413 ns      +0.3853 / +0.0413 ns
top setup / hold, sign-off             +0.7381 / +0.0670 ns      +0.7380 / +0.0675 ns
flat setup / hold (slow, fast)         +0.738 / +0.067 ns        +0.738 / +0.067 ns
worst clock-tree slew, slow corner     89 ps / 143 ps            89 ps / 143 ps
block power, workload                  200.2 mW                  200.2 mW
partition power                        39.372 mW                 39.376 mW
worst IR drop, levels added            1.25% (VDD)               1.24% (VDD)
scan chains                            1,010 to 1,019 flops      1,010 to 1,019 flops
partition placed cells (utilization)   19,659 (53.04%)           20,210 (53.49%)
top placed cells                       20,074                    21,024
partition wire length                  1,279 mm                  1,285 mm (+0.5%)
top wire length                        4,267 mm                  4,277 mm (+0.2%)
=====================================  ========================  ========================

Every figure of timing, clock slew, IR drop and chains is within noise of
its start (2% of the figure, or 10 ps of slack). The wire that was added is
the tie nets' (6,363 um in the partition, 9,962 um at the top).

5 Own checks
============

The checks of release 1.1's top ran on the 1.2 layouts and their sign-off
runs (``OWN_CHECKS_SPARES`` and ``gates-spares``), each with its bad input,
and all passed. The gate-level reset run now reads the 332 spare flops of
the block (29 in each partition copy, 100 at the top, two a group), which
held 0 at each of 238 samples, and a copy whose first spare flop takes its
reset from the ``tiehi`` failed it.

.. code-block:: text

   spare flops 332, 0 not 0
   bad: spare flop spare_g1_dff0 Q is x in 238 of 238 samples

Not run: the kit's density and extra DRC rules, as for the earlier
releases.
