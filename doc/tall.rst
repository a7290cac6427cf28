.. ==========================================================================
.. tall.rst : the tall derivative tile eri_engine_tall
.. ==========================================================================

===========================
eri_engine_tall derivative
===========================

1. Purpose
==========

``eri_engine_tall`` is release 1.1 of the engine in an outline about 1.1
times as tall as it is wide, for accelerators that place engines in a
near-square array. The netlist, the limits and the power intent are the
block's. Only the layout differs: the 166.6 um Boys table
(``fakeram7_2048x39``, 20.33 x 166.6 um) stands in the orientation its
abstract is drawn for, with its M4 pins reached straight out along M4,
where the block's 2:1 outline can only take it on its side.

The block's 2:1 outline stays the specification's target. The block and its
releases 1.0 and 1.1 are unchanged and stay open on their DRC item; the tile
signs off only itself.

2. What the tile keeps
======================

The tile takes the following unchanged from release 1.1:

=========================  ===================================================
Item                       Source
=========================  ===================================================
Function                   ``rtl/`` with the patches of ``eco/eco1``
Netlist                    the synthesized patched RTL (``make eco1-synth``)
Limits                     the block's, word for word
                           (``signoff/eri_engine_tall.limits.toml``)
Power intent               ``flow/eri_engine.upf``
Constraints                ``flow/constraints/eri_engine.sdc``, all three modes
Scan, BIST, spares         the block's scripts with the tile's geometry
Stage scripts              shared with the block where they need no change
=========================  ===================================================

3. Outline
==========

The height is set by the upright table. The switched region holds the
table and a 2 um halo at each end (170.6 um), the south strip takes twelve
rows (3.24 um) and the always-on band needs 20 um for the row bus tracks
(272 M6 pins at 0.064 um from 1 um above its lower edge). That is 193.84 um,
and 720 rows give 194.4 um with 0.56 um to spare. At the block's area
limit of 34,440 um2 the width is 177.16 um, which is rounded down to 3,280
sites.

The resulting outline is listed below.

=============================  =========================================
Quantity                       Value
=============================  =========================================
Die and core                   177.12 x 194.40 um (34,432 um2)
Height over width              1.098 (1.0 to 1.2, long side north-south)
Rows                           720 of 0.27 um, four cut at the region edges
Sites                          3,280 of 0.054 um
Utilization at the floorplan   51.7% (``make tall-check-floorplan``)
=============================  =========================================

4. Regions
==========

The regions are those of the block, in the new outline.

=================  ==========================  ===================================
Region             Extent (um)                 Holds
=================  ==========================  ===================================
South strip        y 0 to 3.24, full width     clamps and port buffers of the
                                               south outputs (VDD_AON)
Switched region    y 3.24 to 174.42            every cell of ``u_eri`` (VDD_ERI),
                   full width, exclusive       the macros
Always-on band     y 174.42 to 194.40          row bus stage, APB slave, power
                                               controller (VDD_AON)
=================  ==========================  ===================================

The rows beside the table start east of it, since the 2 um between the die
edge and the table would otherwise hold 1 um stubs of row.

5. Macros
=========

``flow/tall/macros.tcl`` places the macros from the data flow. Quartets
enter on the south edge at the west half, the pair setup writes the E
buffers above them, the Boys logic beside the table feeds Hermite R, whose
results go to the R banks around the crossbar, and the lane writes the
output buffer above the integral pins at the south-east corner.

================  =================  ======  ======================================
Macro             Lower left (um)    Orient  Reason
================  =================  ======  ======================================
Boys table        2.052, 5.280       MY      against the west edge, pins east
                                             toward the Boys logic along M4; lower
                                             edge on the M4 track pitch, a halo to
                                             the edge, the strip and the band
E buffer 0, 1     46.008, 34.848     MY      west column above the pair setup,
                  46.008, 79.920             pins east
E buffer 2, 3     65.718, 34.848     MY      east column, pins east toward the lane
                  65.718, 79.920
R bank 0, 1       100.008, 98.016    MY      west of the crossbar, pins east
                  100.008, 134.736
R bank 2, 3       122.364, 98.016    R0      east of the crossbar, pins west
                  122.364, 134.736
Output buffer     137.700, 7.296     R0      south-east corner above the integral
                  157.410, 7.296             pins, pins west toward the lane
================  =================  ======  ======================================

The R banks stand in two columns 14 um apart, so that every bank's pins
face the crossbar. With the block's single row, two banks face another
bank's back across a 3 um channel, and the router left 78 and then 793
violations at those pins (``runs/tall-01.rst``).

6. Pins
=======

The pin sides and the row bus order are the block's. The row bus enters
west and leaves east, bit j on M4 for even j and M6 for odd j, one pin per
track from 1 um above the band's lower edge, which puts every row bus pin
63.168 um higher than in the block (1,316 M4 and 987 M6 tracks). The
streams lie on the south edge east of the table.

===================================================  ========  ==================
Ports                                                Edge      Span (um)
===================================================  ========  ==================
``row_in_*``                                         west      175.40 to 192.78
``row_out_*``                                        east      175.40 to 192.78
``qin_*``, ``core_clk``, ``core_rst_n``              south     26.33 to 92.44
``iout_*``                                           south     98.44 to 173.12
APB, ``pwr_*``, test, scan, ``row_clk``, ``apb_clk``  north     45.00 to 132.12
===================================================  ========  ==================

7. Power grid
=============

The grid is the block's (specification, section 9) with one change. The
VDD_ERI straps on M7, M8 and M9 and their pin shapes are cut back to the
switched region (``flow/tall/grid_openings.tcl``), because tiles of two
rows of an array abut north to south and a switched strap at either edge
would join the switched rails of both rows. Only VDD_AON and VSS reach the
north and south edges. Seven always-on M7 straps, 25 um apart, cross the
region and join the strip to the band, and an M8 VSS strap at 173.64 to
175.44 um joins the VSS straps of the region and the band. The table takes
its M4 rails from the M5 straps that cross them, as every other macro does,
so the block's escape vias and cut M5 straps are not used.

8. Bumps and feed points
========================

A 50 um bump grid centred on the die would put its top row 27 um below the
band, so the tile sets its own origin: 4 x 4 bumps at x = 13.56 + 50 i and
y = 34.4 + 50 j. Power and VSS alternate in a checkerboard with power where
i + j is even, and the top row's power bumps, inside the band, carry
VDD_AON.

==========  =====  ================================  ===========
Net         Bumps  Centres (um)                      Feed points
==========  =====  ================================  ===========
VDD_AON     2      (63.56, 184.4), (163.56, 184.4)   4
VDD_ERI     6      rows 0 to 2, i + j even           12
VSS         8      i + j odd                         20
==========  =====  ================================  ===========

Each bump feeds the M9 straps of its net under its 16 um pad.
``flow/tall/bump_sources.py`` writes the points from the DEF, and
``make tall-check-bumps`` compares them with the sign-off configuration.
The south strip's only always-on feed is the seven M7 straps across the
region, so ``make tall-check-ir`` reports its worst node beside each rail's.

9. Spare cells
==============

The 280 spare cells are the block's 28 clusters, placed on the tile's own
grid: 21 in the switched region (3 x 7 at 45 x 23 um), 4 in the band
between the row bus clusters (24 um apart) and 3 in the strip (55 um
apart), each at most 3 um from its grid point.

10. Hand-off set
================

The layout is built under the block's name. ``make tall-handoff-views``
writes its views with the block's scripts and renames them, so that every
view names the tile ``eri_engine_tall``: the LEF macro and its FOREIGN
cell, the Liberty libraries and cell, the GDS top cell, the netlist module,
the SPEF design, the UPF's design top, the SDC headers and
``current_design``, and the pin order file. ``make tall-check-views`` runs
the block's view checks on the views as written and then checks that the
renamed set differs from them only in that name, that no view names
``eri_engine`` as a cell, and that a timer links the tile in a wrapper from
each timing model. ``make tall-equiv`` proves the renamed netlist equal to
the patched RTL with the top names mapped.

The set is in ``build/tall/handoff``:

=============================================  =====================================
File                                           Content
=============================================  =====================================
``eri_engine_tall.gds``                        layout, top cell ``eri_engine_tall``
``eri_engine_tall.lef``                        abstract, 177.12 x 194.40 um
``eri_engine_tall.v``                          netlist
``eri_engine_tall.upf``                        power intent
``eri_engine_tall_pins.txt``                   pin order
``eri_engine_tall_{ss,ff}.spef``               parasitics
``eri_engine_tall_{mode}_{ss,ff}.lib``         timing models, one corner a session
``eri_engine_tall_{mode}.sdc``                 stand-alone constraints
=============================================  =====================================

11. Build
=========

The tile is a flow variant with its own settings (``flow/tall/config.mk``)
and results in ``build/tall``. Its new files are the macro placement, pins,
geometry, grid, grid cut-backs, spare grid, floorplan check, bump script,
ECO stage without the escape vias, and a detailed placement hook that
releases border holds that went stale (``runs/tall-01.rst``). The block's
other stage scripts are shared, and every file that the release 1.0 and 1.1
builds read stays as at commit 28ea688, which ``make tall-check-frozen``
checks in CI.

=========================  ==============================================
Target                     Result
=========================  ==============================================
``make tall-place``        placed database, then ``tall-picture``
``make tall-layout``       final DEF, GDS and netlist in ``build/tall/final``
``make signoff-tall``      sign-off of the tile and its own checks
``make tall-ci``           release files, floorplan and switched straps
=========================  ==============================================
