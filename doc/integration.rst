.. ==========================================================================
.. integration.rst : notes for placing eri_engine in a row
.. ==========================================================================

============================
eri_engine integration notes
============================

1. Abutment
===========

Engines abut east to west in rows of eight. The block is 262.44 um wide and
131.22 um tall, and every row bus bit leaves on the east edge at the height
and on the layer at which the same bit enters on the west edge, so the row
bus of one engine meets the next without routing. Bit j of the 544-bit bus
(``row_in_data[0]`` to ``[511]``, then ``row_in_side[0]`` to ``[31]``) sits
on M4 for even j and on M6 for odd j, one pin per track, starting 1 um above
the lower edge of the always-on band (y = 111.22 um). ``flow/scripts/pins.tcl``
places them and ``make check-floorplan`` checks the order on both edges.

The row bus has a latency of exactly two ``row_clk`` cycles in every engine,
and its input and output delays are 0.5 ns each, so the wire between two
abutted engines has no budget of its own beyond the pin.

Block tiles must not abut north to south. The block's VDD_ERI straps on M7
run through the band and the strip to both die edges, at the same x in
every tile, so a tile stacked on another would join the two switched rails,
and switching one tile off would leave it powered from its neighbour. An
array that stacks engines uses the tall derivative ``eri_engine_tall``
(section 6), whose VDD_ERI straps end at its switched region.

2. Supplies and bumps
=====================

The block has three supply nets: VDD_AON, VDD_ERI and VSS. The bumps lie on
a 50 um grid centred on the block, power and VSS in a checkerboard with
power where column plus row is even. The bump map below is the one the IR
analysis uses. Columns are counted from the west, rows from the south.

======  ======  =================  ==========
Column  Row     Centre (um)        Net
======  ======  =================  ==========
0       0       31.22, 15.61       VDD_ERI
2       0       131.22, 15.61      VDD_ERI
4       0       231.22, 15.61      VDD_ERI
1       1       81.22, 65.61       VDD_ERI
3       1       181.22, 65.61      VDD_ERI
0       2       31.22, 115.61      VDD_AON
2       2       131.22, 115.61     VDD_ERI
4       2       231.22, 115.61     VDD_AON
odd     any     column + row odd   VSS
======  ======  =================  ==========

The two VDD_AON bumps sit over the band ends, next to the row bus stage
clusters. Each bump feeds the M9 straps under a 16 um pad; the feed points
are generated from the layout by ``flow/scripts/bump_sources.py`` and stand
in the sign-off configuration.

3. Power sequence
=================

The chip's power manager drives ``pwr_req`` and watches ``pwr_ack`` on
``apb_clk``. It raises ``pwr_req`` once the VDD_ERI rail is stable and may
switch the rail off only after ``pwr_ack`` has fallen. ``core_clk`` must run
during power-up at no less than four times the ``apb_clk`` frequency, so that
the datapath reset lasts 16 ``core_clk`` cycles. At chip power-on
``pwr_req`` must be low, and the datapath must be powered down before
``core_clk`` is stopped. The full sequence is in the interface document,
section 7.

4. Clocks and resets
====================

``core_clk``, ``row_clk`` and ``apb_clk`` are asynchronous to each other,
and each reset pin is asynchronous and synchronized inside by two
flip-flops of its own clock. Each reset pin must be held low across at
least two rising edges of its own clock, with that clock running, because a
shorter pulse may be missed. No flip-flop has an asynchronous reset, so
each reset acts at an edge of its own clock, and from chip power-on the
block's outputs are undefined until each reset has passed its synchronizer
and acted:
``qin_ready`` and ``iout_valid`` are low from the fifth ``core_clk`` edge of
``core_rst_n`` on, and the clamps hold once ``apb_rst_n`` has acted on the
power controller. The port
budgets count from the mean clock arrival at the block's own registers, so
the chip's clock tree must deliver each clock to the pin with the latency
that the block's timing models state.

5. Hand-off views
=================

The block is handed to chip integration as the set of views below.
``make handoff-views`` writes them from the final routed database
(``6_final.odb`` of the layout flow) into ``build/final`` (``HANDOFF_DIR``),
and ``make check-views`` checks them. No view is kept in the repository.
Each timing view comes from a router session of its own for one corner and
one mode, with the parasitics extracted from the same database and the
constraints of ``flow/constraints/eri_engine.sdc`` without their
``set_driving_cell`` lines, which name a cell of the slow library.

The files and their sources are listed in the table below, where MODE is
``func_on``, ``func_off`` or ``shift``.

=============  ===========================  ============================================
View           File                         Made from
=============  ===========================  ============================================
Layout         ``eri_engine.gds``           the flow's merged GDS (``6_final.gds``)
Netlist        ``eri_engine.v``             the flow's final netlist (``6_final.v``)
Parasitics     ``eri_engine_ss.spef``,      extraction of ``6_final.odb`` with the kit's
               ``eri_engine_ff.spef``       rules, which hold one model, so both files
                                            carry the same RC
Power intent   ``eri_engine.upf``           ``flow/eri_engine.upf``
Abstract       ``eri_engine.lef``           ``6_final.odb``
Timing model   ``eri_engine_MODE_ss.lib``,  ``6_final.odb`` with the corner's SPEF and
               ``eri_engine_MODE_ff.lib``   Liberty files, one session a corner and mode
Constraints    ``eri_engine_MODE.sdc``      the same sessions, port delays as numbers
Pin order      ``eri_engine_pins.txt``      ``6_final.odb``
=============  ===========================  ============================================

5.1 Abstract and pin order
--------------------------

The abstract is 262.44 um by 131.22 um. Every signal pin is one shape on
the die edge: the row bus on M4 and M6 at the west and east edges as
section 1 gives it, the quartet and integral streams with ``core_clk`` on
M5 at the south edge, and the APB, power handshake, test and scan pins with
``row_clk`` and ``apb_clk`` on M5 at the north edge. The supply pins
``VDD_AON``, ``VDD_ERI`` and ``VSS`` are the nets' M9 straps (98, 32 and 163
shapes), on which the bumps of section 2 land. M1 to M8 are obstructed over
the whole block, and M9 is free between the straps.

The pin order file lists every port with its edge, layer, direction and
centre. The west edge comes first, then north, east and south, and each
edge is listed in rising coordinate, so that line k of the west edge meets
line k of the east edge of the next engine in the row.

5.2 Timing models and constraints
---------------------------------

Each model is one cell, ``eri_engine``, with the setup and hold of every
input, the clock-to-output arcs of every output and the insertion delay of
the three clocks inside the block. The SDC of a mode holds the mode's
clocks, case analysis, exceptions, loads and derates, sources no file and
gives every port delay from the clock port. Its late delays (``-max``)
include the clock's arrival at the reference register at SS and its early
delays (``-min``) the arrival at FF, so the SDC is meant for setup at SS and
hold at FF. The maximum delays between ``apb_clk`` and ``core_clk`` ignore
clock latency, so each has a twin for the ports whose delays were shifted,
shifted by the same arrival.

A top that uses the models must note four points:

- The models' delay arcs carry no on-chip variation, while their setup and
  hold values carry the block's own. The model cell must be timed with the
  block's derates (0.95 early, 1.05 late), as the SDC does. Without them
  the clock-to-output arcs come out about 5% short.
- On the crossings from ``apb_clk`` to the ``core_clk`` outputs (the clamp
  release to ``qin_ready``, ``iout_*`` and the core scan outputs), the
  block's constraints ignore clock latency and a model cannot. The models
  count the ``apb_clk`` insertion delay there and are up to 66.4 ps
  pessimistic at SS (signoff-05).
- The SDC counts output delays from the clock port, not from a register, so
  it takes no clock reconvergence credit. Against the project constraints
  its outputs are up to 27.2 ps pessimistic (setup at SS, signoff-05);
  its inputs agree within 0.5 ps.
- Each model declares a maximum capacitance of 10 fF on every output, the
  largest load of the constraints, and its arcs are written at that limit.
  ``scan_out[8]`` to ``[10]`` share their nets with logic inside the block,
  so a larger load there slows paths inside the block that the model does
  not show; at the driver's library limit (184 fF) the setup of
  ``apb_penable`` was 9.4 ps longer.

The worst slack at the ports of each interface in the ``func_on`` models is
given in the table below, in ps, under the project constraints with each
model in place of the block and, after the slash, for flat timing of the
routed block. The figures come from ``make check-views`` in signoff-05; the
models agree with flat timing within 4.9 ps at every port (the scan
outputs), and within 1.1 ps at all others.

================  ===========  ===========  ==============  ==============
Interface         Setup, SS    Hold, FF     Clock to        Clock to
                                            output, SS      output, FF
================  ===========  ===========  ==============  ==============
Row bus           49.4/49.4    84.6/84.6    387.6/387.9     142.5/142.6
Quartet stream    151.7/151.6  162.2/162.2  818.1/817.3     281.1/281.2
Integral stream   238.0/238.0  167.3/167.3  708.0/707.2     263.7/263.9
APB and power     808.9/808.9  20.5/20.5    322.0/321.9     103.8/103.8
Scan              353.9/353.9  168.4/168.4  772.7/772.0     85.7/86.0
================  ===========  ===========  ==============  ==============

The clock-to-output columns give the slack of the latest output at SS and
of the earliest output at FF.

In ``func_off`` the clamped outputs (``qin_ready`` and ``iout_*``) have no
arcs. The ``shift`` models give the same port figures with 10 ns clocks.

5.3 Figures that rest on the memories' typical views
----------------------------------------------------

The memories have one typical Liberty view, read at both corners with a
derate of 0.90 early and 1.10 late. Of the ports, only ``iout_ready``
reaches them, at the output buffers' address and chip enable pins, so its
setup in the models can rest on a memory's typical view (on route-12 it
did in the FF models, 168.0 ps, set by the path into the address of
``u_eri.u_obuf0``). Its hold is set by flip-flops at both corners. No
output path starts at a memory.

5.4 Checks
----------

``make check-views`` (``tests/handoff/check_views.py``) fails if any of the
checks below fails or cannot be made.

=====  ===========================================================================
Check  Passes when
=====  ===========================================================================
a      the abstract's signal pins equal the final netlist's ports in name and
       direction, each is one shape on the die edge, the three supply pins lie
       on M9 alone, and the router reads the abstract without a message
b      every row bus bit sits on the west and east edges at the same height and
       on the same layer (M4 for even bits, M6 for odd), in the same order
c      within each clock, every model's slack at every port of the row bus,
       the streams, APB and scan equals flat timing of the routed database
       with the same SDC within 5 ps, and with the crossings no port is more
       than 5 ps optimistic
d      the pin order file lists every pin of the abstract with its edge, layer
       and centre, in the order stated in its header
e      each SDC sources nothing, holds no reference pin or driving cell, and
       reads in a plain timer with both corners' Liberty files, the netlist
       and both SPEF files without a message
f      with each SDC, setup at SS and hold at FF equal those of the project
       constraints at every input within 0.5 ps, and no output is more than
       0.5 ps optimistic
=====  ===========================================================================

6. The tall derivative
======================

``eri_engine_tall`` is the same engine in a 177.12 x 194.40 um tile for
arrays that place engines in rows and columns (``tall.rst``). Its ports,
their sides, the row bus order and layers, the clocks, the power sequence
and the constraints are the block's. The differences an integrator sees
are listed below.

====================  ==========================  ==============================
Item                  Block                       Tall tile
====================  ==========================  ==============================
Outline               262.44 x 131.22 um          177.12 x 194.40 um
Row bus heights       from 111.22 um              from 174.42 um (63.168 um
                                                  higher, whole tracks)
North-south abutment  not allowed                 allowed: only VDD_AON and VSS
                                                  reach the north and south edges
Bumps                 50 um grid centred          4 x 4 at x = 13.56 + 50 i,
                                                  y = 34.4 + 50 j
Hand-off names        ``eri_engine``              ``eri_engine_tall`` throughout
Views                 ``build/final``             ``build/tall/handoff``
====================  ==========================  ==============================

The tile's views name no cell ``eri_engine``, so both sets can be read into
one design. The tile's top-row VSS bumps and its VDD_AON bumps lie over the
band. A column of tiles shares VDD_AON and VSS at the north-south abutment
and each tile keeps its own VDD_ERI.


7. The 900 MHz grade
====================

``eri_engine_tall_f900`` (``f900.rst``) is the tall tile with ``core_clk``
at 1.111 ns. Its abstract equals ``eri_engine_tall``'s but for the cell's
name (``make f900-check-abstract``): outline, pins, layers, bumps and M9
supply pins are the same, so a grade tile takes a release 1.2 tile's place
in a row or a column. Its ports, constraints but for the core period, UPF
and power sequence are release 1.2's.

The row bus between abutted engines has no budget of its own, so the
grade keeps release 1.2's ``row_clk`` tree and holds its insertion delay
to release 1.2's: an engine of either grade may drive the other. The
chip's ``core_clk`` tree is re-timed for 900 MHz in any case, and its
latency and ``apb_clk``'s differ. Insertion delays of the grade's models
beside release 1.2's, at the first point of each clock pin's table
(``make f900-check-models`` on the working build at fb8ddf4, whose final
DEF equals signoff-08's):

==========  ======  ==========================  ==========================
Clock       Corner  Release 1.2, min to max     Grade, min to max (mean)
                    (mean), ps                  ps
==========  ======  ==========================  ==========================
row_clk     SS      123.3 to 136.9 (130.1)      124.9 to 139.7 (132.3)
row_clk     FF      70.8 to 79.2 (75.0)         71.1 to 83.3 (77.2)
core_clk    SS      168.2 to 319.8 (244.0)      219.4 to 301.2 (260.3)
core_clk    FF      96.2 to 183.4 (139.8)       123.0 to 176.1 (149.6)
apb_clk     SS      65.3 to 72.7 (69.0)         74.4 to 86.0 (80.2)
apb_clk     FF      38.0 to 43.2 (40.6)         42.5 to 50.6 (46.5)
==========  ======  ==========================  ==========================

A chip that mixes the grades delivers each grade's ``core_clk`` and
``apb_clk`` with the latency of its own models, and one ``row_clk``
latency to both. The grade's views are written into ``build/f900/handoff``
by ``make f900-handoff-views``, named ``eri_engine_tall_f900`` throughout,
so the three sets can be read into one design.
