.. ==========================================================================
.. signoff-08.rst : sign-off of the 900 MHz grade from a clean checkout
.. ==========================================================================

==========
signoff-08
==========

In a clean checkout of commit fb8ddf4 with an empty build folder (a
sibling clone of the working repository, build folder under /var/cache),
the run:

1. rebuilt releases 1.0 and 1.1 (``make handoff eco1-final``, 7 minutes)
   and, beside them, release 1.2 and the grade (``make eco1-synth
   f900-synth``, ``make tall-layout``, ``make f900-layout``, 14 minutes in
   all, seven threads each),
2. ran ``make signoff-f900 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6``: the
   grade's sign-off with ``--record`` (about 83 minutes) and its own checks,
   release 1.2's hand-off views for the footprint checks among them (97
   minutes in all, exit 0),
3. ran ``signoff run signoff/eri_engine_tall_f900.toml --release`` at six
   jobs on the same build once the record rows were written (section 6).

A sign-off run of the same configuration on the working build (same final
DEF, ``--out build/signoff/f900-work``, four jobs, about 90 minutes) ran beside
it to show misses early: SIGNOFF FAIL, 28 passed, failed only ``record``,
since no rows of the grade existed yet. Its figures equal signoff-08's.

The message of commit d937056, which recorded the rows, names f50e1ac;
the clean checkout was of fb8ddf4, the commit before the pictures (the
run log's first line). The commits after fb8ddf4 add the pictures, change the netlist runs' bench top (section 5),
documents and records; none is an input of the layout or of sign-off.

1. Verdicts
===========

===============================================  ==========================================
Run                                              Verdict
===============================================  ==========================================
``make signoff-f900`` with ``--record``          SIGNOFF PASS eri_engine_tall_f900: 28
                                                 passed; not applicable: frozen, antenna,
                                                 rebuilt, levels, faults, record. Every own
                                                 check passed, make exit 0
``--release`` on the same build                  SIGNOFF PASS eri_engine_tall_f900: 29
                                                 passed (``record`` 20 of 20); not
                                                 applicable: frozen, antenna, rebuilt,
                                                 levels, faults
===============================================  ==========================================

No row of the grade is in ``signoff/pending``.

2. Releases rebuilt
===================

The final DEFs' digests (``runs/release_defs.sha256``, ``make
release-defs`` checks a later build against them)::

    58a37993d0053447ec438d0c42f6f91bfb1eb1703c36d2bebaf04932f71cf241  build/final/eri_engine.def
    c7e5424934ff35fdbd4120049d53b39e1d4751414c22b396b0d6dae873a18ed3  build/eco1/final/eri_engine.def
    d20e2aa0fe6cbd3cf3eb5eb902028fefca036a2c391ca5ccb1c67f3a22d79bb2  build/tall/final/eri_engine.def

signoff-06's and signoff-07's build folders are no longer on this machine,
and their DEFs' digests were not recorded, so the byte-for-byte comparison
with them could not be made. What was compared: release 1.2's DEF equals
that of an independent rebuild in the working build of the same session
(8 threads against 7), and the grade's DEF equals the working build's.
``make f900-check-frozen`` passed in the run: every file that the release
1.0 and 1.1 builds read equals commit 28ea688 and every file of release
1.2 equals 6c365ec.

3. Figures
==========

The grade's figures from the sign-off report and the own checks, beside
release 1.2's in signoff-07.

==================================  ============================  ============================
Figure                              Grade (signoff-08)            Release 1.2 (signoff-07)
==================================  ============================  ============================
core_clk period                     1.111 ns (900 MHz)            1.25 ns (800 MHz)
Outline                             177.12 x 194.40 um, 34,432    the same
                                    um2
Setup, SS, func_on and func_off     +32.9 ps                      +44.1 ps
Setup, shift                        +5.05 ns                      +5.09 ns
Hold, FF, every mode                +12.3 ps                      +8.3 ps
Worst setup path                    ``iout_ready`` to the output  ``u_boys.op_c[27]`` to the
                                    buffer 1 clock gate           FMA addend register
Drop VDD_AON                        1.49%                         1.65%
Drop VDD_ERI                        2.19%                         2.15%
Drop VSS                            2.20%                         2.25%
South strip, VDD_AON and VSS        0.48%, 1.02%                  0.51%, 1.00%
Power, (dd|dd) window               74.8 mW                       67.9 mW
Leakage (TT)                        1.51 mW (cells 0.093 mW,      not recorded
                                    macros' Liberty 1.42 mW)
DRC                                 no class beyond a stock       the same, 72 of 360 windows
                                    block's, 72 of 360 windows
Router violations                   0                             0
Global route overflow               84 gcell edges (flow)         30 gcell edges
Cells at synthesis                  55,637                        55,642
Cells after routing                 64,859                        64,012
Utilization after routing           56.2% (cells and macros)      56.1%
SLVT share                          10.4% (6,745)                 5.5% (3,547)
Hold buffers                        2,500                         1,557
Wire length                         579,023 um                    552,377 um
Coverage                            99.5%, 99.1%                  99.5%, 99.1%
Mutants                             29 of 30, 19 of 20            29 of 30, 19 of 20
==================================  ============================  ============================

The power is sign-off's figure: the cells' power at the (dd|dd) window of
the 900 MHz workload and the macros' power as the limits state it (40.5 mW
at 9/8 of the specification's) beside their Liberty power.
``tests/f900/power_split.py build/signoff/f900``::

    total 34.27 mW: internal 22.26, switching 10.49, leakage 1.511 mW
    macro       11 instances: total    6.54 mW, leakage   1.418 mW
    RVT     130915 instances: total   25.58 mW, leakage   0.006 mW
    LVT      21926 instances: total    1.35 mW, leakage   0.011 mW
    SLVT     15189 instances: total    0.80 mW, leakage   0.076 mW

The same sums on release 1.2's layout, with the grade's 900 MHz activity
(``make f900-ir-on-tall``), give cell leakage of 0.053 mW against the
grade's 0.093 mW: the SLVT cells the grade's repair chose take 0.076 mW of
it. Release 1.2's own run at 800 MHz did not record leakage apart.

Worst setup paths at SS in func_on (func_off the same), from
``runs/worst_paths.py`` on the working build's run (same DEF)::

    iout_ready -> u_eri.u_obuf1.u_clock_gate.g_cell.u_icg            +32.9 ps, 11 stages
    iout_ready -> u_eri.u_obuf0.u_clock_gate.g_cell.u_icg            +38.4 ps, 10 stages
    u_eri.u_boys.op_a[26] -> u_eri.u_boys.u_fma.product_high_1[35]   +68.3 ps, 25 stages, capture 50 ps early

Worst hold at FF: register to register in the Hermite and contraction
units, +12.3 ps. The clamp release into the ``iout_data`` clamps, bounded
by one core period less the port's 560 ps, has +191.2 ps at SS
(``u_aon.u_pwr.clamp_release`` through the clamp of ``iout_data[81]``,
func_on, sign-off's ``timing/func_on/SS/setup.rpt``).

The worst drop of each rail and of the south strip (``make
f900-check-ir``)::

    PASS  VDD_AON  1.492 % at clkbuf_leaf_0_row_clk (10.044, 187.110); strip 0.477 % at FILLER_10_90 (5.454, 2.970) of 2290 nodes (at most 2.4 %)
    PASS  VDD_ERI  2.189 % at u_eri.u_rbank1.u_macro (104.188, 151.680); no node in the strip (at most 2.4 %)
    PASS  VSS      2.196 % at output1403 (176.607, 187.380); strip 1.021 % at PHY_EDGE_ROW_2_Left_13 (0.054, 0.540) of 2290 nodes (at most 2.4 %)

The RTL match rests 467 of 33,065 compare points on 20,000 random cycles
(the Boys table's ECC flags and read data among them); ``make f900-equiv``
proves the renamed hand-off netlist equal to the patched RTL (EQUIVALENT,
exit 0).

4. Footprint and clocks
=======================

``make f900-check-footprint`` in the run::

    PASS  abstract  eri_engine_tall_f900 equals eri_engine_tall but for its name: 1594 pins, 1795 rectangles, SIZE 177.12 BY 194.4
    PASS  models  row_clk within 4 ps of eri_engine_tall's in 6 models
    PASS  row bus order  1088 row bus pins in the block's order, edges, layers and directions, 0.000 um higher (0 M4 and 0 M6 tracks)
    PASS  footprint checks  both fail on the bad copy (pin moved one track, row_clk model +5 ps)

Mean insertion delay in the models at the first table point, grade
against release 1.2 (every mode alike):

==========  ======  ================  ================  ========
Clock       Corner  Release 1.2 (ps)  Grade (ps)        Change
==========  ======  ================  ================  ========
row_clk     SS      130.1             132.3             +2.4
row_clk     FF      75.0              77.2              +2.2
core_clk    SS      244.0             260.3             +16.6
core_clk    FF      139.8             149.6             +10.0
apb_clk     SS      69.0              80.2              +11.2
apb_clk     FF      40.6              46.5              +5.9
==========  ======  ================  ================  ========

``make f900-check-final``: insertion delays at SS core_clk 225.5 to
338.9 ps, row_clk 133.1 to 164.7 ps, apb_clk 85.6 to 108.8 ps.

The row bus arcs of the models differ pin by pin (largest at SS: clock to
output of ``row_out_data[271]`` -35.3 ps, setup of ``row_in_data[109]``
-72.6 ps, hold +63.0 ps), from the hold buffers and wires at the row bus
ports; each tile meets its own row bus budgets at sign-off.

5. Own checks
=============

Every own check of ``make signoff-f900`` passed:

=========================  ======================================================
Check                      Result
=========================  ======================================================
``f900-check-ir``          3 of 3 rails within 2.4%, strip nodes reported
``f900-check-place``       macros, supplies in one piece, 0 unclamped loads, in
                           every mode
``f900-netlist``           known, power_off, bist, scan pass (11 chains shift);
                           see below
``f900-check-final``       56.2%, SLVT 10.4%, insertion delay per clock
``f900-check-spares``      280 of 280, tied, on their supply, outside the chains
``f900-hold-classes``      2,500 hold buffers classed: port 1,118, scan 783,
                           macro 580, functional 19
``f900-check-edges``       VDD_ERI from 3.24 to 174.42 um
``f900-check-bumps``       the configuration's feed points equal the script's
``f900-check-frozen``      releases 1.0 and 1.1 as at 28ea688, release 1.2 as
                           at 6c365ec, make files grown by a tail only
``f900-check-views``       the block's 7 view checks on the written views, 5 of
                           5 name checks on the renamed set
``f900-check-footprint``   abstract, models, pin order; both comparisons fail
                           on the bad copy
``f900-equiv``             EQUIVALENT, exit 0
``f900-check-floorplan``   22 of 22
=========================  ======================================================

In this run ``f900-netlist`` ran the tile's netlist bench, whose core
clock is 1.25 ns: the bench's top that sets 1.111 ns came in a later
commit (32723f2). The four runs with the 1.111 ns top ran on the working
build, whose final netlist is the same: known 33 s, power_off 67 s, bist
72 s, scan 41 s, all pass, and the period line is in each functional log.
After the release run the clean checkout was fast-forwarded to 044fe83
(only the make files' netlist recipe, the bench top and documents
differ) and ``make f900-netlist`` ran again on the same build::

    PASS  known  17 s
    PASS  power_off  36 s
    PASS  bist  41 s
    PASS  scan  30 s
    PASS  core period  known, power_off and bist ran with core_clk at 1.111 ns

Before that, the period check was run on the first runs' logs, made with
the tile's top, and failed (``FAIL  known  ran without the grade's core
period``).

6. Release run
==============

``signoff run signoff/eri_engine_tall_f900.toml --release -j 6`` on the
same build, started once the record run had written the grade's 18 rows
to ``runs/signoff.csv`` (72 minutes)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS eri_engine_tall_f900: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

Its figures equal the record run's.

7. Early checks on the placed grade
===================================

``make f900-early`` (sign-off's ``--early`` on the placed DEF of the final
layout's placement, working build, same placement as signoff-08's) was
run after the sign-off, not before routing: during the layouts the placed
databases went on to routing in the same make call, and each layout was
judged by the flow's slack and the full runs instead::

    SIGNOFF PARTIAL eri_engine_tall_f900 (not signed off): 5 passed (lock,
    placement, exceptions, constrained, sdc)

8. Not run
==========

The three-part ``make signoff`` (releases 1.0, 1.1 and 1.2) was not run.
The DRC deck ran on 72 of the grade's 360 windows, as sign-off draws them,
and no other seed was tried. signoff-06's and signoff-07's DEFs could not
be compared (section 2).
