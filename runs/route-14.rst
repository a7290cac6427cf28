.. ==========================================================================
.. route-14.rst : library VIA45 below the Boys table pins
.. ==========================================================================

========
route-14
========

A further attempt at the Boys table pins after signoff-03 found the
quarter-turned pads of route-13 under the deck's M4 horizontal width
(M4.W.5). Each pin got the library's VIA45 as it stands, its 0.046 um wide
east-west M4 pad abutting the pin from outside the table, and nothing drawn
over the pin, so that every M4 shape is wide enough for the deck. The
layout was routed as route-13 (stand-in ports, vias drawn after detailed
routing) on a trial build, and checked with sign-off's routing, DRC and
parasitics parts (``signoff run signoff/eri_engine.toml --only
routing,drc,parasitics``).

The pad touches the kit's obstruction on both sides of the pin, and the
routing check failed with 626 markers at the table's pins:

=====================  =======
Rule                   Markers
=====================  =======
Short (M4, macro)      276
Rect_Only (M4)         276
Metal_Spacing (M4)     59
Lef58Enclosure (M4)    14
Lef58EolKeepOut (M4)   1
=====================  =======

The DRC deck found 22 markers of rule M4.AUX.3 (M4 may not bend) in its 76
sampled windows, at the joint of the pad and the short M4 segment that
ties the via to the pin for extraction. The router's own rule check gave 92 shorts, 92 MinArea, 92 RectOnly and
184 RightWayOnGridOnly markers. route-13, with 12 DRC markers and none in
the routing check (signoff-03), stays the layout, and the item is listed in
``signoff/pending``.
