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

2. Memory pins
==============

The layout is built and signed off on the kit's memory abstracts as they
are. Their M4 supply rails start 0.024 um beyond the signal pins, and the
M4 obstruction of the Boys table, the E buffers and the output buffer
covers the whole macro, so a pin is reached legally only by an M4 wire that
leaves it straight out of the pin edge. The E buffers, the R banks and the
output buffer stand upright, with that edge facing a pin channel of at least
3 um, and the router leaves every pin along M4 there.

The Boys table lies on its side, so its M4 pins sit on its south edge,
across the M4 direction, and M4 is a right-way, on-grid layer in this kit. A
library via on a pin would put its M4 pad into the obstruction, and the
router finds no access point (92 pins without one, run route-09). Each pin
is therefore reached by an escape via (``VIA45_PIN``, drawn by
``flow/scripts/boys_access.tcl``): the library's VIA45 turned a quarter, so
that its 0.024 um wide M4 pad lies in line with the pin, covers it and runs
0.060 um out of the table edge, which gives the pad M4's minimum area of
0.002 um2 on its own. The cut and the M5 pad lie over the pin and the edge,
where the abstract has no obstruction, and the router's M5 wire joins the
pad from the south. The pad runs north-south on a layer whose wires run
east-west: OpenROAD's rule check, which sign-off runs, reports nothing
there, but the router's own check reports each of the 92 pads as a
RightWayOnGridOnly marker. On the kit's abstract a pin on the table's side
has no access that runs east-west. The table is moved 10 nm west of its snapped
place so that every pin centre lies on an M5 track.

The router does not route to a pin whose access it cannot compute, so
each table pin is taken off its net before global routing and stands in
as a port on the via's M5 pad, with the via's M4 and V4 shapes held as
obstructions. After detailed routing the pins are joined again, the
stand-ins and obstructions are removed and the 92 vias are drawn into their
nets. The table's 434 M4 rails take their stacked vias at least 1 um from
the pin edge, on the kit's rails (section 3).

3. Grid openings
================

Five changes are made to the grid after it is built:

* Every M5 strap over the Boys table is cut from 0.8 um below its pin edge
  to its north edge. The table lies on its side, so its M4 rails run
  parallel to the M5 straps, which would join only the few rails they
  happen to cover, and the escape vias need every M5 track.
* Each of the table's 434 M4 rails instead takes a stacked via (two V4
  cuts, an M5 pad on a track inside the rail, two V5 cuts) to every M6
  strap of its net that crosses it: 1,736 stacks, and no rail without one.
* Over the row bus pins, the band's M6 straps stop 4 um short of both die
  edges, and those 4 um of the band hold no cells (a placement blockage
  beside the row end caps). Row bus input buffers placed there drew their
  current along the M2 rails and raised the VSS drop to 2.50% (signoff-04).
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

5. Spare cells
==============

The block carries 28 clusters of spare cells for metal-only changes after
tape-out. Each cluster holds the ten RVT cells below in one row, fixed in
place, and every input sits on one of the cluster's two tie nets. The
clusters are added after global placement, once the scan chains are
stitched (``flow/scripts/spares.tcl``), so no spare flip-flop is ever
swapped or stitched into a chain.

The cells of one cluster are listed below.

=======  ========================  =====  ===============================
Cell     Master                    Sites  Inputs
=======  ========================  =====  ===============================
tie_lo   TIELOx1_ASAP7_75t_R       3      (drives the low net)
inv      INVx2_ASAP7_75t_R         4      low
buf      BUFx2_ASAP7_75t_R         5      low
nand2    NAND2x1_ASAP7_75t_R       6      low
nor2     NOR2x1_ASAP7_75t_R        6      low
ao22     AO22x1_ASAP7_75t_R        9      low
oa22     OA22x2_ASAP7_75t_R        10     low
xor2     XOR2x2_ASAP7_75t_R        11     low
flop     DFFASRHQNx1_ASAP7_75t_R   26     CLK, D and RESETN low, SETN high
tie_hi   TIEHIx1_ASAP7_75t_R       3      (drives the high net)
=======  ========================  =====  ===============================

A cluster is 83 sites (4.48 um) wide and covers 1.21 um2. The AO22 and the
inverter together make a 2:1 multiplexer. The flip-flop has an asynchronous
set and reset. While it is spare its reset is held active, so QN is high
without a clock and the netlist simulations never see it unknown. With both
pins tied high it behaves as the block's DFFHQN registers, and with RESETN
on a reset net it serves as a reset register. Its clock pin on the tie net
keeps it out of the clock trees. The gates and tie cells are dont_touch and
the tie nets are held, so that repair neither removes, resizes nor splits
them. The flip-flops are not dont_touch, because the tree builder stops on
a dont_touch flip-flop.

The clusters lie on a regular grid in each area, on the supply of that
area's domain, as listed below. Each cluster takes the free stretch of row
nearest its grid point that lies at least 3 um from every macro, which
keeps it out of the pin channels, and never the placement edge row of
section 4. A grid point on a macro therefore moves to the macro's edge, by
up to 26.1 um (``u_eri.u_spare_13``, beside the output buffer).

===============  ========  =====  ===========  =======  ==========================
Area             Clusters  Grid   Pitch (um)   Supply   Instances
===============  ========  =====  ===========  =======  ==========================
Switched region  21        7 x 3  37.5 x 36.0  VDD_ERI  u_eri.u_spare_00 to 20
Always-on band   4         4 x 1  45.6         VDD_AON  u_aon.u_spare_00 to 03
South strip      3         3 x 1  87.48        VDD_AON  u_aon.u_spare_04 to 06
===============  ========  =====  ===========  =======  ==========================

The band's clusters lie between x = 40 and x = 222.44 um, clear of the row
bus flip-flops at its ends. A spare may be wired only to logic of its own
domain, and a switched signal reaches an always-on spare only through a
clamp.

The 280 spare cells add 33.9 um2, 0.10% of the core. They count as standard
cells in the utilization of the routed block: 56.03% with them and 55.93%
without on the final database of route-12 (``make check-spares``). They are
added after placement, so the 51.7% at the floorplan leaves them out.
``make check-spares`` fails if a spare is missing, an input is off its tie
net, a spare is on the wrong supply or group or off its rows, or a spare is
in a scan chain.
