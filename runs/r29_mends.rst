================================================================
R29 Releases 1.4 and 2.1: spill, busy and reset mends, scan_en
================================================================

Release 1.3's top had three faults at its ports and two eased sign-off
checks (the design review, DR-94 to DR-99). Release 1.4 is release 1.3's
copy with one patch, r14/mends.patch, and a new top layout on release 1.2's
partition; release 2.1 is the 125 MHz grade with the same patch and a new
top layout on release 2.0's partition; the derivative's sources take it
too. The runs below are those of the working build at commit d367f78, the
last commit that changes a layout script, constraint, sign-off
configuration or check; later commits change documents and records only.
No clean-clone ``make signoff`` ran in this record.

1 Causes and mends
==================

- ``spill_valid`` waited for ``spill_ready``: the spill store's read side
  advanced only on the registered ``spill_ready``. It now reads and advances
  while the output buffer's second entry is free (``advance =
  ~extra_valid_q``), whatever ``spill_ready`` does. With ``spill_ready`` low,
  ``spill_valid`` rises 9 cycles after the spilling hit.
- STATUS showed busy beside done and pass or beside start_rejected: a
  pclk-side flag set by the start's acknowledge held busy until the next
  STATUS read. The flag is gone; the ``clk`` side sets busy the cycle after
  it serves a start, before the acknowledge returns.
- ``rst_n`` could clear the APB answer and the TAP's status copy while the
  other domain sampled them. The ``pclk`` side now gives the answer three
  edges after the synchronized acknowledge, and the error if the ``clk``
  reset shows in that time; ``held_q`` is not reset and loads only while
  the ``tck`` side cannot copy it.
- ``scan_en`` was held by case analysis in every sign-off mode. Scan shift
  now leaves it free at both levels and in the hand-off SDCs.
- The ``unread_input`` allowance named all of ``apb_pwdata``. Every top
  configuration now names bits 1, 2 and 5 to 31.

Each new test fails on release 1.3's RTL (``make r14-tests-before``, also
in CI, with its bad input on the mended RTL):

.. code-block:: text

   ERROR 687227.214 ns: spill_valid still low 400 cycles after a spilling hit with spill_ready low (latency limit 28)
   ERROR 755476.544 ns: spill_ready only while spill_valid is high: traffic did not drain within 8000 cycles
   ERROR 294233.300 ns: STATUS 00000047 at the first read 9000 cycles after a start at rest, expected done and pass without busy
   ERROR 320473.300 ns: STATUS 00000011 at the first read 3000 cycles after a rejected start, expected start_rejected without busy
   ERROR 383993.300 ns: STATUS 0000004f after a run with a late start 80 cycles before its end, expected done, pass and start_ignored without busy
   [r14] every new test failed on build/r14/fixtures/before.json

2 What the first runs found
===========================

Release 1.4's first sign-off run failed three checks, each mended before
the runs of section 3:

- ``frozen``: the configuration, copied from release 1.3's, froze against
  release 1.2's layout. It now keeps release 1.3's ports, pins, pin order
  and outline.
- ``crossings``: with ``scan_en`` free, scan shift's data inputs reached D
  pins without a clock (1,019 unlisted crossings). Every top configuration
  lists them for scan shift (DR-99).
- ``electrical``: 308.2 fF on the net from ``u_pair0/spill_data[6]`` (at
  most 300 fF), where the flow's routed estimate was 0.27 pF. The top's
  repair on the global routes keeps a 20% capacitance margin
  (``flow(cap_margin_routed)``).

The tops' spare shares were over 6% at the 265 um reach (release 1.4 on
release 1.3's RTL 6.74%, the grade 6.06%, the derivative 6.01%); all three
now place groups within 285 um and add one past 295 um. The gate-level
spill store patterns failed their cone check on the mended netlists until
they took the new read side, and on the grade's netlist, whose ``B_DOUT``
bits reach their capture flops through two inverters, until the trace
followed inverter pairs.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS layer_pair_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hitorg_r14: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS layer_pair_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hitorg_g125: 31 passed; not applicable: frozen, rebuilt, faults

All ran with ``--release``. The two new tops were first run with
``--record``, which wrote their rows in runs/signoff.csv. The partitions'
layouts are unchanged; ``--only constrained --record`` renewed their timed
endpoints (40,252 to 43,726, ``scan_en`` now timed in shift).

==============================  ====================  ====================
Figure (R29)                    hitorg_r14            hitorg_g125
==============================  ====================  ====================
setup slack, slow               +0.689 ns             +0.317 ns
hold slack, fast                +0.036 ns             +0.055 ns
flat, setup / hold              +0.584 / +0.036 ns    +0.317 / +0.044 ns
cell area                       397,878 um2           406,513 um2
placed cells                    20,828                21,920
power                           198.2 mW              210.6 mW
IR drop, top                    0.74%                 0.69%
timed endpoints                 53,559                53,559
spare groups                    55 (5.28%)            57 (5.20%)
worst spare distance            286.3 um              290.8 um
==============================  ====================  ====================

Release 1.3's top had +0.738 ns and +0.067 ns (R21), release 2.0's +0.441
ns and +0.060 ns (R27). Coverage is 99.69% of lines and 99.07% of branches
at both tops, and 29 of 30 and 20 of 20 mutants are caught (the survivor is
``mbist_collar.sv`` ``expect_q``, as before).

4 Own checks
============

Release 1.3's own checks ran on release 1.4's top with release 1.2's
partition, each with its bad input failing as it must:

=====================================  ===================================================
Check                                  Release 1.4 (R29)
=====================================  ===================================================
flat timing, setup / hold              +0.584 ns (scan capture, slow) / +0.036 ns (fast)
gate-level scan flush and capture      both pass on the 16 chains at their reported lengths
gate-level four-state reset             passes, the spare flops held at 0
gate-level MBIST                       7,239 cycles (APB), 7,462 (TAP); 0x4849_0003, 0x3048_4001
macro pin faults                       208 of 212 seen at scan_out, the 4 misses tied
spill store pin faults                 137 of 170 seen, every miss a tied pin
clock slew                             127 ps top, 89 ps partition (slow), at most 150 ps
IR drop, levels added                  1.373% (VDD, full load), 0.593% (VSS, MBIST), at most 2%
TopMetal2 spacing                      20 um narrowest beside a wide line
spare check, top                       55 groups, 1,045 cells, 5.28%, worst 286.3 um
channels                               39.84 um
chain balance                          16 of 1,012 to 1,013 flops (0.10%)
cell count                             98,419 placed (4 x 19,659 + 19,783), 3,249 spares
hand-off                               ``make handoff-release-1.4`` wrote and checked its views
=====================================  ===================================================

The grade's own checks of release 2.0 ran on release 2.1's layouts, each
with its bad input: the period and outline checks against release 1.3, the
partition's floorplan check, flat timing (+0.317 / +0.044 ns), TopMetal2
spacing (20 um), IR (1.208% VDD at full load, 0.633% VSS at MBIST), clock
slew (123 ps top, 93 ps partition), the cell area by kind (358,007 um2 of at
most 363,800 in the partition, 406,513 um2 of at most 414,421 at the top),
the spare checks (35 groups, 3.34%, worst 174.7 um; 57 groups, 5.20%,
worst 290.8 um), channels (39.84 um), chain balance (0.10%), the wrap run
and the gate-level runs (7,223 cycles from APB, 7,959 from the TAP, IDs
0x4849_0003 and 0x3048_4001, 208 of 212 and 137 of 170 pin faults seen).
``make handoff-release-2.1`` wrote and checked release 2.1's views.


5 scan_en
=========

Flat timing in scan shift on release 1.4 (sign-off extraction) gives the
tester's settling time:

.. code-block:: text

   scan_en setup slack 10.653 ns at u_packet_assembly.u_e5_gate.u_cell/SCE
   scan_en hold slack 1.980 ns at u_spill_arbiter.spare_data_q[2][14]$_DFFE_PP0P_/SCE
   scan_en settling time 11.347 ns before the next rising edge

At the fast corner the hold slack is +0.656 ns. Release 2.1's top needs
10.941 ns (setup slack +11.059 ns at ``u_spill_arbiter.created_tag_q[0][3]``,
hold slack +0.512 ns at the fast corner). The test note asks for 11.4 ns
before the next edge, and for no change before the edge itself.

6 The derivative
================

The derivative's sources take the patch (``make s256-src``), and its
twelve runs pass with the same coverage and mutant figures. Its partition
was routed (``make s256-partition``) and its top laid out on the routed
partition's views (``make s256-final``) with the spare reach of section 2:

.. code-block:: text

   SIGNOFF PASS layer_pair_s256: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL hitorg_s256 (not signed off): 29 passed; failed: ir; not applicable: frozen, rebuilt, faults, record
           fail drop/VDD: 1.6467 % (at most 1.1), 19.8 mV at rebuffer8868 (150.22, 7.058)
           fail drop/VSS: 1.4983 % (at most 1.1), 18 mV at rebuffer8543 (252.94, 10.982)

The partition's run had the release bars (setup +0.313 ns, hold +0.045
ns). The top's run had ``--record`` alone, and its figures were not kept:
its power is 244 mW against release 1.4's 198 mW, and the drop peaks in the
south band under ``u_pair0``. Its run with the release bars was not
started. The partition's spare check fails at five output port buffers in
its north-west corner (``output3252`` at 327.4 um of 200 um), which the
flow's group placement did not count among its served points.

7 Released configurations
=========================

The constraints and the top configurations changed for every release, so
the released configurations ran again in the same build. Their layouts
are unchanged. First ``--only structure,crossings,slack,constrained,
exceptions,sdc,electrical,clocks --record`` renewed their timing figures:
the timed endpoints rise (``hitorg`` 49,570 to 53,274, the other tops 49,954
to 53,690, the partition 40,252 to 43,726), and each top has one exception
fewer (28 to 27), the case analysis on ``scan_en`` in shift. Then each ran
whole with the release bars:

.. code-block:: text

   SIGNOFF PASS layer_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hitorg: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS hitorg_spill_count: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS hitorg_idle_status: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS hitorg_spares: 32 passed; not applicable: rebuilt, faults

8 Not run or open
=================

- No clean-clone ``make signoff`` ran; every figure here comes from the
  working build, whose layouts were built once from the commits named in
  the first section.
- The derivative's top misses its IR drop share, and its partition the
  spare distance bound (section 6); its own checks, hand-off and exit run
  were not run.
- The first run of ``hitorg_spares`` was killed by the kernel for memory,
  with three other top-level runs beside it; it was run again alone.
- CI passed on a fresh clone of commit e511968 in 49 minutes with the
  runs above beside it, and on a fresh clone of commit 6bcfdbb in 29
  minutes (1,748 s) alone.
- Releases 1.4 and 2.1 keep the earlier IDs (the integration notes,
  section 12).
