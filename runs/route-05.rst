.. ==========================================================================
.. route-05.rst : routed layout with every port buffered
.. ==========================================================================

========
route-05
========

With the border released for design repair (10 slew misses mended with 38
buffers) and the output ports buffered, the flow ran from the saved
placement to the GDS in about 80 s: the clock tree step 29 s, global
routing 18 s, detailed routing 12 s, and fill, final report and GDS 23 s.
Detailed routing closed with no violation, global routing overflowed 40
gcell edges of the derated capacity and none of the real one, and the
final report met setup by 35 ps on extracted wires.

Sign-off of ``build/final`` passed placement, grid, electrical, slack and
clocks in all three modes::

    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         9 of 9 items passed, 75 s
    PASS  electrical   19 of 19 items passed, 264 s
    PASS  slack        54 of 54 items passed, 266 s
    FAIL  routing      5 of 9 items passed, 428 s
    PASS  clocks       33 of 33 items passed, 1128 s
    setup_slack_ns=0.040748 hold_slack_ns=0.010281

The worst setup path ends in the Hermite R lane's addend register and the
worst hold path at the APB write data. The worst hold at a memory pin is
+28.8 ps, at the Boys table's write data. The routing check fails only on
357 markers between wires at the pins and the M4 rails of the kit's Boys
and R bank abstracts. The same check, run with a copy of the configuration
that names the run-time abstracts under ``[[macro]]``, passed::

    PASS  routing      6 of 6 items passed, 229 s

=========================  ===========================
Figure                     route-05
=========================  ===========================
Setup slack, sign-off      +40.7 ps (SS)
Hold slack, sign-off       +10.3 ps (FF)
Router violations          0
Overflow (derated)         40 edges, none of the real
Wire length                598,432 um
Cell area, utilization     9,302 um2, 57%
Hold buffers               2,883
=========================  ===========================

Not run here: the drop analysis of sign-off, DRC and LVS on the GDS, and the
macros check, which also needs the copies named. The flow's own drop report
takes the Boys table's rails as 98% unjoined (PSM-9101), because the M5
straps run parallel to the table's rails and meet few of them.
