=====================================
R21 STATUS.idle in metal, release 1.3
=====================================

Release 1.3 adds STATUS bit 6 (idle) and the IDs 0x4849_0003 and
0x3048_4001 in the metal and via layers of release 1.2's routed top, with
six of its spare gates (the specification, section 18). The trials and the
record run below ran on the build of run R19, whose release 1.2 layouts the
stage reads, with the stage at commits e752373 to 57778ea. The
configuration ``hitorg_idle_status`` then ran with ``--record`` and its rows
of runs/signoff.csv were committed as 67e515a. The picture
runs/hitorg_idle_status.png is drawn from this layout by ``make
pictures-idle`` (eco/idle_status/picture.py): the groups in service are
green, with a line to each flop that they feed.

1 Cones
=======

The cone comparison of release 1.1's synthesis with the 1.3 synthesis found
exactly the four planned endpoints, and the same four changed between the
1.2 and 1.3 layout netlists, every other endpoint proved unchanged.

.. code-block:: text

   endpoints          12802 old, 12802 new      (synthesis, make cones-idle_status)
   changed endpoints  4
   new endpoints      0
   new registers      0
   endpoints          20701 old, 20701 new      (layouts, make idle-layout-cones)
   changed endpoints  4
     u_apb_registers.prdata_q[0]$_DFFE_PP0P_/D
     u_apb_registers.prdata_q[6]$_DFFE_PP0P_/D
     u_apb_registers.read_data_q[6]$_DFFE_PP0P_/D
     u_tap_controller.dr_q[28]$_DFFE_PN0P_/D
   ENDPOINTS PASS

2 Gate edit
===========

The plan named the nets of section 18.4, found the gates in groups 12 (56.5
and 96.2 um from ``read_data_q[6]`` and ``dr_q[28]``) and 11 (70.7 um from
``prdata_q[0]``), and proved the four edited cones equal to the 1.3
synthesis. ``prdata_q[6]`` takes no gate: the a22oi input that masked it is
rewired to the unmasked select of bits 1 to 4, because the mask itself is
shared by bits 6 to 31 (DR-65).

Three trials failed before the stage closed. The spare stage's access test
never passed the Y pin of ``inv_2``, whose largest shape is 0.185 um wide,
so the plan now tries each shape of a pin (DR-62). One scratch session from
Metal2 up stopped with DRT-0073 at two a221oi pins of the old net
``_05873_``, which its old route reached by Metal1; with Metal1 open the tie
nets left 132 shorts with the spare flops' Metal1. The tie nets and the
logic nets now route in sessions of their own (DR-63). With Metal1 open,
``_05873_`` still left five shorts at two hemmed-in pins, and the plan names
``eco__06705_``, release 1.1's copy of the same function with two pins
(DR-64).

.. code-block:: text

   spare_g12_a21oi/A1 (sg13g2_a21oi_1) Metal2 track x = 2743.200 um free
   spare_g12_inv0/Y (sg13g2_inv_2) Metal2 track x = 2722.080 um free
   proof of the 4 edited endpoints against the 1.3 synthesis: equivalent
   spare cells in service: 6, groups used: [11, 12]
   splice: wiring of 15 nets taken from build/idle_status/idle_2_logic.def; the
     20092 unchanged nets and every component are byte-identical to
     build/spares/hitorg/final.def
   router markers 0, wiring faults 0, antenna violations 0

The 17 rerouted nets are the nine release 1.2 nets whose pins change, the
six new nets and the tie nets of groups 11 and 12. Their wiring is 2,644 um
in the logic session (Metal1 107, Metal2 1,355, Metal3 1,179, Metal4 2) and
286 um in the tie session, all Metal2. No diode was needed.

3 Sign-off
==========

A first trial with the frozen and timing checks alone gave the goals (0
cells added, 17 nets rerouted). A second with every check but the bench
failed lvs and levels, because the partition's run on record was older than
its GDS in this build; ``layer_pair_spares`` was run again and passed. The
record run then passed.

.. code-block:: text

   signoff 1.6d: hitorg_idle_status (block, ihp-sg13g2)
   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 24 (all): rtl/mbist_collar.sv:46: u_pair0.g_collar[3].u_collar.expect_q is never reset
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS hitorg_idle_status: 31 passed; not applicable: rebuilt, faults, record

The surviving mutant cannot be seen at the ports: ``expect_q`` matters only
through the compare flags, which are reset and held low for two cycles
after reset (the same survivor as in run R07).

The table compares the record run with release 1.2's top (run R19). The
endpoint slacks are in ``func``, setup at the slow corner and hold at the
fast one, each on its release's sign-off extraction (``make
idle-timing-signoff``).

=====================================  ==================  ==================
Figure                                 Release 1.2 (R19)   Release 1.3 (R21)
=====================================  ==================  ==================
setup / hold slack, every mode         +0.738 / +0.0675    +0.738 / +0.0675
``read_data_q[6]`` setup / hold        2.047 / 0.449 ns    1.647 / 0.365 ns
``prdata_q[6]`` setup / hold           4.141 / 0.636 ns    4.425 / 0.634 ns
``prdata_q[0]`` setup / hold           3.997 / 0.472 ns    3.549 / 0.606 ns
``dr_q[28]`` setup / hold              46.768 / 0.164 ns   46.345 / 0.304 ns
power                                  200.2 mW            200.3 mW
bench MBIST cycles, APB / TAP          7,233 / 7,698       7,232 / 7,697
cells added / nets rerouted            800 / 50            0 / 17
=====================================  ==================  ==================

4 Own checks
============

On the same build, the mask list found every base layer identical and nine
of thirteen wiring masks changed (Metal1 to Metal5, Via1 to Via4), since
the nine old nets lose their wiring whole. The copy with ``spare_g1_nand0``
moved by one site failed it on Activ, GatPoly, Cont and pSD. The spare
check with the cells in service passed, with 48 of 50 groups whole, and
reported 933 logic cells beyond 300 um of a whole group (worst 554.3 um)
and 312 beyond 300 um of a free ``a21oi`` or ``inv_2`` (DR-66). Both of its
bad lists failed. Flat timing gave +0.738 ns setup and +0.067 ns hold in
every mode. The gate-level runs read ID 0x4849_0003, IDCODE 0x3048_4001 and
STATUS 0x40 at rest, 0x46 after each MBIST run (7,224 and 7,462 cycles) and
0x06 under traffic.

Not run here: the kit's density and extra DRC rules, as for the earlier
releases. The exit run R22 repeats every check from a clean clone.
