.. ==========================================================================
.. f900.rst : the 900 MHz grade eri_engine_tall_f900
.. ==========================================================================

=================================
eri_engine_tall_f900, 900 MHz grade
=================================

1. Purpose
==========

Release 1.2 signed off the tall tile ``eri_engine_tall`` at 800 MHz with
+44.1 ps of setup slack at SS (signoff-07), so as laid out it would run at
about 830 MHz. A Fock build that is bound by the engines wants them
faster. ``eri_engine_tall_f900`` is the same tile, function and footprint
closed with ``core_clk`` at 900 MHz (1.111 ns). A quartet takes the same
number of cycles, so the grade's throughput per second is 12.5% higher.
It is footprint-compatible with release 1.2: the same outline, signal
pins, bump map and supply pins, and the same ``row_clk`` insertion delay,
so that a row may hold engines of both grades and the row bus between them
keeps its timing.

Only ``core_clk`` changes. ``row_clk`` stays at 1.0 GHz and ``apb_clk`` at
100 MHz, and scan shift stays at 100 MHz on every clock.

2. What the grade keeps
=======================

========================  ====================================================
Item                      Source
========================  ====================================================
Function                  release 1.1: ``rtl/`` with the patches of
                          ``eco/eco1`` on a copy (``build/eco1/src``); no RTL
                          change
Bench and its data        ``tb/``, ``tests/cases``, ``eco/eco1`` (locked)
Limits                    the tile's, but for the core period and the macro
                          powers (``signoff/eri_engine_tall_f900.limits.toml``)
Outline and regions       release 1.2's: 177.12 x 194.40 um, strip 0 to
                          3.24 um, switched region 3.24 to 174.42 um, band
                          174.42 to 194.40 um
Macro places              release 1.2's (``flow/tall/macros.tcl``)
Pins                      release 1.2's places, layers and sizes
                          (``flow/tall/pins.tcl``)
Bumps, M9 and the band's  release 1.2's; the switched straps end at the
grid                      region
Row clock                 mean insertion delay at SS and FF within 4 ps of
                          release 1.2's models (section 6)
Scan, BIST, spares,       as in the tile
clamps
Hand-off set              the tile's, named ``eri_engine_tall_f900``
========================  ====================================================

3. Clock and budgets
====================

The grade's design description is ``flow/f900/design.json``: the tile's
(``eco/eco1/design.json``) with ``core_clk`` at 1.111 ns, so that the
bench, its power window and the netlist runs of sign-off run at 900 MHz.
Its constraints are ``flow/f900/eri_engine_tall_f900.sdc``, the tile's
with ``core_period`` set to 1111 ps. The specification gives the port
budgets in absolute time, so they keep their values and the time left
inside the tile shrinks by the 139 ps that the period loses:

=============================  ===========  ========  ======================
Ports                          Budget       Clock     Left inside at 1.111 ns
=============================  ===========  ========  ======================
``qin_valid``, ``qin_last``,   500 ps in    core_clk  576 ps
``qin_data``
``qin_ready``                  500 ps out   core_clk  576 ps
``iout_ready``                 560 ps in    core_clk  516 ps
``iout_valid``, ``iout_last``, 560 ps out   core_clk  516 ps
``iout_data``
``row_in_*``, ``row_out_*``    500 ps       row_clk   470 ps (unchanged)
APB, ``pwr_*``                 4 ns         apb_clk   5.7 ns (unchanged)
=============================  ===========  ========  ======================

The time left is the period less the budget and the 35 ps of setup
uncertainty (30 ps on ``row_clk``, 300 ps on ``apb_clk``).

Bounds that follow the core period:

- ``core_rst_n`` to its synchronizer: at most one ``core_clk`` period,
  1.111 ns (1.25 ns in the tile).
- The crossings between ``apb_clk`` and ``core_clk`` (forwarded APB
  accesses, the stop handshake, the datapath reset hold and the clamp
  release): at most one ``core_clk`` period, 1.111 ns, with clock latency
  ignored. The clamp enable runs from the power controller in the band to
  the clamps in the strip, across about 171 um of switched region with no
  always-on buffer allowed inside, and its bound loses 139 ps. Its slack is
  read in section 8.

Crossings, resets, uncertainties (35 ps setup on ``core_clk``, 8 ps hold
on every clock), derates and on-chip variation are otherwise the tile's.

4. Power and supply drop
========================

The specification gives each macro's power at 800 MHz. The macros run on
``core_clk``, so the grade scales them by 9/8:

=====================  =====  ===============  ===============  ==========
Macro                  Count  At 800 MHz (mW)  At 900 MHz (mW)  Total (mW)
=====================  =====  ===============  ===============  ==========
``fakeram7_2048x39``   1      6.0              6.75             6.75
``fakeram_256x64``     4      3.0              3.375            13.5
``fakeregfile_128x64`` 4      2.5              2.8125           11.25
``fakeram_256x128``    2      4.0              4.5              9.0
Total                  11                                       40.5
=====================  =====  ===============  ===============  ==========

The cells on ``core_clk`` switch 12.5% more often; the cells on
``row_clk`` and ``apb_clk`` do not. The drop limit is 2.4% of 0.7 V,
16.8 mV, on each rail at the (dd|dd) window of the workload.

The first drop run of the grade put the 900 MHz activity and macro powers
on release 1.2's layout (``make f900-ir-on-tall``, run f900-01):

========  ===========  ==================================================
Rail      Worst drop   Worst node
========  ===========  ==================================================
VDD_AON   1.654%       ``u_aon.u_row.stage1[470]`` in the band (row_clk)
VDD_ERI   2.408%       R bank 1 (104.2, 151.7 um); R banks 0, 2 and 3 at
                       2.22 to 2.35%, cells near the region's north edge
                       at 2.2%
VSS       2.317%       ``output1584``, a row bus output buffer at the
                       band's east end (176.9, 188.5 um)
========  ===========  ==================================================

Power was 74.9 mW against release 1.2's 67.9 mW. Only VDD_ERI exceeded the
limit. Its worst nodes lie 17 to 40 um north of the last row of VDD_ERI
bumps (y = 134.4 um), where the current reaches them north along M9 and
M7. M9 is the abstract's supply pin set, and the band's M8 is full, so the
grid grows inside the switched region only: a second set of VDD_ERI and
VSS M7 straps, of the first set's width (0.544 um) and spacing, 4 um from
it (``flow/f900/pdn.tcl``). The switched M8 straps stay at 1.6 um: the
region's grid carries three nets on M8 (VDD_ERI, VSS and the secondary
VDD_AON), and pdngen allows no wider strap at the 8 um pitch of the M9
straps above them (a 1.8 um try stopped with PDN-0175). M9, the band, the
strip and the always-on grid are as in release 1.2, so the abstract does
not change. On the grade's fourth layout, the first with this grid,
sign-off's drop check read VDD_AON 1.598%, VDD_ERI 2.184% and VSS 2.316%,
power 74.6 mW (f900-01); the sign-off figures of the grade are in
``runs/signoff-08.rst``.

5. Footprint
============

The grade's hand-off abstract must equal release 1.2's but for the
macro's name: outline, site, every signal pin's place, layer and size, and
the supply pins on the M9 straps. The tile places its row bus pins by
formula and leaves the other pins to the pin placer inside fixed spans,
which put 485 pin rectangles elsewhere on the grade's fifth layout. The
grade keeps the tile's row bus script and places every other pin where
release 1.2's pin placer put it (``flow/f900/pins.tcl`` with
``flow/f900/pins_tall.tcl``, written by ``make f900-pins`` from the tile's
``3_2_place_iop.tcl``). ``make f900-check-abstract`` compares
the two LEF files line by line after the name (``tests/f900/
compare_abstract.py``); ``make f900-check-pin-order`` compares the row bus
order of the two pin order files. The tile's floorplan check
(``make f900-check-floorplan``) and the switched straps' edge check
(``make f900-check-edges``) run on the grade, and the bump script's feed
points must equal the configuration's (``make f900-check-bumps``).

6. Row clock latency (G1)
=========================

Release 1.2's models give ``row_clk`` an insertion delay of 123.3 to
136.9 ps at SS (mean 130.1 ps) and 70.8 to 79.2 ps at FF (mean 75.0 ps),
at the first point of the clock pin's table. The row bus between two
abutted engines has no budget of its own and its worst hold in release 1.2
is +8.3 ps at FF, so a grade tile whose ``row_clk`` arrives later than its
neighbour's by more than the margin breaks hold at the abutment. The grade
holds the mean insertion delay within 4 ps of release 1.2's, at SS and at
FF, in every mode.

The grade rebuilds every tree on its own netlist and placement, and the
tree builder does not reproduce release 1.2's ``row_clk`` tree: on the
grade's own placement its models' mean was 5.9 ps later at SS; resizing
the tree's buffers to release 1.2's mean at placement parasitics gave
10.7 ps on the routed layout; with the 1,090 ``row_clk`` registers at
release 1.2's sites it chose four branches under the root where release
1.2 has six, 7.8 ps later (f900-01, attempts 2 to 4). The grade therefore
keeps release 1.2's band and row clock tree, as the G1 finding asks:

- ``flow/f900/row_sinks.tcl`` places the ``row_clk`` registers, before the
  first global placement, at their sites in release 1.2's final layout and
  fixes them; one register whose site lies in a placement-stage blockage
  at the band's east end is left to the placer.
- ``flow/f900/row_tree.tcl``, in the post-tree hook, takes out the tree
  that the builder gave ``row_clk`` and puts in release 1.2's: the same 46
  buffers with their cells, sites and names, the same nets and the root
  net's non-default rule, each register on the same leaf. The buffers are
  fixed, so that later legalization moves other cells around them.
- Both read ``flow/f900/row_tree.txt``, written by ``make f900-row-tree``
  from release 1.2's final database and committed with its generator.

``core_clk`` and ``apb_clk`` keep the builder's trees on the grade's
placement.

``make f900-check-models`` compares the six timing models of the grade
with release 1.2's (``tests/f900/compare_models.py``): for each clock,
mode and corner, the mean of the clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` tables at each of release 1.2's table points. It
fails where ``row_clk`` moves by more than 4 ps, and states ``core_clk``
and ``apb_clk`` beside release 1.2's, since the chip re-times ``core_clk``
for 900 MHz in any case. It also states the largest change of the row bus
arcs (clock to output, setup and hold). Both footprint comparisons are
run on a bad copy of the grade's views in every sign-off
(``make f900-footprint-bad``): a pin moved one M4 track and a ``row_clk``
model 5 ps later, on which each must fail.

7. Closure plan
===============

The levers, read in this order before any is pulled:

1. Synthesis at the new period. The tile's synthesis settings at
   1.111 ns missed the estimate by 39 ps; at the synthesizer's high effort
   by 35 ps (``tools/synth_f900.tcl``). Retiming is not used, since the
   netlist must stay proved equal to the RTL register for register.
2. The worst paths of the first placement and route, and where their
   capture clock arrives.
3. Macro places on the worst paths, inside the switched region.
4. The ``core_clk`` tree: release 1.2's insertion delays span 179 to
   360 ps at SS, so capture is early or late by up to 180 ps depending on
   the register; skew is used where a path captures early.
5. Vt within the SLVT cap of 35%, with leakage counted in power and drop.
6. Sizing and buffering, with a setup margin in repair.
7. The scripted ECO stage on the routed database (``flow/tall/eco.tcl``).

Section 8 records each attempt with its worst paths and figures.

8. Attempts
===========

``runs/f900-01.rst`` records each layout with its worst paths and figures;
the causes and fixes, in order:

1. The tile's settings on the grade's netlist: setup -8.1 ps on one end,
   ``iout_ready`` into the output buffer's clock gate. The gate is clocked
   from the second level of the ``core_clk`` tree, 241 ps before the mean
   arrival from which the port budget counts, and its setup is 69 ps. The
   clamp release path had +180.7 ps.
2. Skew at the two output buffers' clock gates (two RVT BUFx2 on each
   gate's clock pin after the trees) and a 20 ps setup margin in repair:
   setup +40.3 ps, no failing end. Timing closed here. The models'
   ``row_clk`` mean was 5.9 ps later than release 1.2's (G1 missed).
3. The switched grid's second set of M7 straps, and a resizing match of
   the ``row_clk`` tree at placement parasitics: setup +34.9 ps; ``row_clk``
   10.7 ps later on the routed layout, so the match was dropped.
4. The ``row_clk`` registers at release 1.2's sites: ``row_clk`` 7.8 ps
   later (the builder chose other branches).
5. Release 1.2's ``row_clk`` tree put in after the trees: ``row_clk``
   -0.6 ps at SS, -0.3 ps at FF; the abstract still differed in 485 pins.
6. Every pin at release 1.2's place: abstract equal, ``row_clk`` +2.4 ps;
   hold at FF +0.21 ps in the flow.
7. The grade's ECO stage repairs hold ends inside the 10 ps margin: hold
   +12.5 ps, setup +33.3 ps in the flow.

No attempt changed the RTL or used retiming. Sign-off's figures of the
final layout are in ``runs/signoff-08.rst``.

9. Build
========

================================  ============================================
Target                            Result
================================  ============================================
``make f900-synth``               ``build/f900/synth``: the patched RTL at
                                  1.111 ns
``make f900-layout``              ``build/f900/final``: DEF, GDS, netlist
``make f900-ir-on-tall``          the drop at 900 MHz on release 1.2's layout
``make f900-handoff-views``       ``build/f900/handoff``: the hand-off set
                                  named ``eri_engine_tall_f900``
``make f900-check-footprint``     abstract, models and pin order against
                                  release 1.2, and both on a bad copy
``make signoff-f900``             sign-off and every own check
``make f900-ci``                  release files, floorplan and switched
                                  straps of the grade
================================  ============================================

Stages rerun when the content of their inputs changes, as for the tile;
databases are kept per stage in ``build/f900/flow``.
