=============================================================
R30 Release 3.0: the derivative's routed levels signed off
=============================================================

The derivative's second step routes both levels with release 1.4's mends in
their sources. Its first record run of the top (R29) failed only IR drop,
and the partition failed its own spare check. Every run below read the
layouts of the working build at commit 63def6b, the last commit that
changes a layout script or setting. The own checks, gate-level runs and
hand-off ran from targets added in later commits, up to f24efb4, which read
those layouts and rebuild nothing. No clean-clone ``make signoff`` ran in
this record.

1 Causes and mends
==================

The top read 1.65% on VDD and 1.50% on VSS against its 1.1% share, at
repeaters in the rows under ``u_pair0``. Those rows are fed from the
channels' TopMetal1 alone, along Metal1 rails up to 1,560 um long, since
the partitions own TopMetal1 over their area. Global placement had drawn 13
``spill_data`` port buffers along the rows from the middle channel's mouth
(x = 3,188 um) to the west end (x = 470 to 593 um), with their registers,
and the repeaters that then carried the bits back east drew their supply
there. Two mends went in, each set only in s256/hitorg.tcl:

- the south port buffers are held FIRM at the sites nearest their pins
  under a hard blockage through global placement, and the rows go to their
  region afterwards as before;
- a TopMetal2 pair (4 um straps, 3 um apart) lies over the rows under the
  partitions, on TopMetal1 stubs below the partitions every 59.32 um. The
  taps stay on the wide straps, and the nearest wide strap is 6.31 um away.

With the first mend alone, an estimate with R29's instance power on the new
layout still read 1.10% at the west end of the rows; with both, 0.43%.

Planning the spare groups on the held layout raised the top to 63 groups,
6.08% against the 6% bound. Global placement and its repair had left strip
cells in the notch and over the strip's blockage, up to 300 um north of the
rows that legalization puts them in, and the groups planned for them served
little: 19 stood in the strip. The derivative now legalizes before it plans,
and the rows under the partitions are served as a whole, since the tree and
repair still put buffers there: 53 groups. A west-to-east placement of the
groups for leftover points was tried as well and changed nothing (52 groups
either way), so it was dropped.

In the partition, legalization had moved five output port buffers of the
north-west corner 60 to 130 um from their pins, where the groups were
planned, up to 327.4 um from the nearest. The partition now adds a group
beside each cell over 190 um from the nearest after legalization and
legalizes again: one group was added.

2 Sign-off
==========

.. code-block:: text

   layer_pair_s256 --record   SIGNOFF PASS: 28 passed
   layer_pair_s256 --release  SIGNOFF PASS layer_pair_s256: 29 passed
   hitorg_s256 --record       SIGNOFF PASS hitorg_s256: 30 passed
     ir  0.48992 % (at most 1.1), 5.88 mV at rebuffer1523 (3760.82, 1451.07)
         0.3895 % (at most 1.1), 4.67 mV at rebuffer1325 (3813.62, 1447.41)
   hitorg_s256 --release      SIGNOFF PASS hitorg_s256: 31 passed

The first record run of the top in this record ran beside the partition's
release run, which empties its folder first, and its ``power``, ``ir``,
``drc``, ``lvs`` and ``levels`` checks ended in errors reading the
partition's report. It was run again alone once the partition's run had
ended, with the result above.

===============================  ==================  ==================
Figure                           Before (R29)        After (R30)
===============================  ==================  ==================
top IR drop, VDD / VSS           1.65% / 1.50%       0.49% / 0.39%
top setup / hold                 \-                  +0.948 / +0.046 ns
top power                        244 mW              243.6 mW
top spare groups, share          57, 5.48%           53, 5.05%
top worst distance to a group    287.2 um            286.2 um
partition spare distance         327.4 um (FAIL)     173.1 um
partition groups, share          43, 2.93%           44, 3.05%
partition setup / hold           +0.313 / +0.045 ns  +0.312 / +0.044 ns
===============================  ==================  ==================

3 Own checks and hand-off
=========================

Each check below ran with its bad input, and each bad input failed as it
must. The checks that read the top's extraction read that of its record
run; the release run's SPEF files equal them but for their date line.

- flat timing in every mode: +0.771 ns setup at slow, +0.046 ns hold at
  fast; ``scan_en`` settles 13.153 ns before the next edge
- IR load, both levels added at 1.25 times the MBIST power (385.08 mW):
  0.862% VDD and 0.713% VSS at the full pattern, against 2%
- clock slew: worst 0.148 ns at the top (``clkrx_buf7983/A``, slow), 0.093
  ns in the partition, against 0.150 ns
- TopMetal2 spacing: narrowest gap beside a wide line 6.310 um
- spares: partition 44 groups, 3.05%, worst 173.1 um; top 53 groups, 5.05%,
  worst 286.2 um
- channels 39.84 um; chains 1,047 to 1,048 flops in the partition and 1,276
  to 1,278 at the top (0.16%); outline check passed
- ``make handoff-release-3.0``: SDC, period, LEF (at 6,410.88 um), arc and
  spare table checks passed, and every bad input failed
- gate-level runs on the final netlists (``make gates-s256``, 45 minutes):
  scan flush of 16 chains of 1,276 to 1,278 flops (3,898 shift cycles, no
  mismatch), scan capture with no BIST pin violation, reset with the 458
  spare flops at 0, MBIST from APB in 7,239 and from the TAP in 7,462
  cycles with ID 0x4849_1003 and IDCODE 0x1048_5001, 208 of 212 macro pin
  faults and 137 of 170 spill store pin faults seen, each miss a listed one.
  ``make gates-s256-bad`` failed each of its eleven bad inputs, among them
  release 1.3's IDs and chain files.

The chain file bad input first stopped before the simulator: release 1.3's
top chain report counts its own 783-flop partition chains, and the
derivative's have 1,047 to 1,048. The bad input now takes the other
release's partition chain files too (``GATES_OTHER_PAIR_CHAINS``, by
default this release's, so the other releases' commands are unchanged).

4 Not run or open
=================

- The budget report on the routed levels (DR-90).
- The exit run of all configurations from a clean clone (DR-86).

The released levels were rebuilt in a build of their own from commit
a9764cf, after this record's changes to shared scripts, each of which acts
only where a setting of the derivative's asks for it. The comparison now
holds release 1.4's top as well:

.. code-block:: text

   make released-same SAME_REFERENCE=<run R29's working build>
   same build: 124 of 124 files the same
   make released-same-bad
   same build: 1 of 2 files the same, 1 differ, 0 missing
