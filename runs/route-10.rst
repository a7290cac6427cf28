.. ==========================================================================
.. route-10.rst : Boys table pins as stand-in ports, M4 escape wires
.. ==========================================================================

========
route-10
========

For routing, each Boys table pin was taken off its net and stood in as a
port on the M5 pad of a VIA45 placed 0.108 um south of the table edge,
with the escape wire's M4 and V4 shapes held as obstructions. After
detailed routing the pins were joined again, and the M4 escape wire (pin
centre to the via) and the via were drawn into each net.

Routing closed with no violation, but the router's checker on the routed
database found three markers at every table pin:

==================  =======  =================================================
Marker              Count    Cause
==================  =======  =================================================
RightWayOnGridOnly  92       the escape wire runs north-south on M4
RectOnly            92       the escape wire and the via pad form a T
DeadEnd             92       the drawn wire met the routed wire off its end
==================  =======  =================================================

A pin-wide M4 wire out of the edge is the access that the kit's abstract
leaves, but a wire on M4 must run east-west, so this layout was not kept.
