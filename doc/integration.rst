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
and each reset pin is asynchronous and synchronized inside. Every flip-flop
has a synchronous reset, so from chip power-on the block's outputs are
undefined until each reset has passed its two-flop synchronizer and acted:
``qin_ready`` and ``iout_valid`` are low from the fifth ``core_clk`` edge of
``core_rst_n`` on, and the clamps hold once ``apb_rst_n`` has acted on the
power controller. The port
budgets count from the mean clock arrival at the block's own registers, so
the chip's clock tree must deliver each clock to the pin with the latency
that the block's timing models state.

5. Hand-off views
=================

The hand-off set is the GDS, the LEF abstract, a Liberty timing model per
mode and corner, the final netlist, SPEF, the SDC (``flow/constraints``),
the UPF (``flow/eri_engine.upf``) and the pin order above. The views are
written by the layout flow; the routed views are open (see the README).
