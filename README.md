# hitorg: road hit organizer and retrieval unit

hitorg stores the hits of one eight-layer detector sector of a track-trigger
ASIC in direct-mapped SRAM buckets and, for every road from the pattern bank,
reads one bucket per layer and sends a 552-bit packet to the track fitter at
one road per clock. It is built in IHP SG13G2 at 117.6 MHz as four copies of
one hardened partition, `layer_pair` (two layers, four 512x32 two-port SRAMs
each), under a top level that holds road intake, packet assembly, event
sequencing, the spill store, APB registers, MBIST and the TAP.

![Routed top level: four partitions along the south edge, the notch in the north-east](runs/hitorg_routed.png)

The documents are in doc/: the specification (function, floorplan and
clocking), the interface specification (ports and registers), the design
review, the integration notes and the test note (chains, TAP instructions,
MBIST sequence, capture sequence of the macros' functional pins). The runs
that made the figures below are recorded in runs/.

## Status

**`make signoff` fails at one step, the listed spare miss (run R32).**
`make signoff` from a clean clone of commit ca77238 ran its 133 steps in
20,398 s after the builds: 132 passed and one failed,
`spare-check-layer_pair`, release 1.2's partition spare check, whose
distance item finds 3 of 19,659 logic cells beyond the 200 um bound, worst
265.2 um at `load_slew6060`. That is the listed miss DR-54 (see the list of
weaknesses below), so the target exits with 2. The run ends in a verdict
(also in `build/signoff/verdict.txt`) that names each failed step, gives a
listed miss (flow/checks/listed_misses.txt) with the FAIL lines of its
report, and says whether any failure is not listed; here it said "the steps
that failed are the listed misses". Every line that a step prints starts
with the step's name in brackets. A step whose name ends in `-bad` runs bad
inputs that must fail, so it prints their FAIL and ERROR lines and passes
only when each of them fails: `[flat-timing-bad] FAIL flat timing func slow
setup -8.012 hold -8.739 ns` is the run at a 9 ns clock uncertainty, and
the `SPILL_COUNT` errors and `BENCH FAIL (20 errors)` of `spill-wrap-bad`
are a counter that stops at 2^32 - 1. Every sign-off configuration gave
SIGNOFF PASS with the release bars in that run. Used memory peaked at 43.2
GB of 47 GB (sampled every 30 s), with CI beside the builds at the start.
CI passed in 27 minutes on a fresh clone of commit ca77238, beside that
run's builds; later commits change documents and records only
(runs/r32_signoff_verdict.rst).

**Release 3.0, the 256-superstrip derivative, signed off at both levels on
the layouts of commit 63def6b (run R30).** Its sources carry release 1.4's
three mends. The sign-off command gave SIGNOFF PASS with the release bars at
`layer_pair_s256` (setup +0.312 ns, hold +0.044 ns) and `hitorg_s256`
(+0.948 ns, +0.046 ns, 243.6 mW, IR drop 0.49% on VDD and 0.39% on VSS of
the top's 1.1% share), after a record run of each. Two causes of the top's
earlier IR miss (1.65% on VDD) were mended in the derivative's settings
alone, so the released levels are built as before: global placement had
drawn 13 spill data port buffers and their registers 2,700 um west along
the rows under the partitions, which were fed from the channels alone, so
the south port buffers are now held at their sites through global
placement and a TopMetal2 pair lies over those rows on TopMetal1 stubs
below the partitions. The top's spare groups are planned on the legalized
cells (53 groups, 5.05%, worst 286.2 um, against 63 and 6.08% when planned
before legalization), and the partition adds a group beside each cell that
legalization leaves past 190 um (44 groups, 3.05%, worst 173.1 um, against
327.4 um at five port buffers before). Every own check of release 1.3 ran on
the derivative's layouts and passed, and each bad input failed, among them flat
timing (+0.771 / +0.046 ns; `scan_en` settles 13.15 ns before the next
edge), the IR drop of both levels added (0.86% of 2%), clock slew (148 ps of
150 ps at the top), the gate-level scan, reset and MBIST runs with the
derivative's IDs (7,239 and 7,462 cycles) and the macro and spill store pin
campaigns (208 of 212, 137 of 170), and `make handoff-release-3.0` wrote
and checked its views, its LEF check now held to the derivative's die. The
design review adds DR-100 to DR-102 and closes DR-83 and DR-85
(runs/r30_s256_routed.rst). The clean-clone `make signoff` of run R32,
above, signed off every configuration with the release bars.

![The derivative's routed top: the TopMetal2 pair along the south edge, the strip's repeaters above the partitions](runs/hitorg_s256.png)

**The spill stream's rate, documents only.** The specification, section 6,
and the interface specification, section 8.2, say that while `spill_ready`
is high one word leaves in every cycle, except that after `spill_ready` has
been low, `spill_valid` can be low for up to two cycles once the output
buffer's two words have left. That holds for releases 1.4, 2.1 and 3.0,
which share the mended spill arbiter: its read side fetches only while the
output buffer's second entry is free, so words that reach the store while
the buffer is full wait two cycles for the read and capture stages once it
drains. No word is lost, repeated or reordered, and a continuous backlog
still streams one word per cycle. The arbiter's comment in
r14/mends.patch now leaves the rate to the specification. The patched
spill arbiter differs from the earlier patch's in those four comment lines
alone, with every line number kept (compared with `diff`); no synthesis,
new test or layout run was made for it, and every figure here stands.

**Releases 1.4 and 2.1, three mends of the top, at commit d367f78 (run
R29).** Release 1.3's top had three faults at its ports, and its sign-off
eased two checks (the design review, section 10): `spill_valid` waited for
`spill_ready`, STATUS read busy beside done and pass or beside
start_rejected, an `rst_n` assertion could clear the APB answer and the
TAP's status copy while the other domain sampled them, `scan_en` was timed
in no sign-off mode, and the unread-input allowance covered the written
bits of `apb_pwdata`. Release 1.4 is release 1.3's copy with one patch,
r14/mends.patch (`make r14-src`), which mends the spill arbiter, the APB
registers and the TAP controller and adds a test for each fault to the
testbench's `spill` and `mbist_apb` runs; `make r14-tests-before` shows
each new test failing on release 1.3's RTL. Its IDs are release 1.3's.
Its top is laid out anew (`make r14-layout`) in release 1.3's die, pins and
pin order on release 1.2's routed partition, which the mends leave
unchanged. Release 2.1 is the 125 MHz grade with the same patch, its top
laid out anew on release 2.0's partition; the derivative's sources take the
patch too. Scan shift now leaves `scan_en` free at both levels and in the
hand-off SDCs, so its tree is timed against its 18 ns budget, and the
tester must change it at least 11.4 ns before the next rising edge
(11.35 ns on release 1.4, 10.94 ns on release 2.1, by flat timing; the
test note, section 6). The sign-off command gave SIGNOFF
PASS with the release bars at `layer_pair_spares`, `hitorg_r14` (setup
+0.689 ns, hold +0.036 ns), `layer_pair_g125` and `hitorg_g125` (+0.317 ns, +0.055 ns) in the working
build of that commit; the new tops' rows in runs/signoff.csv
were recorded by the same build. Every own check of release 1.3 passed on
release 1.4's top with its bad input: flat timing (+0.584 / +0.036 ns),
gate-level scan, reset and MBIST with release 1.3's IDs (7,239 and 7,462
cycles), the macro pin (208 of 212) and spill store pin (137 of 170)
campaigns, clock slew, IR, TopMetal2 spacing, cell count, the spare check
(55 groups, 5.28%, worst 286.3 um), channels and chains; `make handoff-release-1.4` wrote and checked its
views.
Every own check of release 2.0 passed on release 2.1's layouts with its bad
input, among them flat timing (+0.317 / +0.044 ns), the gate-level runs
(7,223 and 7,959 cycles, release 1.3's IDs), the spare checks (35 groups at
3.34% in the partition, 57 at 5.20% at the top), the cell area (406,513 of
at most 414,421 um2 at the top) and the phase report, and `make
handoff-release-2.1` wrote and checked its views. The released
configurations, whose constraints and configurations changed with
`scan_en` and the allowance, gave SIGNOFF PASS again in the same build.
No clean-clone `make signoff` has been run at this commit; later commits
change documents and records only.

![Release 1.4's routed top: the new top on release 1.2's partitions](runs/hitorg_r14.png)

**Release 3.0's first step, at commit 509bdfa (run R28).** It is release 1.3's function with 256
superstrips per layer (every 8-bit ID in range, every word of the 16 bucket
macros in use), at 117.6 MHz with every target of release 1.3, as a new
die at both levels (the specification, section 20). `make s256-src` applies
one patch, s256/s256.patch, over release 1.3's copy: NSS = 256, APB ID
0x4849_1003 and IDCODE 0x1048_5001 in the RTL and the model, the design
files of both levels, and the testbench's fault runs, whose traffic is
kept off the superstrips that hold an injected fault (DR-82). All twelve
testbench runs pass at both levels, with 99.7% / 99.3% of lines and
branches covered at the top and 100% in the partition, and 29 of 30 and 20
of 20 mutants caught at both levels (one known survivor each). The first
synthesis gave 22,593 cells per partition (run R01: 22,564) and 11,311 at
the top, and the released sizing rule gives a partition of 1,561.92 x
1,334.34 um and a die of 6,410.88 x 3,205.44 um, held by the derivative's
outline check, and the floorplan and scan check passes on the partition.
Both levels are placed in that outline (setup +0.050 ns and
+0.757 ns placed, against the -0.43 ns stop) and globally routed with no
overflow; the top is laid out against partition timing views whose port
arcs use the whole budget, and the partition's port budgets were derived
group by group from the trial, so that the top's side of every group is
within its budget at all four copies, placed and globally routed
(`make budget-split-s256`). Spares: 43 groups (2.93%) in the partition and
60 (5.74%) at the top. The early sign-off of both levels passes, and the
sign-off command's `rtl`, `equiv` and `structure` checks pass on both
stitched netlists. The derivative's RTL and testbench patch are final for
the layout: this commit is its RTL freeze. The released levels rebuild
byte-identical after the step's changes to shared scripts (105 of 105
files against run R27). Its sources now take release 1.4's mends, and its
twelve runs pass with the same coverage and mutant figures (run R29). The
second step (runs R29 and R30) routes the partition (`make s256-partition`)
and lays out the top on the routed partition's views in a build of its own
(`make s256-final`); its figures are given above.

![The derivative's placed top: the larger die, the strip's repeaters along the partitions, the packet logic near the inner corner](runs/hitorg_s256_placed.png)

**Release 2.0, the 125 MHz grade, at commit 5e1210e.** It is release
1.3's function laid out anew at both levels for `clk` at 8.000 ns, as a
drop-in die in release 1.3's outline and top pins (the specification,
section 19). Both SDCs take the period from `CLK_PERIOD` (default 8.503
ns, so the released levels rebuild byte-identical); the grade's flow
(`make g125-layout`) runs the released stages with a settings file per
level (g125/layer_pair.tcl, g125/hitorg.tcl) that keeps release 1.3's
partition die, core and pins and the top's die and pins, places the spare
groups with the logic ahead of legalization, holds the SRAM capture
registers in place and stops at -0.4 ns placed slack. No RTL change was
needed (no timing patch) and no exception, uncertainty, derate or port
delay changed; the partition's port budgets were derived again for 8.000
ns (section 19.6). `make signoff` from a clean clone of commit 5e1210e
(run R27, 226 minutes with the builds) gave SIGNOFF PASS with the release
bars and the record checks at all eight configurations, `layer_pair_g125`
(setup +0.187 ns, hold +0.058 ns) and `hitorg_g125` (+0.441 ns, +0.060
ns) among them, and 91 of its 92 steps passed; the one that failed is
release 1.2's listed partition spare check (DR-54). Every own check of
release 1.3 passed on the grade's layouts with its bad input failing: flat
timing at 8.000 ns (+0.441 / +0.058 ns), gate-level scan, reset and MBIST
from APB and TAP (7,238 and 7,959 cycles, IDs 0x4849_0003 and
0x3048_4001), clock slew (141 ps), IR (1.34% of 2%), TopMetal2 spacing,
channels, chain balance (0.20%), macro pin capture, the spare check at
both levels (35 groups within 174.7 um at 3.34%, 60 within 266.4 um at
5.76%), the cell area by kind against its bounds (53.68% of 54.0%; the
top 0.24% under release 1.2's), plus the period check and the outline
and pin check against release 1.3. `make handoff-release-2.0` wrote and
checked the grade's views in the same run. The released configurations
gave the figures of their rows in runs/signoff.csv. Nothing of the
sign-off command is pending (there is no tb/pending or signoff/pending).
Later commits add the port budget report (`make budget-split-g125`, a
report outside `make signoff`), the grade top's rows recorded again from
R27's build, and documents and run records.

![The 125 MHz grade's routed top](runs/hitorg_g125.png)

**Release 2.0's testbench step, at commit 59bca1e.** Release 1.3's
testbench hangs at exactly 8.000 ns: 20 ns and 100 ns are 2.5 and 12.5
`clk` periods there, so every `pclk` and `tck` edge meets two `clk` phases
only, and the paired-start search of run `mbist_tap` ends on the watchdog
(the design review, DR-68). One patch over release 1.3's copy,
g125/g125_bench.patch (now locked), runs `pclk` and `tck` 0.35% slow (20.07
and 100.35 ns, one `tck` period still five `pclk` periods), takes the
paired-start windows as fractions of the period and adds a passive phase
monitor; no check is removed or loosened and the model is unchanged. The
phase report (`make g125-phases`, three bad inputs in `make
g125-phases-bad`) shows the sampling edges reaching all 16 phase bins in
the crossing, reset and paired-start runs at both periods, against 2 of 16
before (runs R23 and R24).

**Release 1.3, at commit 11a1b78.** Release 1.3 adds STATUS bit 6
(`idle`, read only: the event sequencer's idle flag, the condition on which
an MBIST start is accepted) and new IDs (APB ID 0x4849_0003, TAP IDCODE
0x3048_4001), made in the metal and via layers of release 1.2's routed top
alone with six of its spare gates (the specification, section 18; the
integration notes, section 10.7). One patch over release 1.1's sources,
eco/idle_status/idle_status.patch, gives the RTL, model, testbench and
design file. Its synthesis against release 1.1's changes exactly four
register endpoints (`read_data_q[6]`, `prdata_q[6]`, `prdata_q[0]` and
`dr_q[28]`). One scripted stage, eco/idle_status/, names the release 1.2
nets that each new function reads, proves the edited cones equal to the
1.3 synthesis, puts an a21oi, a nor2, a nand2 and three inverters of groups
11 and 12 into service (each pin passing the spare stage's Metal2 access
test), rewires one a22oi input for `prdata_q[6]`, and routes the 17 changed
nets in two scratch sessions whose wiring is spliced in. Every other net
and every component stays byte-identical to release 1.2's DEF, every layer
below Metal1 is identical in the GDS, and nine wiring masks change (Metal1
to Metal5, Via1 to Via4). The partition is release 1.2's.

![Release 1.3's top: the spare groups in service (green) with lines to the flops that they feed, the other groups in red](runs/hitorg_idle_status.png)

`make signoff` from a clean checkout of commit 11a1b78 built every level,
the ECO, the spare stage and the gate edit and gave SIGNOFF PASS with the
release bars at `layer_pair`, `hitorg`, `hitorg_spill_count`,
`layer_pair_spares`, `hitorg_spares` and `hitorg_idle_status`, the record
checks against runs/signoff.csv included, in 113 minutes with the builds
(run R22). 58 of its 59 steps passed; the one that failed is release 1.2's
partition spare check, whose distance miss is listed below (DR-54). The
frozen check of `hitorg_idle_status` kept the ports, pins, pin order,
outline, placement, base layers, clock tree and the TopVia1 to TopMetal2
layers, with no exception, no cell added, moved, resized or removed and 17
nets rerouted. Timing, power and IR drop are release 1.2's (setup +0.738
ns, hold +0.067 ns); the slowest changed endpoint, `read_data_q[6]`, went
from 2.047 to 1.647 ns of setup slack. `make handoff` then built and
checked release 1.3's views with the spare table and the mask list. Nothing
of the sign-off command is pending (there is no tb/pending or
signoff/pending). Later commits change documents and run records only.

**Release 1.2, at commit 6871377,** adds 29 spare groups (551 cells) to
release 1.0's routed partition and 50 (950 cells) to release 1.1's routed
top, with no start cell moved, resized or removed and no start wire or via
changed (the specification, section 17; eco/spares/). `make
handoff-release-1.2` writes its views to `build/handoff_1.2/`.

**Release 1.1, at commit 409bcd9,** adds SPILL_COUNT at APB offset 0x068
and the new IDs (APB ID 0x4849_0002, TAP IDCODE 0x2048_4001) as a
functional ECO on release 1.0's routed top (the specification, section 16;
eco/spill_count/). **Release 1.0, at commit c469cf3,** is the first
release. Both are still built and checked by the same `make signoff`:
`hitorg.toml` and `hitorg_spill_count.toml` sign off their tops, their own
checks run on both tops, and `make handoff-release-1.0` and `make
handoff-release-1.1` write their views to `build/handoff_1.0/` and
`build/handoff_1.1/`. Releases 1.2 and 1.3 change none of the files that
their layouts are built from.

Closed: the specification, interface and review documents (findings DR-1 to
DR-67, of which DR-54 is the distance miss below); the page protocol models
in Murphi; the RTL at NSS = 168 and its self-checking testbench (twelve
runs, 99.7% of lines and 99.3% of branches covered at the top, 100% in the
partition, 96.7% (partition) and 100% (top) of mutants caught, the same on
release 1.3's patched copy); both levels through scan, clock tree, routing,
GDS and abstract views; the spill counter ECO (819 cells added, none
moved); the spare stage and its frozen tables (464 and 800 cells added, 29
and 50 nets rerouted, none moved, resized or removed); release 1.3's gate
edit (no cell added, moved, resized or removed, 17 nets rerouted, base
layers kept) with its cone lists, proof, endpoint timing and mask list; the
sign-off command at all six configurations; the spare check with its bad
inputs (one group removed, one input floating, and for release 1.3 a cell
in service that is missing or still tied), also in CI on a small generated
layout; the gate-level scan flush, scan capture with the BIST pins watched,
reset (the 332 spare flops held at 0) and MBIST checks on all four tops,
with the expected IDs and STATUS values of each and a STATUS read under
traffic; the capture test of the functional pins of all 17 macros with a
stuck-at count; flat timing, clock-tree slew at every pin, TopMetal2
spacing and IR drop with the levels added, on all four tops; the hand-off
views and their checks.

Closed for the 125 MHz grade (release 2.0): its locked limits and
testbench patch copied, the testbench for any `clk` period with its phase
monitor and phase report, both levels' design files at 8.000 ns, the period
as an SDC variable with its check, the fixed outline and pins with their
check, the spare groups placed with the logic, both layouts to GDS and
views with the sign-off command's PASS at both levels, every own check of
release 1.3 on the grade with its bad input, the cell area by kind with
its bounds, the hand-off target, the exit run (R27), and findings DR-68 to
DR-80 (DR-81 open).

Closed for the 256-superstrip derivative's first step (release 3.0, run
R28): its locked limits copied, the patched sources with the new IDs, the
testbench at NSS = 256 with its fault runs' guard and bad input, the
function checks at both levels, the outline derived from the first
synthesis with its check and bad input, both floorplans, placement and
global route at both levels, the partition budgets derived per group with
the top timed against them (the budget report and its bad input), the
early sign-off, the `rtl`, `equiv` and `structure` checks on the stitched
netlists, the released levels unchanged, and findings DR-82, DR-84,
DR-87 to DR-89 and DR-92. The die figures for the locked limits' goals are
the partition's 1,561.92 x 1,334.34 um (2,084,132 um2) and the top's
6,410.88 x 3,205.44 um bounding box (20,549,691 um2; the notched die is
15,412,268 um2).

Closed for releases 1.4 and 2.1 (run R29): the three mends with a test
each that fails on release 1.3's RTL and passes after the mend, the
crossing reasons true of each release's RTL, `scan_en` timed in scan shift
at both levels and in the hand-off SDCs with its settling time, the
unread-input allowance narrowed to bits 1, 2 and 5 to 31 in every top
configuration, release 1.4's top and the grade's top laid out anew and
signed off with the release bars, release 1.4's own checks, gate-level runs
and hand-off, and findings DR-94 to DR-99. The documents now also give the
read data of an access that ends with an error at `rst_n`, when `tck` may
stop, reset with `tck` stopped, a TAP start from a captured 1, the event of
a spill word, `tap_tdo` after `trst_n`, the start's hold under traffic,
STATUS during a run from release 1.3 on, and the road bound from an empty
pipeline.

Closed for the derivative's second step (release 3.0, run R30): both
routed levels signed off with the release bars, their rows in
runs/signoff.csv, the spare bounds met at both levels, the top's IR drop
within its share, every own check of release 1.3 on both levels with its
bad input (s256/own_checks.mk, s256/gates.mk), the hand-off of release 3.0
with its checks, and findings DR-83, DR-85 and DR-100 to DR-102.

Open, with the reason:

- No clean-clone `make signoff` has been run since the mends. The figures
  of releases 1.4 and 2.1 come from the working build at commit d367f78
  (run R29), and those of the derivative from the working build on the
  layouts of commit 63def6b (run R30), in which every sign-off run named
  above passed with the release bars. In run R29's build the released
  configurations were also signed off again under the changed constraints
  and configurations: `layer_pair`, `hitorg`, `hitorg_spill_count`,
  `hitorg_spares` and `hitorg_idle_status` gave SIGNOFF PASS with the
  release bars, after their timing figures were recorded again (`scan_en`
  adds timed endpoints and takes one exception away). The first run of
  `hitorg_spares` was killed by the kernel for memory, with three other
  top-level runs beside it, and passed when run again. `make signoff` now
  holds the derivative's stream too, after the grade's; it has not been
  run.
- Run R30 changes shared layout scripts, each change acting only where the
  derivative's settings ask for it. The released levels (the builds of
  releases 1.0 to 1.4 and of the grade) were rebuilt in a build of their
  own from commit a9764cf and equal those of run R29's working build
  (`make released-same`, 124 of 124 files, release 1.4's top among them;
  its bad input fails); they were not signed off again.
- Releases 1.4 and 2.1 keep the IDs of releases 1.3 and 2.0, so software
  cannot tell a mended part from an earlier one by its ID. The earlier
  releases keep the faults; the integration notes, section 12.2, give them
  as errata with their workarounds.
- A clk-side APB access now takes three more `pclk` cycles, still within
  the 16 that the interface specification gives; MBIST from APB takes 7,240
  cycles on release 1.4's RTL (release 1.3: 7,232). `held_q` in the TAP
  controller is the design's one register without a reset; the four-state
  reset check passes with it.
- All three new tops place their spare groups within 285 um and add one
  past 295 um, so their worst distances (286.3, 290.8 and 287.2 um) lie
  within 15 um of the 300 um bound; at 265 um each needed more than 6% of
  its cells.
- The derivative's exit run, one clean `make signoff` at every
  configuration (DR-86), has not been run. Its budget reports still read
  the trial's top, laid out against budget views of the partition, and
  were not repeated on the routed levels (DR-90).
- The derivative's top has 148 ps of clock slew at a `pclk` repeater
  (`clkrx_buf7983`) at the slow corner, 2 ps within the 150 ps limit, and
  its spare groups' worst distance is 286.2 um of 300 um. Its `scan_en`
  needs 13.2 ns of settling time, against 11.4 ns for releases 1.4 and
  2.1 (the test note, section 6).
- The derivative's own checks read the extraction of the top's record run;
  its release run's SPEF files are the same but for their date line.
- The derivative's reset budget window is narrow: the top's side at
  `u_pair0` moved between 3.32 and 4.29 ns from one placement to the next,
  while the partition allows 4.50 ns, and the budget is 4.4 ns (DR-91). The
  partition's hit inputs keep +0.050 ns placed under the hits' 6.0 ns.
- The derivative's top misses by 0.255 ns at global route in the flow's
  layout mode, its lockup latch into `u_pair3`'s `scan_in`, which no
  sign-off mode times at one period (DR-93).
- `make reference-tables-check`, which holds CI's reference tables to a
  routed build of the released layouts, is not in `make signoff`'s steps; a
  change that alters a released layout needs `make reference-tables` from a
  routed build, or CI runs on the old tables.
- The partition's port budgets at 8.000 ns were derived from each level's
  worst slack. Per port group (`make budget-split-g125` on R27's layouts,
  the specification, section 19.6) the top's side uses more than its
  budget on six groups at `u_pair3` (`mbist_cmd` 5.36 ns of 4.0, the
  sequence inputs 4.78 of 4.0, the bucket outputs 4.62 of 4.0, `rst_n`
  3.17 of 3.0, the spill outputs 4.11 of 4.0, `stall` 5.06 of 5.0), and
  for `mbist_cmd` no one budget meets both levels at every copy; the
  partition's own paths give the time back, so every crossing meets timing
  at both levels and flat. Releases 1.0 and 1.3 show the same on three
  groups. The
  top's flow does not time its side against the budgets (DR-81).
- `make signoff` peaks at 42.8 GB of the machine's 47 GB (R27), so CI
  cannot run beside it (DR-79).
- The grade's partition has +0.187 ns at its lockup latches into
  `scan_out` outside scan shift (DR-78), its least margin. In one earlier
  build the top's hit paths needed 5.27 ns of the 5.4 ns hit budget, under
  the 0.2 ns margin that release 1.0 kept; in R27 they need 5.17 ns,
  0.23 ns within it.
- The grade's spare groups are placed among the placed logic ahead of
  legalization, and at the top the clock tree and global route stages add a
  group beside any cell that their repair leaves more than 290 um from one;
  those groups come after the logic's placement. The top's share, 5.76%,
  is close to its 6% bound.
- The chain balance check reads the chain reports (the gate-level flush
  confirms the lengths), and the channel check measures widths only.
- In the grade's gate-level benches a falling `pclk` or `tck` edge meets a
  rising `clk` edge every 16.056 us, so a cycle count can be off by one;
  the hand-off's SDC check allows 2% of relative slack difference, which at
  the grade's small slacks is a few picoseconds.
- The grade's testbench keeps `pclk` and `tck` locked to each other (one
  `tck` period is five `pclk` periods), since the paired-start test places
  an APB write in `pclk` periods from a TAP update; their mutual phase is
  the one relation that it does not vary. Its clocks drift at one fixed
  offset, so a `clk` period in a ratio of small terms to 20.07 or 100.35 ns
  would again meet few phases (8.000 and 8.503 ns do not). TAP updates and
  reset releases are fewer events than phase bins and are reported without
  a bound: 14 of 16 bins for updates in the crossing runs at 8.000 ns, 15
  and 13 of 16 for `presetn` and `trst_n` releases (run R23; the design
  review, section 8).
- No fault simulator is installed, so the scan patterns' coverage is not
  known. The stuck-at faults on the macros' functional input pins stand in:
  208 of 212 in the partition and 137 of 170 at the spill store are seen at
  `scan_out` on all three tops, and every miss is a pin that a tie cell holds at
  the stuck value (test note, section 11).
- Not run: the kit's density rules (the block has no metal fill, which the
  chip adds), the kit's extra DRC rules at any level (the sign-off leaves
  them out at a release of over 10,000 cells), and a fault simulation of the
  logic behind the macro pins.
- SPILL_COUNT's bits above 16 and its wrap at 2^32 are checked only by the
  wrap run (`make spill-wrap`, in CI and `make signoff`), which presets the
  counter from a top around the testbench. The sign-off command's testbench
  may not reach inside the design, so its bench and mutants do not cover
  them, and no mutant of its draw falls in the counter (the design review,
  DR-48).
- The ECO adds 819 cells, over the plan's 300 to 600, because it copies each
  changed register's whole cone (the 32-bit read multiplexer among them)
  and repairs the new decode on the sign-off's extraction to keep release
  1.0's slack (DR-46, DR-47). The goals are set from the trials.
- The spill store's capture test needs the tester to hold `spill_ready`
  high through the capture pulses (test note, section 11.4).
- The SRAM model samples its inputs at the falling edge before each rising
  edge, since a zero-delay netlist simulation can update a register ahead
  of the macro's own clock branch (run R13). This holds because every macro
  input comes from a rising-edge register of the same clock.
- The partition misses the spare groups' 200 um bound at three buffers of
  release 1.0's placement: `load_slew6060` and `load_slew6035` (265 and
  262 um) in the east side channel beside the macro rows, which is 16.2 um
  wide and so narrower than a spare flop, and `clkbuf_4_1_0__00257_`
  (210 um) in the gap between two macros, whose Metal2 tracks are taken by
  the wires between the bands. No group can stand within their bound
  without moving them, which the release must not do. The partition's
  spare check (`make spare-check-layer_pair`) fails its distance item on
  them (3 of 19,659 logic cells beyond 200 um, worst 265.2 um at
  `load_slew6060`, then 262.3 um and 209.7 um) and stays in `make signoff`
  as a failing step, so that `make signoff` exits non-zero; its verdict
  names the step as the listed miss with that line of its report (the
  design review, DR-54; the specification, section 17.7). The top meets
  its 300 um bound (worst 298.3 um).
- Release 1.3 takes six cells out of groups 11 and 12, so the top no longer
  has a whole group within 300 um of every logic cell: 933 cells are beyond
  it (worst 554.3 um), and 312 beyond 300 um of a free `a21oi` or `inv_2`
  (worst 389.1 um); every other kind of spare is still within 298.3 um. The
  spare check (`make spare-check-idle`) reports these distances and does not
  bound them once cells are in service, since the bound holds at the
  groups' insertion (the design review, DR-66).
- Release 1.3's fix reroutes its nine old nets whole, so their old wiring
  on Metal4 and Metal5 goes too and nine of the thirteen wiring masks change,
  although the new wiring barely reaches Metal4. Keeping the untouched parts
  of those nets' routes would spare masks, and the stage does not try it.
- The gate-level pin fault campaigns (macro pins and spill store) are not in
  release 1.3's `gates-idle`, because the fix leaves that logic alone; they
  ran once on the 1.3 top (run R21, all faults as listed) and run on release
  1.2's netlists in every `make signoff`.
- A spare flop on a scan chain needs a clock, a reset and a scan-enable
  leaf, and a group holds two `buf_2` for splitting full leaves, so the
  third split takes the group's `buf_4` or another group's `buf_2`
  (integration notes, section 10.4). A spare flop put into service off the
  chains is not scanned.
- The block holds 98,710 placed instances and 3,154 spare cells in releases
  1.2 and 1.3 (98,710 in 1.1 and 98,336 in 1.0), 14.8% over the 86,000 of the
  requirement before the spares; nothing was padded or cut to reach a
  count.
- Duplicated code: the four partition instances in rtl/hitorg.sv, the
  harness code shared by the gate-level benches, the two GDS scripts, and
  in release 1.3's stage the scratch route's loop that holds every other
  net, the splice loop and the picture's drawing, which repeat the spare
  stage's. Sharing them would change release 1.2's stage scripts and so
  rebuild its layouts.

## Targets and results

The table gives each target of the requirements against the figure
measured for release 1.3 and for the 125 MHz grade, with the run that made
it (runs/README.rst). The grade's targets are the same but for the clock
(8.000 ns) and the throughput (69.0 Gb/s).
Release 1.3's sign-off figures come from R21 and were the same in R22;
release 1.2's come from R19, release 1.1's from R17 and release 1.0's from
R15, where they differ.

| Target | Specification | Measured, release 1.3 | Run | Measured, 125 MHz grade (2.0) | Run |
|---|---|---|---|---|---|
| Core clock, setup at slow corner, 5% OCV, 250 ps uncertainty | 117.6 MHz (8.503 ns) | +0.385 ns partition, +0.738 ns top, +0.738 ns flat (1.0 to 1.2: the same) | R21 | 125 MHz (8.000 ns): +0.187 ns partition, +0.441 ns top, +0.441 ns flat | R27 |
| Hold at fast corner, 50 ps uncertainty | >= 0 | +0.041 ns partition, +0.067 ns top, +0.067 ns flat (1.1 and 1.2: the same; 1.0: +0.063 ns top and flat) | R21 | +0.058 ns partition, +0.060 ns top, +0.058 ns flat | R27 |
| pclk, tck, scan shift | 50 MHz, 10 MHz, 25 MHz | met in all four modes | R21 | met in all four modes | R27 |
| Clock slew at every tree pin, each corner and mode | <= 150 ps | 143 ps top, 89 ps partition (slow corner, sign-off extraction), in all three releases | R19 | 141 ps top, 93 ps partition | R27 |
| Packet throughput | >= 64.9 Gb/s | 64.918 Gb/s | testbench run `workload`, R21 | 69.0 Gb/s (at least 69.0) | R27 |
| Road to packet, no backpressure | <= 9 cycles | 6 cycles | testbench run `workload`, R21 | 6 cycles | R27 |
| MBIST, all 17 macros, start to done | <= 12,000 cycles | 7,232 (APB), 7,697 (TAP) on release 1.3's RTL (1.0 to 1.2: 7,233 and 7,698); 7,224 (APB) and 7,462 (TAP) on all four final netlists | R21 | 7,240 (APB), 7,708 (TAP) on the RTL; 7,238 (APB), 7,959 (TAP) on the final netlist | R27 |
| IDCODE through the TAP, final netlist | returned | 0x30484001 (1.3), 0x20484001 (1.1 and 1.2), 0x10484001 (1.0); APB ID 0x48490003 (1.3) | R21, R19, R15 | 0x30484001; APB ID 0x48490003 | R27 |
| STATUS.idle, release 1.3 | 1 at rest after `rst_n`, 0 within traffic, a start after a read of 1 not rejected | as specified in the testbench runs `apb`, `resets`, `mbist_apb` and `mbist_tap`; on the final netlist 0x40 at rest, 0x46 after each MBIST run, 0x06 under traffic | R21 | as release 1.3 (same RTL) | R23 |
| SPILL_COUNT at 0x068 | exact at idle, within the port bounds, cleared by `rst_n` only, wraps at 2^32 | as specified, in the testbench runs `spill`, `resets`, `mbist_apb`, `apb`, `reset_all` and the wrap run | R17 | wrap run at 8.000 ns passes, bad input fails | R27 |
| Static IR drop per rail, levels added | <= 2% at 1.25 x max(full load, MBIST) | 1.24% worst sum (VDD, full load scaled to 353 mW: partition 0.06% + top 1.18%); 0.64% VSS at MBIST load, as in release 1.2 | R21 | 1.34% worst sum (VDD, full load at 125 MHz; MBIST 300.2 mW, full load 212.3 mW) | R27 |
| Size | about 86,000 placed + 17 macros | 98,710 placed (4 x 19,659 + 20,074, no fill or decap) and 3,154 spare cells (4 x 551 + 950), 17 macros | R19 | 99,411 placed (4 x 19,902 + 19,803) and 3,800 spare cells (4 x 665 + 1,140), 17 macros | R27 |
| Partition utilization | 53% | 53.5% with the spares (53.49% sign-off; 1.0: 53.04%) | R19 | 53.68% with the spares (358,007 um2, at most 363,800; 52.78% placed) | R27 |
| Top cell area with the spares | the grade: within release 1.2's plus 3% (414,421 um2) | 402,350 um2 (1.2 and 1.3) | R19 | 401,387 um2 (release 1.2 - 0.24%; 365,357 um2 placed) | R27 |
| Channels between partitions | <= 40 um | 39.84 um | R15 | 39.84 um | R27 |
| Scan chains | 16, within 5% | 16 of 1,010 to 1,019 flops (0.89%), 33 lockup latches, no spare flop on a chain, unchanged by release 1.3 (1.0: 1,010 to 1,012) | R19 | 16 of 1,012 to 1,014 flops (0.20%), no spare flop on a chain | R27 |
| TopMetal2 spacing (TM2.bR) | >= 5 um | 20 um narrowest beside a wide line | R19 | 20 um | R27 |
| Superstrips per layer | 128 to 256 | 168 | R01 | 168 | R01 |
| Partition die | 1,811,000 um2 at most | 1,491.84 x 1,213.38 um (1,810,169 um2) | R15 | the same, held by the outline check | R27 |
| Block die, 2:1 with the north-east quarter notched | 18,790,000 um2 at most (bounding box) | 6,128.64 x 3,064.32 um (18,780,114 um2), unchanged by the ECO, the spares and the metal-only fix | R21 | the same, with release 1.3's pins and pin order | R27 |
| ECO against release 1.0 | no start cell moved | 819 cells added, 445 removed, 0 resized, 0 moved, 2,085 nets rerouted | R17 | - | - |
| Spare groups, partition | complete group within 200 um of every logic cell, at most 3.5% | 29 groups, 551 cells, 2.80%; worst 265.2 um, 3 buffers over the bound (listed above) | R19 | 35 groups, 665 cells, 3.34%; worst 174.7 um | R27 |
| Spare groups, top | complete group within 300 um of every logic cell, at most 6% | 50 groups, 950 cells, 4.73%; worst 298.3 um in release 1.2; after release 1.3 48 groups whole, worst 554.3 um to a whole group (listed above) | R19, R21 | 60 groups, 1,140 cells, 5.76%; worst 266.4 um | R27 |
| Spares against releases 1.0 and 1.1 | no start cell moved, resized or removed, no start wire changed | 464 and 800 cells added, 0 moved, 0 resized, 0 removed, 29 and 50 nets rerouted (the tie nets), every routing layer's wires and vias kept | R19 | - | - |
| Metal-only fix against release 1.2 (1.3) | base layers kept, no cell removed, moved or resized | 0 cells added, moved, resized or removed, 17 nets rerouted, 6 spare cells in service; every layer below Metal1 identical, 9 of 13 wiring masks changed | R21 | - | - |

The 256-superstrip derivative (release 3.0) has release 1.3's targets.
Its first step ends at global route, so the table gives what the trial
measured (run R28), not sign-off figures.

| Target | Specification | Measured, derivative's trial | Run |
|---|---|---|---|
| Superstrips per layer | 128 to 256 | 256 | R28 |
| Testbench, coverage, mutants | 90% of lines and branches; 85% and 70% of the mutant draws | all 12 runs at both levels; 99.7% / 99.3% top, 100% / 100% partition; 29 of 30 and 20 of 20 at both levels | R28 |
| Packet throughput, road to packet, MBIST | >= 64.9 Gb/s, <= 9 cycles, <= 12,000 cycles | 64.918 Gb/s, 6 cycles, 7,232 (APB) and 7,697 (TAP) on the RTL | R28 |
| IDs on the RTL | APB 0x4849_1003, IDCODE 0x1048_5001 | as specified in every read of the testbench | R28 |
| Placed timing, slow corner, OCV and uncertainty | within about 5% of 8.503 ns (-0.43 ns) | +0.050 ns partition, +0.757 ns top (ideal clocks) | R28 |
| Global route | no overflow | none at either level | R28 |
| Partition port budgets | the top's side within its budget at every copy | every group at all four copies, placed and globally routed | R28 |
| Partition utilization | 53% | 50.1% at synthesis, 51.8% placed, 52.9% globally routed | R28 |
| Top cell area | within about 5% of release 1.2's (402,350 um2) | 404,276 um2 globally routed (+0.5%) | R28 |
| Outline | from 53% utilization at the first synthesis | partition 1,561.92 x 1,334.34 um, die 6,410.88 x 3,205.44 um, strip 248.4 um, channels 39.84 um | R28 |
| Spare groups | 200 / 300 um, at most 3.5% / 6% | 43 groups, 2.93% / 60 groups, 5.74% | R28 |
| Size | 54,000 and 28,000 placed cells at most | 28,735 and 21,009 cells globally routed with the spares (the block 135,949 and 17 macros) | R28 |

The routed derivative's figures below are those of the sign-off command
with the release bars and of the own checks (run R30).

| Target | Specification | Measured, release 3.0 | Run |
|---|---|---|---|
| Setup at the slow corner | >= 0 at 8.503 ns | +0.312 ns partition, +0.948 ns top, +0.771 ns flat | R30 |
| Hold at the fast corner | >= 0 | +0.044 ns partition, +0.046 ns top, +0.046 ns flat | R30 |
| `scan_en` in scan shift | 18 ns budget, timed | settles 13.15 ns before the next edge | R30 |
| Clock slew at every tree pin | <= 150 ps | 148 ps top, 93 ps partition (slow corner) | R30 |
| MBIST, start to done, final netlist | <= 12,000 cycles | 7,239 (APB), 7,462 (TAP) | R30 |
| IDs, final netlist | APB 0x4849_1003, IDCODE 0x1048_5001 | as specified | R30 |
| Power, workload | - | 50.6 mW partition, 243.6 mW block | R30 |
| IR drop | top share <= 1.1%, levels added <= 2% | 0.49% VDD, 0.39% VSS top; 0.86% worst sum at 1.25 x 308.1 mW (MBIST) | R30 |
| Spare groups | 200 / 300 um, at most 3.5% / 6% | 44 groups, 3.05%, worst 173.1 um / 53 groups, 5.05%, worst 286.2 um | R30 |
| Scan chains | 16, within 5% | 16 of 1,276 to 1,278 flops (0.16%) | R30 |
| Channels, TopMetal2 spacing | <= 40 um, >= 5 um | 39.84 um, 6.31 um | R30 |
| Size | 54,000 and 28,000 placed cells at most | 27,438 and 19,959 placed without fill and spares, 836 and 1,007 spare cells (the block 129,711 and 4,351, 17 macros) | R30 |

Releases 1.4 and 2.1 have the targets of release 1.3 and of the grade. The
table gives what the sign-off command and the own checks measured on their
new tops in run R29; the partitions' figures are those of releases 1.2 and
2.0, with the sign-off run again.

| Target | Specification | Release 1.4 | Release 2.1 | Run |
|---|---|---|---|---|
| Setup at the slow corner, top | >= 0 at 8.503 ns (1.4), 8.000 ns (2.1) | +0.689 ns (partition +0.385 ns) | +0.317 ns (partition +0.187 ns) | R29 |
| Hold at the fast corner, top | >= 0 | +0.036 ns (partition +0.041 ns) | +0.055 ns (partition +0.058 ns) | R29 |
| Flat timing, setup / hold | >= 0 | +0.584 / +0.036 ns | +0.317 / +0.044 ns | R29 |
| `spill_valid` with `spill_ready` low | offered without waiting for ready | 9 cycles after the spilling hit, held to the transfer | the same RTL | R29 |
| STATUS after a run | done and pass without busy | 0x0000_0046 at the first read | the same RTL | R29 |
| `scan_en` in scan shift | 18 ns budget, timed | settles 11.35 ns before the next edge | 10.94 ns |  R29 |
| MBIST, start to done | <= 12,000 cycles | 7,240 (APB), 7,697 (TAP) on the RTL; 7,239 and 7,462 on the final netlist | 7,248 (APB), 7,708 (TAP) on the RTL | R29 |
| IDs | unchanged | 0x4849_0003, IDCODE 0x3048_4001 on the final netlist | as release 2.0 | R29 |
| IR drop, top share | <= 1.1% | 0.74% | 0.69% | R29 |
| Top cell area with spares | the grade: within release 1.2's plus 3% (414,421 um2) | 397,878 um2 | 406,513 um2 | R29 |
| Spare groups, top | within 300 um, at most 6% | 55 groups, 5.28%, worst 286.3 um | 57 groups, 5.20%, worst 290.8 um | R29 |

The size counts every standard-cell instance of the routed layouts except
fill and decap cells, as the sign-off command counts placed cells: logic,
flops, clock trees, timing and hold buffers, port buffers, antenna diodes,
tie cells and lockup latches. `make cell-count` gives the split by kind
(runs/r15_closing_run.rst), `make cell-count-eco` that of release 1.1 and
`make cell-count-spares` that of release 1.2, with the spare cells as a kind
of their own. For the grade, `make cell-area-g125` gives the cell area by
kind at placement and at the end of both levels and bounds it
(runs/r27_g125_exit.rst).

## Building and testing

The tools that the project needs are the sign-off command `signoff`, a
synthesis tool, a place-and-route tool, a simulator and an equivalence
checker; tools/README.rst names them with their versions and says which one
runs each step. The IHP SG13G2 kit is expected in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL, and beside them its lock, design and bench checks on
release 1.1's and release 1.3's patched copies and its lock and design
checks of release 1.2's two configurations, with the counter's wrap run and
its bad input; its lock, design and bench checks of release 1.4, beside the
new tests on release 1.3's RTL (`make r14-tests-before`) and their bad
input; its lock, design and bench checks of the 125 MHz grade's and of the
derivative's two configurations; the spare check on a small
generated layout and its two bad copies; the verdict of a whole sign-off
run on seven small runs, six of which must fail; takes the partition through
placement, proves the placed netlist equal to the RTL and holds it to the
floorplan and scan targets; and runs the sign-off command's early checks of
both levels of release 1.0, of the grade (with its period check and bad
inputs) and of the derivative (with the derivative's partition proof and
its outline check and bad input). The released top levels' early checks
take the released partitions' views, and the grade's floorplans release
1.2's partition and release 1.3's top die and pins, from committed tables
under tests/cases/reference/, which `make reference-tables` writes from a
routed build (run R27's) and `make reference-tables-check` holds to one
(with `-bad`), so CI routes no released layout. CI took 16 minutes (962 s)
on a fresh clone of the two commits that made this change, before the
derivative's steps were added (38.5 minutes before it, and 40 minutes at
commit 4af9a41). With the derivative's steps it passed in 23 minutes
(1,356 s) on a fresh clone of commit 9608a9b, with nothing beside it. With
release 1.4's steps it passed in 49 minutes on a fresh clone of commit
e511968, with three sign-off runs and the gate-level runs of run R29 beside
it on the machine, and in 29 minutes (1,748 s) on a fresh clone of commit
6bcfdbb with nothing beside it. With the derivative's second step it passed
in 31 minutes (1,859 s) on a fresh clone of commit dc881c5, with a rebuild
of the released layouts beside it, and in 31 minutes (1,844 s) on a fresh
clone of commit f99f47d with nothing beside it; the one commit after it
changes this README only.

| Command | What it builds |
|---|---|
| `make layer_pair` | the partition to GDS, its LEF and a Liberty view per corner |
| `make hitorg` | the top level to GDS on the partition's views |
| `make eco-spill_count` | release 1.1: the patched copy, its synthesis, and the ECO on release 1.0's routed top to GDS |
| `make spares` | release 1.2: the spare stage on release 1.0's routed partition and release 1.1's routed top, to GDS, LEF and the partition's Liberty views |
| `make r14-src` | release 1.4: release 1.3's copy with the mends of r14/mends.patch (RTL, testbench, design file) |
| `make r14-tests-before`, `make r14-tests-before-bad` | release 1.4's new tests on release 1.3's RTL, where each must fail with its message, and the same on release 1.4's RTL as the bad input |
| `make r14-layout` | release 1.4's top from synthesis to GDS, abstract and timing views in `build/r14/layout/`, on release 1.2's partition with release 1.3's die and pins (`R14_STAGES=...` for some stages) |
| `make signoff-hitorg_r14` | the sign-off command on release 1.4's top with the release bars |
| `make flat-timing-r14`, `make gates-r14` and the rest of `OWN_CHECKS_R14` | release 1.3's own checks on release 1.4's top (r14/own_checks.mk), each with its `-bad` target |
| `make handoff-release-1.4` | after release 1.4's sign-off: its views, SDCs and spare tables in `build/handoff_1.4/`, with their checks |
| `make g125-src` | release 2.1: the grade's patched testbench and design files at 8.000 ns, over release 1.4's copy |
| `make g125-phases`, `make g125-phases-bad` | the grade's phase report: five bench runs (grade and release 1.3 at 8.000 and 8.503 ns) and `build/g125/phases.rst`, and its three bad inputs |
| `make signoff-hitorg_g125-function`, `make signoff-layer_pair_g125-function` | the sign-off command's lock, design, bench, coverage and mutants checks of the grade at each level |
| `make g125-layout` | release 2.1: both grade levels from synthesis to GDS, abstract, Liberty views and the top's views at 8.000 ns, in `build/g125/layout/` (`G125_STAGES=...` for some stages) |
| `make signoff-layer_pair_g125`, `make signoff-hitorg_g125` | the sign-off command on the grade's levels, with the release bars while the grade has no row in tb/pending |
| `make g125-period-check`, `make g125-outline-check` | the grade's period check of every sign-off mode and its outline, pin and pin order check against release 1.3 (`-bad` for the bad inputs) |
| `make flat-timing-g125`, `make gates-g125` and the rest of `OWN_CHECKS_G125` | release 1.3's own checks on the grade's layouts (g125/own_checks.mk), each with its `-bad` target |
| `make handoff-release-2.1` | after the grade's sign-off: the grade's views, SDCs at 8.000 ns and spare tables in `build/handoff_2.1/`, with their checks |
| `make s256-src` | release 3.0: the derivative's patched sources, testbench and design files at NSS = 256, over release 1.4's copy |
| `make signoff-hitorg_s256-function`, `make signoff-layer_pair_s256-function` | the sign-off command's lock, design, bench, coverage and mutants checks of the derivative at each level |
| `make s256-partition`, `make s256-final` | the derivative's partition to GDS, abstract and timing views, and its top in `build/s256/final/` on the routed partition's views |
| `make s256-layout` | the derivative's levels in `build/s256/layout/` (`S256_STAGES=...` for the stages), the top against the partition's trial LEF and budget views |
| `make s256-trial` | the derivative's first step: both levels through global route, `budget-split-s256` placed and routed, `early-layer_pair_s256`, `early-hitorg_s256`, the partition's proof, `s256-outline-check` (`-bad`), `paths-s256` and `pictures-s256` |
| `make signoff-layer_pair_s256`, `make signoff-hitorg_s256` | the sign-off command on the derivative's routed levels, with the release bars while nothing is pending |
| `make flat-timing-s256`, `make gates-s256` and the rest of `OWN_CHECKS_S256` and `GATE_CHECKS_S256` | release 1.3's own checks on the derivative's layouts (s256/own_checks.mk, s256/gates.mk), each with its `-bad` target |
| `make handoff-release-3.0` | after the derivative's sign-off: its views, SDCs and spare tables in `build/handoff_3.0/`, with their checks |
| `make pictures-s256-routed` | the pictures of both routed derivative levels under runs/ |
| `make budget-split-s256`, `make budget-split-s256-bad` | the derivative's budget report (`S256_SPLIT_STAGE=7_grt` for global route) and its bad input |
| `make s256-fault-guard-bad` | the derivative's fault runs on a testbench copy whose traffic reaches the faulted superstrips, which must fail |
| `make released-same SAME_REFERENCE=...` | the released levels' netlists, DEF, SPEF, Liberty, LEF and GDS compared with another build's (`-bad` for the bad input) |
| `make reference-tables`, `make reference-tables-check` | CI's reference tables written from, or held to, a routed build of the released layouts |
| `make idle-status` | release 1.3: the patched copy, its synthesis and cone list, and the metal-only gate edit of release 1.2's routed top to GDS, LEF and the spare table |
| `make signoff` | every level from the checkout, the ECO, the spare stage, the gate edit, release 1.4's top, the grade's and the derivative's layouts, the sign-off command on `layer_pair`, `hitorg`, `hitorg_spill_count`, `layer_pair_spares`, `hitorg_spares`, `hitorg_idle_status`, `hitorg_r14`, `layer_pair_g125`, `hitorg_g125`, `layer_pair_s256` and `hitorg_s256` (with the release bars while nothing is pending), release 1.4's own checks and hand-off in release 1.3's stream, the spare checks, the mask list and the own checks on all six tops with their bad inputs, in four streams (1.0 and 1.1, 1.2, 1.3, the grade with its phase report and hand-off followed by the derivative with its hand-off) and three of gate-level runs; every line that a step prints starts with the step's name, and a `-bad` step's FAIL and ERROR lines are its bad inputs' failures, which it demands; a summary in `build/signoff/summary.txt` and the verdict in `build/signoff/verdict.txt`, which names each failed step and gives a listed miss (flow/checks/listed_misses.txt) with its figure; it exits non-zero while any step fails, the listed miss DR-54 included |
| `make handoff` | after `make signoff`: release 1.3's hand-off views, spare table with the cells in service and mask list in `build/handoff/` and their checks (`make handoff-release-1.2`, `-1.1` and `-1.0` for the earlier releases') |
| `make budget-split-g125` | after `make signoff`: the report of the grade partition's port budgets against the slack alone and across the edge, per port group (specification, section 19.6); `make budget-split` on release 1.0's levels or, with the `CHECKS_*` variables, any other |
| `make gates`, `make gates-eco`, `make gates-spares`, `make gates-idle` | gate-level scan flush, scan capture, reset and MBIST simulations of release 1.0's, 1.1's, 1.2's and 1.3's final netlists (macro pin campaigns on 1.0 to 1.2) |
| `make spare-check-layer_pair`, `make spare-check-hitorg` | the spare check of release 1.2's levels (`-bad` for the bad inputs, `spare-check-fixture` on a generated layout) |
| `make spare-check-idle`, `make mask-list`, `make idle-timing-signoff` | release 1.3's spare check with the cells in service, its mask list against release 1.2 (`-bad` for the bad inputs) and the endpoints' timing before and after |
| `make spare-tables`, `make pictures-spares` | the spare table under doc/generated/ and the pictures of both 1.2 levels under runs/ |
| `make pictures-idle` | the picture of release 1.3's top with the groups in service under runs/ |
| `make spill-wrap` | release 1.1's testbench across the counter's wrap at 2^32 |
| `make tables` | the floorplan, pin and chain tables under doc/generated/ |
| `make model` | the page-protocol models (Murphi, outside CI) |
| `make pictures` | the layout pictures under runs/ |

Every stage writes one checkpoint under `build/LEVEL/` and reruns only when
the content of its inputs changes.
