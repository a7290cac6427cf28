.. ==========================================================================
.. route-13.rst : escape-via pads at M4's minimum area
.. ==========================================================================

========
route-13
========

route-12 with the M4 pad of the Boys table's escape via (``VIA45_PIN``)
drawn 0.084 um long instead of 0.046 um, from the pin's inner edge to
0.060 um outside the table: 0.0020 um2, M4's minimum area, on its own.
Only the route stage and those after it ran again.

Routing closed with no violation. The router's own rule check on the final
database now reports only the 92 RightWayOnGridOnly markers at the pads,
which run north-south on M4; OpenROAD's rule check on the DEF reports none
at the table's pins.
