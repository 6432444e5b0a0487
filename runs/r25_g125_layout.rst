=================================================
R25 Layout of the 125 MHz grade, both levels
=================================================

Release 1.3's function laid out anew at both levels with ``clk`` at 8.000
ns (release 2.0, the specification, sections 19.6 to 19.10). The layouts
were built in the working build folder with ``make g125-layout`` on the
flow of commits 8df796a to 974c876 (constraints, flow, grade settings and
configurations), then signed off with ``signoff run ... --record`` at
``layer_pair_g125`` (23 minutes) and at ``hitorg_g125`` (26 minutes), which
wrote their rows in runs/signoff.csv. The released levels were rebuilt
from scratch on the same commits first. The exit run from a clean clone,
with the release bars, is a later run.

1 Released levels unchanged
===========================

The SDCs, the level settings and the stage scripts changed, so every
released stage ran again (``make layer_pair hitorg eco-spill_count spares
idle-status``, 5 minutes). The DEF, SPEF and slow Liberty of release 1.0's
partition and top, the DEFs of releases 1.1 and 1.2 and release 1.3's DEF
and SPEF came out byte-identical (sha256) to the files built from the
released inputs before the change.

2 Paths at placement
====================

Placed timing at the slow corner with ideal clocks, scan flops, clock
gates, OCV and uncertainty in, before any route. The flow's placed-timing
stop is -0.4 ns at the grade.

.. code-block:: text

   layer_pair 4_place   corner    setup WNS  setup TNS   hold WNS   hold TNS
                        default       0.507      0.000     -0.632    -41.537
   g_collar[2].u_collar.a_capture_q[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.41    6.91    0.50 (MET)
   u_bucket_reader.g_capture[0].capture_q[25]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.42    6.91    0.51 (MET)

   hitorg 4_place       slow          0.359      0.000     -0.479     -9.876

The partition's worst class is the SRAM read into its capture register
(MBIST collar and bucket reader), as the plan foresaw: the macro's
clock-to-output with the late derate leaves about 0.5 ns. Each of the 256
SRAM outputs drives one capture register within 47 um (mean 28 um). Hold
is repaired from the clock tree on; the negative placed hold figures are
before that repair.

3 Classes found and fixed
=========================

===================================  ====================================  ======================================
Class (path or item)                 Cause                                 Fix
===================================  ====================================  ======================================
SRAM output ``A_DOUT[0]`` of         the tree and hold repair legalized    capture registers fixed once placed
``u_sram_l1_0`` at 61.5 um, and      around the capture register (first    (``hold_captures``); worst 47 um
``B_DOUT[10]`` at 75.1 um, of the    trial, fill stage's macro-output
60 um reach                          check)
stage constraint check stops on      spare flops' clock pins tied low      spare clock pins allowed by name
74 (partition) and 102 (top)                                               (DR-73)
unclocked pins
spare tie nets of 34 inputs          repair takes them for fanout faults   spare cells and tie nets
                                                                           ``dont_touch`` (DR-74)
three spare groups off the site      a window clamped to a row piece's     clamp to the last whole site
grid (first trial)                   end at a fraction of a site
partition cell at 216.7 um of a      side channel beside the macro rows    blockages over the whole row piece
group (``rebuffer507``), and a port  half blocked; port buffers not yet    that no window serves; groups placed
diode at 202 um                      placed when the groups were           after the port buffers, reach 172 um
top: 628 cells in the south band     the hit port buffers, group members,  placed cells make way at
beyond 300 um                        counted as obstacles (DR-76)          legalization
top: one to eight cells beyond       repair after the groups, clock tree   group added next to any cell past
300 um, share at 6.05% in a trial    buffers near partition pins (DR-77)   290 um in three stages; partition
                                                                           pins served; reach 265 um
===================================  ====================================  ======================================

No RTL change was needed, so there is no timing patch, and no exception,
uncertainty, derate or port delay was changed.

4 Stages
========

The flow's own timing (slow corner setup, fast corner hold, ns) and cell
area (um2, spares included from placement on) of the last build.

==========  ==================  ==================  ==================  ==================
Level       placed              clock tree          global route        final
==========  ==================  ==================  ==================  ==================
layer_pair  +0.507 / -0.632     +0.139 / +0.032     +0.134 / +0.046     +0.144 / +0.050
            341,896             355,069             358,007             358,007
hitorg      +0.359 / -0.479     +0.391 / +0.100     +0.385 / +0.078     +0.377 / +0.071
            364,593             390,036             403,994             404,022
==========  ==================  ==================  ==================  ==================

Global routing ended with no overflow at either level; the partition had
402 gcell edges over the adjusted capacity, the top 3 outside its regions:

.. code-block:: text

   region           Metal1   Metal2   Metal3   Metal4   Metal5  over adj.
   strip               6.9      2.2     12.8      4.6     22.4          0
   west_mouth          0.7      3.5      1.3      4.5      1.2          0
   middle_mouth        0.7      3.5      1.7      4.2      1.2          0
   east_mouth          0.2      0.6      0.5      0.9      0.6          0
   elsewhere                                                          3

5 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS layer_pair_g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hitorg_g125: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst paths at sign-off (slow corner, func): the partition's lockup latch
to ``scan_out[2]`` at +0.187 ns (DR-78) and, among register paths, at
+0.25 ns; the top's spill store read into ``u_spill_arbiter.u_collar``'s
capture registers at +0.387 ns. Hold at the fast corner: +0.058 ns
partition, +0.054 ns top.

=============================  ==================  ==================
Figure                         layer_pair_g125     hitorg_g125
=============================  ==================  ==================
setup slack, slow              +0.187 ns           +0.387 ns
hold slack, fast               +0.058 ns           +0.054 ns
cell area                      358,007 um2         404,022 um2
placed cells                   20,567              21,105
utilization                    53.68%              42.12%
power, workload                41.8 mW             212.0 mW
static IR drop (sign-off's)    0.06%               0.71%
clock slew, worst              \-                  46 ps
packet throughput (bench)      69.0 Gb/s           69.0 Gb/s
MBIST APB / TAP (RTL bench)    7,240 / 7,708       7,240 / 7,708
=============================  ==================  ==================

6 Spares, scan and instances
============================

The spare check on the routed DEFs: partition 35 groups (665 cells, 3.31%
of 20,103 cells), worst 173.0 um of 200 um; top 62 groups (1,178 cells,
5.91% of 19,927), worst 268.8 um of 300 um; every group complete, every
input on its own tie net. The chains are 16 of 1,012 to 1,014 flops (0.20%
spread) at the top and four of 783 to 784 in the partition, whose 3,133
scan flops are all on chains, with no spare flop among them. By kind
(``make cell-count-g125``): 99,535 placed cells in the block without fill,
and 3,838 spare cells (4 x 665 + 1,178).

7 Not run here
==============

The exit run with the release bars and the record checks, and the own
checks of the grade's top, ran after this record's builds and are given in
their own records.

8 Note added after run R27
==========================

The top of this record was built in the working build folder between
00:03 and 00:10, from files that were edited again before they were
committed as 8df796a to 974c876, and it was not rebuilt after those
commits (the design review, DR-80). Its figures (setup +0.387 ns, hold
+0.054 ns, 404,022 um2, 62 spare groups) are therefore not those of any
commit. Clean clones of 06d5e24 and 5e1210e (runs R26 and R27) gave one
top, byte for byte: setup +0.441 ns, hold +0.060 ns, 401,387 um2, 60
groups. The grade top's rows in runs/signoff.csv were recorded again from
run R27's build. The partition's figures above are those of every commit
since.
