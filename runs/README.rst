====
Runs
====

1 Run table
===========

Each row is one run that decided something. Slacks are in ns at the slow
corner for setup and at the fast corner for hold, in function mode, from the
flow's own timing of that stage unless the row names the sign-off command.
Area is standard-cell area without fill. A row of both levels gives the
worse level's figure, an ECO row is release 1.1's top
(``hitorg_spill_count``), a spares row is release 1.2's two levels with the
top's area, a grade row is the 125 MHz grade's two levels (at 8.000 ns) with
the top's area, a derivative row is the 256-superstrip derivative's two
levels (placed slack for setup, at global route for hold) with the top's
area at global route (R30: the sign-off command's figures and the routed
top's area), a mends row is the new tops of releases 1.4 and 2.1
(the worse top's figures), and a row of all levels covers every top. A dash means the
figure does not exist at that stage or is not summed over levels.

=====  ==========  =======  ==================  ======  =====  ======  ========  =====  ==========
Run    Level       Commit   Stage reached       WNS     TNS    Hold    Overflow  DRC    Cell area
=====  ==========  =======  ==================  ======  =====  ======  ========  =====  ==========
R01    layer_pair  4b68622  synthesis, NSS 256  \+0.60  0      \-      \-        \-     22,564 cells
R02    layer_pair  7e63be4  placement           \+1.01  0      \-0.25  \-        \-     334,339 um2
R03    layer_pair  4eb01cd  GDS                 \+0.33  0      \+0.07  0         0      353,042 um2
R04    hitorg      51f4ee5  placement, stub     \-0.15  \-1.2  \-0.33  \-        \-     \-
R05    layer_pair  4eb01cd  sign-off            \+0.33  0      \+0.07  0         0      \-
R06    hitorg      d03ca53  GDS                 \+0.82  0      \+0.05  0         0      366,540 um2
R07    hitorg      af83e2b  mutants             \-      \-     \-      \-        \-     \-
R08    layer_pair  8bee562  sign-off PASS       \+0.44  0      \+0.06  0         0      347,265 um2
R09    hitorg      bb1cb7a  sign-off PASS       \+0.78  0      \+0.06  0         0      366,901 um2
R10    both        e37053f  own checks          \+0.80  0      \+0.08  \-        \-     \-
R11    both        d9f25f6  sign-off, reverted  \+0.47  0      \+0.06  0         0      \-
R12    both        944d5fd  sign-off            \+0.43  0      \+0.05  0         0      \-
R13    both        f6639d6  sign-off, trial     \+0.37  0      \+0.03  0         0      \-
R14    both        2cf8739  closing, PASS       \+0.39  0      \+0.04  0         0      \-
R15    both        aca7abf  closing, PASS       \+0.39  0      \+0.04  0         0      \-
R16    both        c469cf3  release PASS        \+0.39  0      \+0.04  0         0      \-
R17    ECO         0283589  sign-off PASS       \+0.74  0      \+0.07  0         0      388,380 um2
R18    all         409bcd9  release PASS        \+0.39  0      \+0.04  0         0      \-
R19    spares      f8db3b1  sign-off PASS       \+0.39  0      \+0.04  0         0      402,350 um2
R20    all         6871377  release PASS        \+0.39  0      \+0.04  0         0      \-
R25    grade       974c876  sign-off PASS       \+0.19  0      \+0.05  0         0      404,022 um2
R26    all         06d5e24  exit run, one kill  \+0.19  0      \+0.06  0         0      401,387 um2
R27    all         5e1210e  exit run            \+0.19  0      \+0.06  0         0      401,387 um2
R28    derivative  509bdfa  global route        \+0.05  0      \+0.05  0         \-     404,276 um2
R29    mends       d367f78  sign-off PASS       \+0.32  0      \+0.04  0         0      406,513 um2
R30    derivative  63def6b  sign-off PASS       \+0.31  0      \+0.04  0         0      399,814 um2
R32    all         ca77238  exit run, 1 listed  \-      \-     \-      \-        \-     \-
=====  ==========  =======  ==================  ======  =====  ======  ========  =====  ==========

The sign-off results of the last runs of each level are in the records
below and in the README's target table.

2 Records
=========

- Superstrip count from the first synthesis (R01)
- Partition routing and rings of one net (R03)
- Hit budget between the levels (R04)
- First sign-off of the partition (R05)
- Top-level route (R06)
- Mutants on the RTL (R07)
- Sign-off of the partition passes (R08)
- Sign-off of the top level passes (R09)
- The project's own checks (R10)
- BIST enables held low in test mode, reverted (R11)
- BIST pins held in test mode, clock trees sized (R12)
- First make signoff from a clone (R13)
- Closing run from a clean clone (R14)
- Closing run at the final RTL (R15)
- Release run 1.0 (R16)
- Spill counter ECO, release 1.1 (R17)
- Exit run, release 1.1 (R18)
- Spare cells, release 1.2 (R19)
- Exit run, release 1.2 (R20)
- STATUS.idle in metal, release 1.3 (R21)
- Exit run, release 1.3 (R22)
- Testbench at any period, the 125 MHz grade (R23)
- Exit run, the 125 MHz grade's testbench step (R24)
- Layout of the 125 MHz grade, both levels (R25)
- Exit run of the 125 MHz grade, first attempt (R26)
- Exit run of the 125 MHz grade (R27)
- The 256-superstrip derivative: sources, outline and trial (R28)
- Spill, busy and reset mends, releases 1.4 and 2.1 (R29)
- The derivative's routed levels signed off, release 3.0 (R30)
- The whole sign-off run from a clean clone, with its verdict (R32)
