.. ==========================================================================
.. layout.rst : clock trees, routing and the final layout
.. ==========================================================================

==================================
Clock trees, routing and the GDS
==================================

1. Clock trees
==============

Each clock gets one tree from its port. The trees are built after
placement with the clock wires priced at M5, and timing is repaired only
after the constraints are read again, because the port delays count from
the mean clock arrival at the registers. The trees are listed below with
the figures of run cts-01 at the slow corner.

============  =======  ============================  ===================
Clock         Sinks    Serves                        Port registers
============  =======  ============================  ===================
``core_clk``  9,154    flops and the 15 clock gates  within 21 ps
                       of the memory wrappers
``row_clk``   1,090    both row bus stages           within 4 ps
``apb_clk``   96       the always-on band            within 2 ps
============  =======  ============================  ===================

The tree drives the clock gates of the memory wrappers 110 to 190 ps ahead
of the flops, so that the macro clock pins come close to them. The tree and
repair cells of the switched region join its group and take VDD_ERI; those
in the band and the strip take VDD_AON.

Hold is repaired to a margin of 10 ps at the fast corner, which also covers
the hold time of the memories' inputs. Every input port gets a buffer of
its own, and every output port that is driven from logic gets one too.

2. Memory abstracts
===================

The kit's memory abstracts reach their M4 supply rails to within 0.024 um
of the signal pins, which leaves no room for a via on a pin. The Boys table
lies on its side, so every one of its pins is reached by a via from M5, and
the R banks face 1.5 um channels where the router lands vias on pins too.
The layout therefore reads run-time copies of these two abstracts, in which
the rails start 0.3 um and the M4 obstruction 0.1 um from the pin edge.
Pins, size and all other layers are the kit's. Sign-off must read the same
copies.

3. Grid openings
================

Five changes are made to the grid after it is built:

* Every M5 strap over the Boys table is cut from 0.8 um below its pin edge
  to its north edge. The table lies on its side, so its M4 rails run
  parallel to the M5 straps, which would join only the few rails they
  happen to cover, and the pins need every M5 track.
* Each of the table's 434 M4 rails instead takes a stacked via (two V4
  cuts, an M5 pad on a track inside the rail, two V5 cuts) to every M6
  strap of its net that crosses it: 1,736 stacks, and no rail without one.
* Over the row bus pins, the band's M6 straps stop 4 um short of both die
  edges.
* A via that lies inside a larger via of the same net is removed.
* Each grid's M9 straps end at its own domain's edge, so VSS would pass
  between the region and the band on the M7 straps alone. An M8 VSS strap
  across the die, between the region's highest M8 strap and the band's
  lowest (y = 109.64 to 111.44 um), joins the two: the region's VSS M9
  straps are extended up to it and the band's down to it, each with an M8
  to M9 via, and every VSS M7 strap that crosses it takes an M7 to M8 via.
  The extended straps also run under the pads of the top row's VSS bumps,
  which therefore feed four straps each.

All supplies stay in one piece after the changes. Because the table's
M5 straps are gone, the rows between the table and the band are cut back
to their parts beyond the table's ends when the macros are placed: cells
there would draw their current along the M2 rails from beyond the table.

4. Placement edge row
=====================

The highest row left in the switched region, at y = 110.70 um, carries no
cells. OpenROAD's placement check counts that row as outside the region
once the rows at the region's top edge are cut, so the row is blocked
between its tap cells before the clock trees are built.
