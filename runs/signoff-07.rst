.. ==========================================================================
.. signoff-07.rst : sign-off of the tall tile from a clean checkout
.. ==========================================================================

==========
signoff-07
==========

A run of all three configurations (``make signoff``) takes about four
hours, more than the session that the tile was built in had left, so the
tile was signed off alone. In a clean checkout of commit 6c365ec with an
empty build folder, the run:

1. built releases 1.0 and 1.1 (``make handoff eco1-final``, 6 minutes) and
   compared their final DEFs with signoff-06's,
2. built the tile (``make tall-layout eco1-synth``, 5 minutes more),
3. wrote the block's hand-off views for its pin order file (1 minute),
4. ran ``make signoff-tall SIGNOFF_RECORD=--record SIGNOFF_JOBS=6``: the
   tile's sign-off with ``--record`` (75 minutes) and its own checks
   (8 minutes),
5. ran ``signoff run signoff/eri_engine_tall.toml --release`` at six jobs
   on the same build once the record rows were written (85 minutes).

The release run of the ECO configuration, which signoff-06 left failed on
its record check, was repeated on signoff-06's own build in a checkout of
a9da93f, where the ECO's rows exist (section 4).

1. Verdicts
===========

The tile (``signoff/eri_engine_tall.toml``, no pending row)::

    SIGNOFF PASS eri_engine_tall: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The release run on the same build::

    SIGNOFF PASS eri_engine_tall: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

The release run's record check passes 20 of 20 figures against the rows
that the first run wrote. ``make signoff-tall`` ended with exit code 0:
every own check passed.

2. Releases 1.0 and 1.1 rebuilt
===============================

Both final DEFs equal signoff-06's byte for byte::

    SAME  final/eri_engine.def equals signoff-06's
    SAME  eco1/final/eri_engine.def equals signoff-06's

The tile's final DEF equals that of the working build (tall-01, run 4),
byte for byte.

3. Figures of the tile
======================

The tile's figures from the sign-off report and the own checks are listed
below, beside release 1.0's in signoff-06.

================================  ==========================  ==========================
Figure                            Tile (signoff-07)           Block, release 1.0
================================  ==========================  ==========================
Outline                           177.12 x 194.40 um          262.44 x 131.22 um
Die area                          34,432 um2                  34,437 um2
Setup, SS (func_on, func_off)     +44.1 ps                    +65.1 ps
Setup, shift                      +5.09 ns                    +5.13 ns
Hold, FF                          +8.3 ps                     +7.5 ps
Worst setup path                  ``u_boys.op_c[27]`` to the
                                  FMA addend register
Drop VDD_AON                      1.65%                       1.93%
Drop VDD_ERI                      2.15%                       1.99%
Drop VSS                          2.25%                       1.86%
South strip, VDD_AON and VSS      0.51%, 1.00%                0.98%, 1.04% (ECO 1)
DRC                               no class beyond a stock     12 M4.W.5 markers (open)
                                  block's, 72 of 360 windows
Router violations                 0                           0
Global route overflow             30 gcell edges              not read
Cells at synthesis                55,642                      55,456
Cells after routing               64,012                      64,524
Utilization after routing         56.1% (cells and macros)    56.6%
SLVT share                        5.5% (3,547)                4.4% (2,851)
Power, (dd|dd) window             67.9 mW                     70.7 mW
Hold buffers                      1,557                       1,842
Wire length                       552,377 um                  568,319 um (ECO 1)
Coverage                          99.5%, 99.1%                99.5%, 99.1%
Mutants                           29 of 30, 19 of 20          29 of 30, 19 of 20
================================  ==========================  ==========================

The clock insertion delays at SS are 179 to 360 ps for core_clk, 132 to
162 ps for row_clk and 82 to 100 ps for apb_clk (``make tall-check-final``).
Sign-off's clock check gives port skews of 6.7 ps (core_clk), 4.1 ps
(row_clk) and 1.7 ps (apb_clk) at SS.

The worst drop of each rail and of the south strip, from sign-off's node
voltages (``make tall-check-ir``)::

    PASS  VDD_AON  1.654 % at u_aon.u_row.stage1\[470\]$_DFF_P_ (14.553, 186.030); strip 0.505 % at FILLER_10_90 (5.454, 2.970) of 2252 nodes (at most 2.4 %)
    PASS  VDD_ERI  2.148 % at u_eri.u_rbank1.u_macro (104.188, 151.680); no node in the strip (at most 2.4 %)
    PASS  VSS      2.246 % at output1584 (176.877, 188.460); strip 0.998 % at PHY_EDGE_ROW_2_Left_13 (0.054, 0.540) of 2252 nodes (at most 2.4 %)

The drc check of the tile::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 84786 markers lie in 18 rules that stock blocks break too, and are not judged

The RTL match of the tile rests 466 of 33,107 compare points on 20,000
random cycles (the Boys table's ECC flags and read data among them),
against 300 in signoff-06. ``make tall-equiv`` proves the renamed hand-off
netlist equal to the patched RTL with no point left open.

4. Own checks
=============

Every own check of ``make signoff-tall`` passed:

=========================  ======================================================
Check                      Result
=========================  ======================================================
``tall-check-ir``          3 of 3 rails within 2.4%, strip nodes reported
``tall-check-place``       macros, supplies in one piece, 0 unclamped loads, in
                           every mode
``tall-netlist``           known, power_off, bist, scan pass (11 chains shift)
``tall-check-final``       56.1%, SLVT 5.5%, insertion delay per clock
``tall-check-spares``      280 of 280, tied, on their supply, outside the chains
``tall-hold-classes``      1,557 hold buffers classed
``tall-check-edges``       VDD_ERI from 3.24 to 174.42 um, only VDD_AON and VSS
                           at the edges
``tall-check-bumps``       the configuration's feed points equal the script's
``tall-check-frozen``      171 files equal to 28ea688, Makefile and flow.mk
                           grown by a tail only
``tall-check-views``       the block's 7 view checks on the written views, 5 of
                           5 name checks on the renamed set
``tall-check-pin-order``   1,088 row bus pins in the block's order, 63.168 um
                           higher
``tall-equiv``             EQUIVALENT, exit 0
``tall-check-floorplan``   22 of 22
=========================  ======================================================

The failing cases of the own checks were shown on the block: the edge check
fails at both edges of release 1.0's DEF, the tile's floorplan check fails 4
items on release 1.0's database, and the frozen-file check fails on a
checkout with one byte of ``flow/scripts/pdn.tcl`` changed.

5. ECO 1 release run, repeated
==============================

``signoff run signoff/eri_engine_eco1.toml --release`` on signoff-06's
build, in a checkout of a9da93f (89 minutes at four jobs)::

    SIGNOFF FAIL eri_engine_eco1 (not signed off): 29 passed; failed: lock,
    drc; not applicable: antenna, rebuilt, levels

The record check now passes (20 of 20 figures). drc fails on the pending
M4.W.5 item, which a release run does not accept. lock fails because the
lock had gained the tile's limits file after a9da93f, so that checkout
lacked it; it says nothing about the ECO.

6. Not run
==========

The three-part ``make signoff`` was not run. The DRC deck ran on 72 of the
tile's 360 windows, as sign-off draws them, and no other seed was tried.
