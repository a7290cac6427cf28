.. ==========================================================================
.. route-03.rst : first clean route, GDS and sign-off
.. ==========================================================================

========
route-03
========

With the grid openings and both run-time abstracts, detailed routing closed
in 12 s with no violation, and the flow went on to fill, the final report
and the GDS. Global routing overflowed 25 gcell edges of the derated
capacity and none of the real one::

    [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 25 tracks;
    all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 589398 um.

The row bus corridor was measured on the detailed routes, as the horizontal
signal wires that cross the vertical line x = 131 um in the middle of the
die. The band is 20 um tall and holds 416 M4 and 312 M6 tracks, and the
same height over the Boys table holds 318 M6 tracks. The band was crossed
by 192 wires on M4 (46%), 115 on M6 (37%) and 250 on M2, and the table by
8 wires on M6, so the 544 bits of the flop-to-flop leg have room and take
no track over the table. The congestion maps of ``make congestion`` come
from the open router's own global route of the same placement, because the
DEF carries no global routes. They show the band as the busiest part of M4
and M6 and the table's M6 as nearly free.

Sign-off of this layout (slack, clocks, electrical, placement, routing,
grid) met setup by 48.5 ps and hold by 6.2 ps in all three modes, and
passed the clock and grid checks. Three checks failed::

    fail legal: check_placement: region placement (141): load_slew8947, ...
    fail port_buffers: 218 ports meet logic with no buffer or pad between:
    row_in_data[0], row_in_data[102], ...
    fail rules/Short/M4: 593 ... VDD_ERI and net10005 at 155.640 61.152 um

OpenROAD's check counts the highest row left in the switched region as
outside the region, because the rows at the region's top edge are cut: all
141 cells failed in that row, moving them one row down cleared the check,
and cutting that row too moved the fault to the next one. The clock tree
step now blocks that row between its tap cells before the trees are built.
Placement had removed the buffers of about 220 input ports, so the clock
tree step now puts a buffer on every input that has none. The routing
markers all lie against the M4 rails of the kit's abstracts, which sign-off
reads in place of the run-time copies: its configuration has to name the
copies under ``[[macro]]``.

=========================  ===========
Figure                     route-03
=========================  ===========
Setup slack, sign-off      +48.5 ps
Hold slack, sign-off       +6.2 ps
Router violations          0
Overflow (derated)         25 edges
Cell area, utilization     9,161 um2, 56%
=========================  ===========
