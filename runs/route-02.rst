.. ==========================================================================
.. route-02.rst : first detailed route, fixed metal in the way
.. ==========================================================================

========
route-02
========

With the Boys table reachable, global routing overflowed 27 gcell edges of
the derated capacity and none of the real one, and setup met at +19 ps on
global-route parasitics. Detailed routing ran 3 min 37 s and stopped with
2,309 violations that no pass could move::

    Violations left: 1320 Cut Spacing on V6, 438 Metal Spacing on M4,
    162 Lef58EolKeepOut on M4, 162 Lef58SpacingEndOfLine on M4,
    69 Corner Spacing on M4, 38 Lef58EolKeepOut on M5, 36 Short on M4
      45 at ( 262.26 113.76 ) - ( 262.44 114.17 ): more nets than tracks

The 1,320 V6 markers were in the grid itself, before any signal wire: a
check of the placed database gave the same count. Where the always-on M7
straps cross the band's and the strip's M6 straps, the grid generator put
a one-row via on each edge of the M6 strap beside the full 3 x 2 array,
8 nm from its cuts.

About 750 markers lay on the pin edges of R banks 0 and 3, whose pins face
the 1.5 um channels to their neighbours. There the router landed vias on
the pins, and their M4 enclosure came within 24 nm of the banks' own M4
rails, as on the Boys table.

About 200 markers lay at the row bus pins on both die edges. The bus takes
every M6 track of the band there, and the band's M6 straps ran to 0.24 um
from the edge, so one M6 pin in six had its track ended at once and had to
drop to M5 among the M4 pins.

Three fixes followed, all in the grid and the abstracts:

* ``grid_openings.tcl`` removes every via that lies inside a larger via of
  the same net and layers (636 vias).
* It also stops the M6 straps 4 um short of both die edges over the row
  bus pins, with the four supply pin shapes left on the cut ends.
* The R banks read the same kind of run-time abstract as the Boys table.

=========================  ===========  ===========
Figure                     route-02     route-03
=========================  ===========  ===========
Violations after routing   2,309        0
V6 cut spacing (grid)      1,320        0
M4 at R bank pin edges     about 750    0
At the row bus pins        about 200    0
Detailed route time        3 min 37 s   12 s
=========================  ===========  ===========
