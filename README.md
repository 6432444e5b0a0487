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

**Release 1.1, at commit 409bcd9.** Release 1.1 adds one read-only register,
SPILL_COUNT at APB offset 0x068 (spill words written into the spill store
since `rst_n`), and marks the revision (APB ID 0x4849_0002, TAP IDCODE
0x2048_4001). It is made as a functional ECO on release 1.0's routed top
(the specification, section 16): the change is one patch, eco/spill_count/,
that make applies to a copy of the RTL, model, testbench and design file;
flow/eco/cones.py finds the 80 changed endpoints by a proof; and
eco/spill_count/eco.tcl copies their cones and 32 new scan flops into the
routed database with every start cell locked. The partition is release
1.0's. `make signoff` from a clean checkout of commit 409bcd9 built every level,
ran the ECO and gave SIGNOFF PASS with the release bars at `layer_pair`,
`hitorg` (release 1.0's top) and `hitorg_spill_count` (release 1.1's top),
the record checks against runs/signoff.csv included, and every own check
and bad input passed on both tops: 26 steps in 74 minutes (run R18). The
first two levels' lock check had no locked copy beside that clone and was
not applicable; it passed there on its own afterwards, and CI runs it at
every landing. `make handoff` then built and checked release 1.1's views.
Nothing is pending (there is no tb/pending or signoff/pending). Later
commits change documents and run records only.

**Release 1.0, at commit c469cf3,** is still built and checked by the same
`make signoff`: its RTL, testbench and design file are locked and
unchanged, its layout scripts are unchanged (the own checks and hand-off
only take the top's folder as a variable now), `hitorg.toml` signs off its
top, and `make handoff-release-1.0` writes its views to
`build/handoff_1.0/`.

Closed: the specification, interface and review documents (findings DR-1 to
DR-48, none open); the page protocol models in Murphi; the RTL at NSS = 168
and its self-checking testbench (twelve runs, 99.7% of lines and 99.3% of
branches covered at the top in both releases, 100% in the partition, 96.7%
(partition) and 100% (top) of mutants caught); both levels through scan,
clock tree, routing, GDS and abstract views; the ECO and its frozen table
against release 1.0 (819 cells added, none moved); the sign-off command at
all three configurations; the gate-level scan flush, scan capture with the
BIST pins watched, reset and MBIST checks on both tops, with the expected
IDs of each; the capture test of the functional pins of all 17 macros with
a stuck-at count; flat timing, clock-tree slew at every pin, TopMetal2
spacing and IR drop with the levels added, on both tops; the hand-off views
and their checks.

Open, with the reason:

- No fault simulator is installed, so the scan patterns' coverage is not
  known. The stuck-at faults on the macros' functional input pins stand in:
  208 of 212 in the partition and 137 of 170 at the spill store are seen at
  `scan_out` on both tops, and every miss is a pin that a tie cell holds at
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
- The block holds 98,710 placed instances in release 1.1 (98,336 in 1.0),
  14.8% over the 86,000 of the requirement; nothing was padded or cut to
  reach a count.
- Duplicated code: the four partition instances in rtl/hitorg.sv, the
  harness code shared by the gate-level benches, and the two GDS scripts.

## Targets and results

The table gives each target of the requirements against the figure
measured for release 1.1, with the run that made it (runs/README.rst).
Release 1.1's sign-off figures come from R17 and were the same in R18;
release 1.0's, where they differ, are from R15.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner, 5% OCV, 250 ps uncertainty | 117.6 MHz (8.503 ns) | +0.385 ns partition, +0.738 ns top, +0.738 ns flat (1.0: the same) | R17 |
| Hold at fast corner, 50 ps uncertainty | >= 0 | +0.041 ns partition, +0.067 ns top, +0.067 ns flat (1.0: +0.063 ns top and flat) | R17 |
| pclk, tck, scan shift | 50 MHz, 10 MHz, 25 MHz | met in all four modes | R17 |
| Clock slew at every tree pin, each corner and mode | <= 150 ps | 143 ps top, 89 ps partition (slow corner, sign-off extraction) | R17 |
| Packet throughput | >= 64.9 Gb/s | 64.918 Gb/s | testbench run `workload`, R17 |
| Road to packet, no backpressure | <= 9 cycles | 6 cycles | testbench run `workload`, R17 |
| MBIST, all 17 macros, start to done | <= 12,000 cycles | 7,233 (APB), 7,698 (TAP) on RTL; 7,224 (APB) and 7,462 (TAP) on both final netlists | R17 |
| IDCODE through the TAP, final netlist | returned | 0x20484001 (1.1), 0x10484001 (1.0) | R17, R15 |
| SPILL_COUNT at 0x068 | exact at idle, within the port bounds, cleared by `rst_n` only, wraps at 2^32 | as specified, in the testbench runs `spill`, `resets`, `mbist_apb`, `apb`, `reset_all` and the wrap run | R17 |
| Static IR drop per rail, levels added | <= 2% at 1.25 x max(full load, MBIST) | 1.25% worst sum (VDD, full load scaled to 353 mW: partition 0.06% + top 1.19%); 0.64% VSS at MBIST load | R17 |
| Size | about 86,000 placed + 17 macros | 98,710 placed (4 x 19,659 + 20,074, no fill or decap), 17 macros | R17 |
| Partition utilization | 53% | 53.0% (53.04% sign-off) | R15 |
| Channels between partitions | <= 40 um | 39.84 um | R15 |
| Scan chains | 16, within 5% | 16 of 1,010 to 1,019 flops (0.89%), 33 lockup latches (1.0: 1,010 to 1,012) | R17 |
| TopMetal2 spacing (TM2.bR) | >= 5 um | 20 um narrowest beside a wide line | R17 |
| Superstrips per layer | 128 to 256 | 168 | R01 |
| Partition die | 1,811,000 um2 at most | 1,491.84 x 1,213.38 um (1,810,169 um2) | R15 |
| Block die, 2:1 with the north-east quarter notched | 18,790,000 um2 at most (bounding box) | 6,128.64 x 3,064.32 um (18,780,114 um2), unchanged by the ECO | R17 |
| ECO against release 1.0 | no start cell moved | 819 cells added, 445 removed, 0 resized, 0 moved, 2,085 nets rerouted | R17 |

The size counts every standard-cell instance of the routed layouts except
fill and decap cells, as the sign-off command counts placed cells: logic,
flops, clock trees, timing and hold buffers, port buffers, antenna diodes,
tie cells and lockup latches. `make cell-count` gives the split by kind
(runs/r15_closing_run.rst), and `make cell-count-eco` that of release 1.1.

## Building and testing

The tools that the project needs are the sign-off command `signoff`, a
synthesis tool, a place-and-route tool, a simulator and an equivalence
checker; tools/README.rst names them with their versions and says which one
runs each step. The IHP SG13G2 kit is expected in `$PDK_ROOT/ihp-sg13g2`.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL, and its lock, design and bench checks on release 1.1's
patched copy, with the counter's wrap run and its bad input; takes the
partition through placement and proves the placed netlist equal to the
RTL, holds the placed partition to the floorplan and scan targets, and runs
the sign-off command's early checks of both levels' constraints. It took
11 minutes on a fresh clone of commit 5b5b95a.

| Command | What it builds |
|---|---|
| `make layer_pair` | the partition to GDS, its LEF and a Liberty view per corner |
| `make hitorg` | the top level to GDS on the partition's views |
| `make eco-spill_count` | release 1.1: the patched copy, its synthesis, and the ECO on release 1.0's routed top to GDS |
| `make signoff` | every level from the checkout and the ECO, the sign-off command on `layer_pair`, `hitorg` and `hitorg_spill_count` (with the release bars while nothing is pending), and the own checks on both tops with their bad inputs; a summary in `build/signoff/summary.txt` |
| `make handoff` | after `make signoff`: release 1.1's hand-off views in `build/handoff/` and their checks (`make handoff-release-1.0` for release 1.0's) |
| `make gates`, `make gates-eco` | gate-level scan flush, scan capture, reset, MBIST and macro pin simulations of release 1.0's and release 1.1's final netlists |
| `make spill-wrap` | release 1.1's testbench across the counter's wrap at 2^32 |
| `make tables` | the floorplan, pin and chain tables under doc/generated/ |
| `make model` | the page-protocol models (Murphi, outside CI) |
| `make pictures` | the layout pictures under runs/ |

Every stage writes one checkpoint under `build/LEVEL/` and reruns only when
the content of its inputs changes.
