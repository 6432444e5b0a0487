==============================================================
R28 The 256-superstrip derivative: sources, outline and trial
==============================================================

A clean clone of commit 509bdfa, with the locked copy beside it, ran the
derivative's first step: ``make s256-src``, the sign-off command's lock,
design, bench, coverage and mutants checks at both levels
(``signoff-hitorg_s256-function``, ``signoff-layer_pair_s256-function``),
``make s256-trial`` (both levels through global route, the budget reports
placed and routed, the early sign-off of both levels, the partition's
equivalence proof, the outline check with its bad input, the path classes
and the pictures), the bad inputs of the budget report and of the fault
runs, and the sign-off command's ``rtl``, ``equiv`` and ``structure``
checks on both stitched netlists. Every step passed. The clone's layouts
and reports are byte-identical to those of the working build from which the
settings were chosen, so the trial figures below hold for both.

.. code-block:: text

   src passed 0 s
   function_top passed 559 s
   function_part passed 376 s
   trial passed 255 s
   split_bad passed 3 s
   fault_guard_bad passed 215 s
   logic_top passed 28 s
   logic_part passed 47 s

1 Sources and testbench
=======================

Before the testbench change, release 1.3's testbench on the derivative's
sources failed both fault runs on its own guard (the design review, DR-82):

.. code-block:: text

   ERROR 0.000 ns: +sram_fault entry u_pair0.u_sram_l0_0:425:3: address 425 holds superstrip 169, which hits use
   BENCH FAIL (6 errors)

With it, all twelve runs pass at both levels:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 555 s
           note: survivor 24 (all): build/s256/src/rtl/mbist_collar.sv:46: u_pair0.g_collar[3].u_collar.expect_q is never reset
   figures: bench_packet_gbps=64.918 bench_road_latency_cycles=6 bench_cycles=6468 bench_mbist_cycles=7232 bench_mbist_tap_cycles=7697

   PASS  bench        15 of 15 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 375 s
           note: survivor 7 (all): build/s256/src/rtl/layer_pair.sv:71: busy_q is never reset

Coverage is 99.7% of lines and 99.3% of branches at the top and 100% of
both in the partition. The mutant check caught 29 of 30 and 20 of 20 at
both levels; each level has one survivor of the first draw, known from
release 1.0 and listed in the specification (section 20.3). The draw's one
mutant in the top's ERROR_COUNT path, the sequencer's error total stuck at
1 in bit 11, was caught by run ``range``, so none of that path is listed
as unreachable. The bad input, the testbench copy whose fault runs' traffic
is not moved, failed both fault runs on the new assertion:

.. code-block:: text

   ERROR 10894.343 ns: hit on layer 4 names superstrip 174, whose bucket words hold an injected fault
   ERROR 44549.217 ns: hit on layer 5 names superstrip 185, whose bucket words hold an injected fault

2 Synthesis and outline
=======================

The partition synthesized to 22,593 cells and 4,189 registers (run R01:
22,564 and 4,189), 431,437 um2 as scan cells, and the top to 11,311 cells
and 3,800 registers. The floorplan's sizing report, from which the outline
check's figures come:

.. code-block:: text

   cells as scan, at synthesis        431437 um2
   growth to the routed design          1.13
   macros                             602601 um2
   core needed                       2056839 um2
   least width, macro rows           1483.94 um
   core                         1554.24 x 1326.78 um
   die                          1561.92 x 1334.34 um

   partition 1561.92 x 1334.34 um, die 6410.88 x 3205.44 um, strip 248.4 um
   u_pair0 at 21.60 20.16 R0   u_pair1 at 1623.36   u_pair2 at 3225.12   u_pair3 at 4826.88

The outline check passed on the trial's partition LEF and the placed top,
and failed the partition one row taller on its size item:

.. code-block:: text

   PASS     part_size        1561.920 x 1334.340 um
   PASS     top_die          6 corners, 6410.880 x 3205.440 um
   PASS     partitions       4 partitions, channels within 40.0 um
   PASS     pin_order        555 packet pins on the west edge, 51 and 32 road pins on the notch faces, in order
   PASS     pin_sides        374 pins on the south edge, under their partitions or at their channel mouths
   FAIL     part_size        1561.920 x 1338.120 um, not 1561.920 x 1334.340 um

3 What the first placements showed
==================================

Four problems came up in the working build before the settings of this
commit, each fixed at its cause.

- **Capture registers out of reach.** The first partition placement stopped
  on the capture check: 95 of the 256 SRAM outputs reached their capture
  register over more than 60 um (mean 49.9 um, worst 191.2 um, against
  27.4 um and 40.5 um in release 2.0), since at NSS = 256 the bands hold
  half as many state flops again and the timed placement crowds the pin
  side. The placement now puts each capture register first, in the two rows
  clear of its macro's pin halo, at the free site nearest its pin, and fixes
  it: mean 18.9 um, worst 21.3 um (DR-87).
- **Reset tree rebuilt as a chain.** With the captures fixed, reset recovery
  missed by 1.97 ns at 1,695 endpoints: the timed placement's own repair had
  rebuilt the reset tree as a chain of about 60 ``rebuffer`` stages from
  ``rst_n``. The scan enable and reset trees are now held as built through
  the timed placement, and the partition placed at +0.536 ns (DR-88).
- **Top spare share.** The first top placement needed 63 spare groups,
  1,197 cells or 6.9% of its placed cells: two rows of groups served the
  whole 248 um strip, and the packet logic followed its pins up the 1.6 mm
  of the west edge. A hard blockage keeps the strip's repeaters within 100
  um of the partitions, and the packet pins stand 1.68 um apart from the
  notch up: 60 groups at first, then 52 to 58 groups as the budgets changed
  the placement (DR-89).
- **Budget views.** A first attempt clocked the partitions' pins at minus
  their mean arrival while the clocks were ideal; the timer already counts
  the view's clock tree path into an ideal clock at a macro pin, so the
  arrival counted twice (-2.48 ns) and the hits missed by 0.27 ns. The flow
  leaves the ideal clocks alone.

4 Budgets
=========

The trial with release 1.3's budgets gave the top's side at each copy and
the partition's slack of the table in the specification, section 20.7;
the budgets derived from it are in s256/port_budgets.tcl. Two rounds
followed. With the reset at 3.7 ns the top's side at ``u_pair0`` needed
3.82 ns, and with 4.0 ns 4.29 ns; with the hits at 5.4 and then 5.8 ns the
globally routed top needed 5.51 to 5.56 ns and then 5.84 ns (``hit_ready``
at ``u_pair3``). The reset takes 4.4 ns and the hits 6.0 ns. At this
commit both levels meet every budget placed and globally routed:

.. code-block:: text

   # hitorg 4_place against the budget views, slow corner; times in ns
   group             budget   pair0   pair1   pair2   pair3    part          window  top part
   rst_n               4.40    2.79    2.10    2.93    3.32   0.415    3.32 to 4.82   ok   ok
   stall               5.20    1.99    1.70    3.53    3.96   2.354    3.96 to 7.55   ok   ok
   hit_inputs          6.00    4.42    4.44    4.42    4.43   0.050    4.44 to 6.05   ok   ok
   hit_outputs         6.00    4.39    4.39    4.39    4.39   1.681    4.39 to 7.68   ok   ok
   sequence_inputs     4.00    2.89    2.45    2.40    2.84   1.041    2.89 to 5.04   ok   ok
   sequence_outputs    4.40    2.03    1.67    1.58    3.09   2.076    3.09 to 6.48   ok   ok
   road_inputs         4.20    2.89    2.44    1.96    2.59   2.563    2.89 to 6.76   ok   ok
   bucket_outputs      4.50    0.84    1.49    2.89    3.39   1.595    3.39 to 6.10   ok   ok
   spill_inputs        3.10    2.19    0.48    1.48    1.79   1.994    2.19 to 5.09   ok   ok
   spill_outputs       4.10    2.78    1.28    2.23    2.80   3.228    2.80 to 7.33   ok   ok
   mbist_inputs        4.40    2.68    2.24    2.58    2.98   1.524    2.98 to 5.92   ok   ok
   mbist_outputs       4.40    2.38    0.84    2.41    3.22   3.231    3.22 to 7.63   ok   ok
   # 0 misses; 8 partition pins unconnected at the top: u_pair0/bucket_eoe u_pair0/bucket_valid ...

At global route the top's side grows at the hits (5.37 to 5.48 ns at the
inputs, 5.19 to 5.46 ns at ``hit_ready``) and at the reset (up to 3.97 ns at
``u_pair0``), and every group is still within its budget, with no miss at
either level. The bucket handshake outputs of all four copies are left
unconnected by the top, which takes the bucket handshake from its own
pipeline; the report lists them. The bad input, the reset's budget 2.0 ns
short in both the constraints and the views, is missed at three copies:

.. code-block:: text

   rst_n               2.40    1.92    2.81    3.37    3.22   2.318    3.37 to 4.72 MISS   ok

The top's registers were not measured against the partitions' mean clock
arrival, which the second step does on the routed tree. On the globally
routed trial the partition pins' clock arrives at 1.59 to 1.89 ns, so with
the view's 1.241 ns the partitions' registers stand at 2.92 to 3.05 ns, and
the top's 3,621 ``clk`` sinks at 2.94 to 3.19 ns (mean 3.085 ns): a read of
the estimate, not a measurement of the budget rule.

5 Placement and global route
============================

Timing of each stage at the slow corner in the flow's layout mode, with
scan flops, clock gates, OCV and uncertainty; ideal clocks until the tree:

==============  ==========  =======  ==========  ==========  ======
Level           Stage       Cells    WNS (ns)    Hold (ns)   Util.
==============  ==========  =======  ==========  ==========  ======
``layer_pair``  placed      26,737   +0.050      \-          51.8%
``layer_pair``  tree        27,764   +0.168      +0.030      52.6%
``layer_pair``  global      28,735   +0.343      +0.051      52.9%
``hitorg``      placed      16,769   +0.757      \-          \-
``hitorg``      tree        18,725   -0.251      +0.009      \-
``hitorg``      global      21,009   -0.255      +0.054      \-
==============  ==========  =======  ==========  ==========  ======

Both levels are placed well within the -0.43 ns stop. The partition's
worst placed path is a hit input into its ``hit_ready`` register (+0.050
ns), whose share of the period the hits' budget of 6.0 ns fixes. The top's
worst path after the tree is in the layout mode alone: its lockup latch
into ``u_pair3``'s ``scan_in`` with ``scan_en`` free (-0.255 ns), which no
sign-off mode times at one period (the design review, DR-93). The worst
path of each class:

.. code-block:: text

   # layer_pair 4_place, slow corner: worst setup slack of each class (ns)
   count update loop            2.392  g_layer[0].u_hit_writer.head_valid_q -> g_layer[0].u_state.g_page[1].g_entry[248].count_q[0]
   valid bits and clear         2.702  g_layer[0].u_hit_writer.head_valid_q -> g_layer[0].u_state.g_page[1].g_entry[248].valid_q
   count read, 256 to 1         0.920  g_layer[0].u_hit_writer.head_data_q[18] -> g_layer[0].u_state.old_valid_q
   SRAM read to capture         1.014  u_sram_l1_0.u_macro/A_DOUT[19] -> g_collar[2].u_collar.a_capture_q[19]
   reset recovery               0.416  rst_n -> u_bucket_reader.g_capture[2].capture_q[0]/RESET_B
   # layer_pair 7_grt
   count update loop            2.861   valid bits and clear   2.556   count read, 256 to 1   1.816
   SRAM read to capture         1.405   reset recovery         0.392   scan_lockup_3 -> scan_out[3]  0.333
   # hitorg 4_place
   buckets to E5                1.112  u_pair3/bucket_data[46] -> u_packet_assembly.e5_data_q[430]
   E5 to the packet stage       4.777   packet stage to pkt_*  1.840   roads  1.306   stall  1.237
   reset to the partitions      1.085   spill store read       0.757   MBIST to the partitions  1.419
   # hitorg 7_grt
   buckets to E5                1.149   reset to the partitions  0.432   spill store read  0.871

The count update loop and the flash clear span 256 entries per layer and
have over 2.3 ns of slack, with only the superstrip decode and each entry's
own increment inside the loop; the 256-to-1 count read, registered outside
the loop, has 0.92 ns placed and 1.82 ns routed. The SRAM reads into their
capture registers have 1.0 to 1.4 ns, and the 552-bit bus from
``u_pair3`` to E5 1.1 ns. No class needed a timing patch, so the
derivative has none, and no exception was added.

Global route overflowed at neither level. Some gcell edges exceed the
router's adjusted capacity with free tracks left, which the flow allows and
reports: six in the partition (by up to six tracks) and two at the top (by
three). The strip and the channel mouths at the top, as the share of each
region's track length that the global routes take:

.. code-block:: text

   region           Metal1   Metal2   Metal3   Metal4   Metal5  over adj.
   strip               7.9      3.3     19.6      5.4     23.9          1
   west_mouth          0.7      3.5      1.4      4.5      1.0          0
   middle_mouth        0.7      3.4      2.1      4.5      2.2          0
   east_mouth          0.2      0.8      0.7      1.0      0.6          0

   cut at  3225.12 um   nets  556   of the Metal3 and Metal5 tracks  47.0 %

The strip's busiest cut, the west edge of ``u_pair2``, crosses 556 nets,
47.0% of its Metal3 and Metal5 tracks (the plan reckoned 573 nets and
48%).

6 Spares
========

==============  ======  =====  =====  =======  ==================
Level           Groups  Cells  Share  Reach    Worst served point
==============  ======  =====  =====  =======  ==================
``layer_pair``  43      817    2.93%  172 um   171.9 um
``hitorg``      60      1,140  5.74%  265 um   264.4 um
==============  ======  =====  =====  =======  ==================

The shares are of the globally routed levels' other cells. The top's 58
groups at placement became 60 when the tree's repair left two cells beyond
290 um of a group. The sample points that no window can serve (three in the
partition, 59 at the top) are blocked, so that no cell stands where no
group reaches (DR-54 does not recur). No spare flop is on a chain: the partition's four chains hold
1,047 to 1,048 flops each.

7 Early sign-off and logic checks
=================================

.. code-block:: text

   SIGNOFF PARTIAL layer_pair_s256 (not signed off): 4 passed; not applicable: placement; ...
   SIGNOFF PARTIAL hitorg_s256 (not signed off): 4 passed; not applicable: placement; ...

The early runs passed ``lock``, ``exceptions``, ``constrained`` and ``sdc``
at both levels (38 and 40 items), on the placed partition and on the
stitched top with the trial's LEF and budget views. On the stitched
netlists, ``rtl``, ``equiv`` and ``structure`` passed at both levels (6, 6
and 7 items each); the own equivalence proof of the placed partition
passed in 5 s. The structure check on the globally routed partition failed
with release 1.3's planned allowance for constant ``range_error`` outputs
("1 [[allow]] names that match no finding: constant_output range_error*")
and passed without it, since synthesis keeps ``range_error_q`` (DR-84).

8 Released levels
=================

The released levels were built again from a clean clone of commit 67e5c7b,
which holds every change of this step to a shared script (the partition
constraints' per-group budgets, the partition's capture and tree settings,
the top floorplan's strip band and packet pitch, each off unless a part
sets it); later commits change no shared layout script. Every netlist, DEF,
SPEF, Liberty, LEF and GDS of ``layer_pair``, ``hitorg``, the ECO, the
spares, release 1.3 and the grade equals run R27's (GDS without its record
dates):

.. code-block:: text

   same build: 105 of 105 files the same

The floorplan and scan check (``check-floorplan-layer_pair-s256``) was
added after the run and run on the working build, whose layouts are
byte-identical to R28's. It passed placed and globally routed (51.8% and
52.9% within the 49 to 54% band, the upper macro row FS, the keep-outs, 54
ports south and 281 north, 4,189 scan flops with the 86 spare flops left
out, chains of 1,047, 1,047, 1,047 and 1,048 flops), and its three bad
copies failed their items:

.. code-block:: text

   FAIL     pin sides            1 ports: clk on south, not north
   FAIL     macro orientation    u_sram_l0_0.u_macro is N
   FAIL     scan chains          chain 0 passes the spare spare_g10_dff0; 4190 flops on chains of 4189 scan flops

9 Not run
=========

Routing, extraction, sign-off timing, power, IR, DRC and LVS of the
derivative, its gate-level runs, its hand-off views and its spare check at
the final layout belong to the second step. The budget views are an
estimate (DR-90); the top's side is judged against the routed partition's
own views and flat in the second step.
