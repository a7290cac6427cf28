.. ==========================================================================
.. f900-01.rst : first layouts of the 900 MHz grade
.. ==========================================================================

=======
f900-01
=======

The grade ``eri_engine_tall_f900`` was synthesized at 1.111 ns and laid out
six times in the working build, and its ECO stage changed once, each run from the floorplan at eight
threads (``make f900-layout``, ``build/f900``; 5 to 9 minutes to the final
GDS). Before the first layout the drop at 900 MHz was read on release
1.2's layout. Slacks below are the flow's, at SS for setup and FF for
hold, after the ECO stage's extraction (``eco.rpt``); they are not
sign-off's figures. Sign-off runs on the grade are recorded in
``signoff-08.rst``.

1. Synthesis
============

The tile's synthesis script at 1.111 ns (default effort) estimated the
clock missed by 39 ps at ``core_clk``, the latest path from
``u_boys.op_b`` into ``u_boys.u_fma.product_low_1``. At the synthesizer's
high effort (``tools/synth_f900.tcl``) the estimate missed by 35 ps, the
latest path from ``u_hermite_r.lane_b`` into the lane's
``product_high_1``: 55,648 cells, 10,311 of them registers. With the goal
set to speed as well the miss was 43 ps, so the grade uses high effort
alone. Release 1.1's synthesis at 1.25 ns had estimated a 12 ps miss and
its layout met with +44.1 ps at sign-off, so the estimate was read as
pessimistic by about 50 ps and the layout was tried before anything else.

2. Drop at 900 MHz on release 1.2's layout
==========================================

``make f900-ir-on-tall``: sign-off's power and drop checks with the
grade's design description (900 MHz bench window) and limits (9/8 macro
powers) on release 1.2's final layout::

    PASS  power        5 of 5 items passed, 1236 s
    FAIL  ir           2 of 3 items passed, 1735 s
            fail drop/VDD_ERI: 2.4079 % (at most 2.4), 16.9 mV at u_eri.u_rbank1.u_macro (104.188, 151.68)
    figures: power_mw=74.865

``tests/tall/strip_drop.py`` on the same run: VDD_AON 1.654% (strip
0.506%), VDD_ERI 2.408%, VSS 2.317% at ``output1584`` (176.9, 188.5 um),
strip 1.114%. The worst VDD_ERI nodes are the four R banks (2.22 to
2.41%) and cells near the switched region's north edge (2.2%), 17 to
40 um north of the last row of VDD_ERI bumps. The grid change that
followed is in ``doc/f900.rst``, section 4.

3. Attempts
===========

Each attempt keeps the previous one's changes.

Attempt 1, the tile's settings on the grade's netlist
-----------------------------------------------------

Setup -8.1 ps with one failing endpoint::

    iout_ready (input, 560 ps budget) -> u_eri.u_obuf0.u_clock_gate.g_cell.u_icg/ENA   -8.07
    iout_ready -> u_eri.u_obuf1.u_clock_gate.g_cell.u_icg/ENA                          +0.71
    u_hermite_r.lane ... -> u_hermite_r.u_lane1.product_low_1[35]                      +6.96
    u_obuf0 address register -> u_eri.u_obuf0.u_macro/addr_in[6]                       +8.13

The failing path is the one the block's history names: ``iout_ready``
through six gates to the output buffer's clock gate. Its budget counts
from the mean ``core_clk`` arrival at the registers (347 ps at SS), but the
tree builder clocks the gate from the second level of the tree, at 106 ps,
so the capture is 241 ps early, and the gate's setup is 69 ps. The paths
that a later gate clock costs had slack to give: the macro's read data
reach their registers with 800 ps to spare, the gate enables hold with
178 ps at FF and the macro's inputs with 75 ps. The clamp release path
(``u_aon.u_pwr.clamp_release`` to the ``iout_data`` clamps, bounded by one
core period) had +180.7 ps. Overflow 25 gcell edges; hold buffers 992 at
the tree and 381 at global route.

Attempt 2, skew at the output buffers' clock gates
--------------------------------------------------

Two RVT BUFx2 ahead of each output buffer's clock gate, inserted after the
trees and before repair (``flow/f900/cts_repair.tcl``), and a setup margin
of 20 ps in repair. Setup +40.3 ps, hold +5.45 ps, no failing endpoint.
Overflow 39 edges: 17 at the R banks' pin edge (20 in release 1.2), 19 in
the band (8 in release 1.2), each one track over on the row bus nets and
their hold buffers, and 3 elsewhere; detailed routing ended with none. The
models' ``row_clk`` mean insertion delay was 5.9 ps later at SS and 3.9 ps
at FF than release 1.2's, over the 4 ps of the G1 finding: the tree
builder gave the grade's band a tree of other branches.

Attempt 3, the switched grid and a row clock latency match
----------------------------------------------------------

The switched region's second set of M7 straps (``flow/f900/pdn.tcl``; a
first try at 1.8 um M8 straps stopped with PDN-0175), and a post-tree step
that resized the ``row_clk`` buffers until the mean arrival at SS with
placement parasitics matched release 1.2's at the same point of its flow
(161.34 ps; one buffer downsized, 161.41 ps). Setup +34.9 ps, hold
+8.54 ps, overflow 38 edges. On the routed layout the models' ``row_clk``
mean was 10.7 ps later at SS and 5.7 ps at FF: the downsized branch
buffer came out 18 ps late once routed, so a match at placement parasitics
does not carry to the models. The step was dropped.

Attempt 4, the row clock registers at release 1.2's sites
---------------------------------------------------------

The 1,090 ``row_clk`` registers placed and fixed before global placement
at their sites in release 1.2 (``flow/f900/row_sinks.tcl``). Setup
+44.2 ps, hold +9.77 ps, overflow 27 edges, 0 router violations. The
models' ``row_clk`` mean was still 7.8 ps later at SS and 5.1 ps at FF:
with the same registers in the same places the tree builder chose four
branches under the root where release 1.2 has six.

Attempt 5, release 1.2's row clock tree
---------------------------------------

After the trees, the builder's ``row_clk`` tree is taken out and release
1.2's put in: 46 buffers with their cells, sites and names, the same nets
and the root net's non-default rule, each register on the same leaf
(``flow/f900/row_tree.tcl`` from ``flow/f900/row_tree.txt``, written by
``make f900-row-tree`` from release 1.2's final database). Setup +50.6 ps,
hold +8.30 ps, overflow 26 edges, 0 router violations, hold buffers 1,225
at the tree and 1,052 at global route (2,276 in the final database, all in
chains classed by ``make f900-hold-classes``).

``make f900-check-models``::

    core_clk  func_on   ss         244.0     263.1    +19.3   168.2-319.8     220.8-305.5
    row_clk   func_on   ss         130.1     129.6     -0.6   123.3-136.9     123.2-135.9
    apb_clk   func_on   ss          69.0      92.4    +23.4    65.3-72.7       87.5-97.3
    core_clk  func_on   ff         139.8     150.3    +10.8    96.2-183.4     124.5-176.1
    row_clk   func_on   ff          75.0      74.7     -0.3    70.8-79.2       70.2-79.1
    apb_clk   func_on   ff          40.6      52.2    +11.6    38.0-43.2       49.1-55.4
    PASS  models  row_clk within 4 ps of eri_engine_tall's in 6 models

The row bus arcs of the models still differ pin by pin, from the hold
buffers and wires on the row bus ports (at FF: clock to output of
``row_out_data[271]`` -18.3 ps, hold of ``row_in_data[131]`` +25.1 ps);
each tile meets the row bus budgets of its own constraints, which the
neighbour's budgets assume.

Attempt 6, release 1.2's pin places
-----------------------------------

The grade's abstract differed from release 1.2's in 485 pin rectangles:
the tile leaves every pin but the row bus to the pin placer inside fixed
spans, and the placer put them elsewhere on the grade's placement. The
grade now places those pins where release 1.2's placer put them
(``flow/f900/pins.tcl``, ``flow/f900/pins_tall.tcl``). One row_clk
register, whose final site in release 1.2 lies in a blockage of the
placement stage at the band's east end, stopped detailed placement
(DPL-0033); it is now left to the placer. ``make f900-check-abstract``
passes; the models' ``row_clk`` mean moves +2.4 ps at SS and +2.2 ps at
FF. Setup +33.3 ps; hold at FF +0.21 ps by the ECO stage's extraction and
-1.67 ps in the flow's final report (``scan_in[9]`` into a row stage
register); overflow 84 gcell edges (48 at the R banks' pin edge, 19 in the
band, 15 elsewhere in the region; the congestion map is
``doc/images/f900_congestion.png``), 0 router violations. With the pins
fixed the placer packs the crossbar channel between the R bank columns
more tightly, and global routing reads more edges over there; detailed
routing closes them.

Attempt 7, hold repair inside the margin
----------------------------------------

The tile's ECO stage repairs only ends that fail; ends that meet hold
inside the 10 ps margin are counted. The grade's stage
(``flow/f900/eco.tcl``) repairs them too. On attempt 6's routed database:
668 cells added, 72 resized, 1,475 nets routed again, 0 router
violations; hold at FF +0.21 to +12.52 ps, setup +33.33 to +33.32 ps. The
final DEF of this layout is the one signed off in ``signoff-08.rst``; a
clean checkout rebuilt it byte for byte.

4. Table
========

===================================  ========  ========  =========  ========  =========  =========  =========
Figure                               1         2         3          4         5          6          7
===================================  ========  ========  =========  ========  =========  =========  =========
Worst slack, detailed placement (ps) -18.9     -68.8     -39.9      -103.7    -109.6     -30.1      as 6
Worst slack after global route (ps)  -26.3     0.0       0.0        0.0       0.0        0.0        as 6
Setup, SS, after routing (ps)        -8.08     +40.30    +34.89     +44.19    +50.55     +33.33     +33.32
Hold, FF, after routing (ps)         +9.45     +5.45     +8.54      +9.77     +8.30      +0.21      +12.52
Overflow (gcell edges)               25        39        38         27        26         84         as 6
Hold buffers (tree + global route)   992+381   1056+281  1105+852   1169+694  1225+1052  1032+800   and ECO
row_clk mean change, SS / FF (ps)    not read  +5.9/3.9  +10.7/5.7  +7.8/5.1  -0.6/-0.3  +2.4/2.2   +2.4/2.2
Abstract equal to release 1.2's      not read  not read  not read   not read  no (485)   yes        yes
===================================  ========  ========  =========  ========  =========  =========  =========

The abstracts of attempts 5 to 7 were compared; the others were not.

The worst slack at detailed placement is before the trees, with ideal
clocks and no repair behind them. It read -104 and -110 ps (9 to 10% of
the period) on attempts 4 and 5, with the row clock registers fixed in
the band, and -30.1 ps (2.7%) on attempt 6, with the pins fixed as well;
the post-tree repair and the global route's repair take every attempt
from 2 on to 0 ps before detailed routing. Attempt 7 is the grade's layout.
