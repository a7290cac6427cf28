.. ==========================================================================
.. tall-01.rst : first layouts of the tall tile
.. ==========================================================================

=======
tall-01
=======

The tall tile was laid out four times and tried once more in a scratch
build, each run from the floorplan at eight threads (``make tall-layout``,
``build/tall``). Every run took about six minutes to the final GDS. Runs 1
to 3 differ in the R bank placement, run 4 in a detailed placement hook.

1. R banks
==========

Run 1 placed the R banks as the block does, in one row with the crossbar
between the pairs, here under the band at y = 128 um. Detailed routing
stopped after four rounds with 78 violations. Most lay at the pin edges of
banks 2 and 3, where bank 3 faces the back of bank 2 across a 3 um channel,
and the router's own diagnosis named them::

    6 at ( 148.12 128.31 ) - ( 148.17 129.57 ): pins or wires hemmed in by obstructions or supply wires
    10 at ( 136.60 132.94 ) - ( 136.81 133.85 ): more nets than tracks

The other 12 were end-of-line markers between row bus wires at the west
pins. Run 2 moved each bank so that its pin edge met the track grids at the
same 0.432 um phase as in the block. That gave 793 violations at the pin
edges of banks 1, 2 and 3, so the phase is not the cause and was dropped.

Run 3 stands the banks in two columns 14 um apart, banks 0 and 1 facing
east and banks 2 and 3 west, so that no bank's pins face another bank's
back. Detailed routing ended with no violation.

2. Stale border holds
=====================

The ECO stage of run 3 found 130 slew violations that its repair could not
touch, up to 443.6 ps against 320 ps, all on one net: ``rebuffer15``
drives the fifth input of 82 BIST compare gates spread from the table to
the output buffer. The net was held as a border net. The floorplan's
repair added ``rebuffer15`` before the switched region existed, so it
joined no group, and its nets were held as crossing the border when the
region was made. Detailed placement later sorted it into the switched
group, but nothing released the hold. The tile's detailed placement hook
(``flow/tall/sort_domains.tcl``) releases every held net whose cells now
lie in one domain, except spare tie nets. In run 4 it released 328 nets.
The block's database has 399 such nets, which are listed as a weakness of
the released scripts and left as released.

3. Results
==========

The table compares the runs. Slacks are the flow's at the slow corner
(setup) and the fast corner (hold), after the ECO stage's extraction.

===============================  ==========  ==========  ==========  ==========
Figure                           run 1       run 2       run 3       run 4
===============================  ==========  ==========  ==========  ==========
Worst slack, detailed placement  -63.3 ps    not read    not read    +0.1 ps
Global route overflow (edges)    34          not read    34          30
Router violations                78          793         0           0
Slew violations after routing    not read    not read    130         0
Setup, slow                      not read    not read    +29.6 ps    +36.8 ps
Hold, fast                       not read    not read    +9.3 ps     +9.2 ps
Hold buffers (tree, route)       1,023, 956  not read    not read    1,148, 409
Wire length                      558,255 um  not read    not read    552,377 um
===============================  ==========  ==========  ==========  ==========

Run 4 was repeated from the floorplan and gave a byte-identical final DEF.
It is the tile's layout. ``make tall-check-floorplan`` passes 22 of 22 on it
and fails 4 on the block's database (outline, macro places, orientation,
table); the block's check passes 21 of 21 on the block and fails 3 on the
tile (outline, macro places, orientation).

4. Overflow left
================

Global routing ends with 30 gcell edges one track over the derated
capacity. Twenty lie in the gcells from x = 121.98 to 123.69 um, where the
pins of banks 2 and 3 enter, two elsewhere in the region and eight in the
band.
Detailed routing resolves them with no violation. A scratch run moved banks
2 and 3 to the next gcell boundary (crossbar 14.22 um), which left 18 edges
but 234 router violations, so it was not taken.

5. Early sign-off
=================

``signoff run signoff/eri_engine_tall.toml --early`` on run 1's placed DEF,
before its routing, and ``make tall-early`` on run 4's placed DEF both
ended in SIGNOFF PARTIAL with 5 of 5 passed (lock, placement, exceptions,
constrained, sdc). Sign-off's full run on run 4's working build, before
signoff-07, passed every check but record, which had no row yet: setup
+44.1 ps, hold +8.3 ps, IR 2.25% at most, drc 3 of 3.
