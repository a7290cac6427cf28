.. ==========================================================================
.. route-06.rst : Boys table rails joined, first whole sign-off run
.. ==========================================================================

========
route-06
========

The flow's drop report on route-05 had taken the Boys table's rails as 98%
unjoined: the table lies on its side, so its M4 rails run north-south,
parallel to the M5 straps, which met only the rails they happened to lie
on. This run cuts every M5 strap over the table and joins each of its 434
rails to each M6 strap of its net that crosses it by a stacked via (1,736
stacks, none left out). A first try that kept the straps up to the top of
the region left the rows between the table and the band fed only along
their M2 rails: the flow's drop analysis read 0.27 V at y = 110.43 um over
the table (749 cells below 0.60 V). Those rows are now cut back to their
parts beyond the table's ends, and the cut stops at the table's north edge.

A first attempt with the grid generator alone (a M4 to M6 connection in the
macro grid of the turned table) stopped with PDN-0233: the generator adds
its own straps to the grid and then finds it empty.

The flow ran from the netlist to the GDS in about 4 minutes on 8 threads
(global placement 29 s, clock trees 42 s, global routing 25 s, detailed
routing 31 s). Detailed routing closed with no violation; global routing
ended with 29 gcell edges over the derated capacity and none over the real
one (``make congestion``, ``doc/images/congestion_m6.png``: the band's M6,
where the row bus runs, is the fullest layer at 40% use).

The whole sign-off ran on this layout as run signoff-01 (see that record).

=========================  ===========  ===========
Figure                     route-05     route-06
=========================  ===========  ===========
Setup slack, sign-off      +40.7 ps     +31.3 ps
Hold slack, sign-off       +10.3 ps     +9.1 ps
Router violations          0            0
Overflow (derated)         40 edges     29 edges
Wire length                598,432 um   588,459 um
Cells placed, utilization  9,302 um2    9,197 um2, 56.6%
Hold buffers               2,883        2,058
Boys table rails joined    few          434 of 434
=========================  ===========  ===========

The utilization is sign-off's (cells and macros over the core); the
project's own ``make check-final`` reads 56.1% with fill, decap and taps
left out.
