.. ==========================================================================
.. runs.rst : table of layout runs
.. ==========================================================================

====
Runs
====

Every layout run that decided something is listed below, newest last, with
a record of its own. Slacks are at the slow corner with ideal clocks, 5% OCV
and the specification's uncertainties, from ``make place`` and the
placement repair step of the flow. Runs before routing have no overflow or
DRC figure. From the clock trees on, clocks are propagated, and the slacks
of routed runs are sign-off's worst over the three modes (setup at the slow
corner, hold at the fast one). Overflow counts the gcell edges over the
derated capacity. DRC is the violation count that detailed routing
reports at its end (``5_route_drc.rpt``). It is not the router's own rule
check of the final database (``drt::check_drc``): from route-13 to route-17
that check reports 92 RightWayOnGridOnly markers, one at each Boys table
escape-via pad (route-13), and route-10 and route-14 list its counts in
their records. The deck's own markers are in the sign-off records.

=========  ================  =============  ========  ============  ========  =======  ============================
Run        Stage reached     Core WNS (ps)  TNS (ps)  Hold (ps)     Overflow  DRC      Area (cells, util.)
=========  ================  =============  ========  ============  ========  =======  ============================
place-01   detail placement  not read       not read  not read      not run   not run  61,779 instances
place-02   detail placement  -835.9         -205,873  -1.9          not run   not run  55% (3_place)
place-03   placement repair  +49.4          0         +19.9         not run   not run  62,512 cells, 55%
place-04   placement repair  +46.2          0         +20.2         not run   not run  56% (3_place)
cts-01     clock trees       +25.0          0         +10.0         not run   not run  57%
route-01   global route      not read       not read  not read      stopped   not run  57%
route-02   detailed route    +19.3          0         not read      27 edges  2,309    57%
route-03   final, GDS        +48.5          0         +6.2          25 edges  0        9,161 um2, 56%
route-04   final, GDS        +28.2          0         +10.2         40 edges  0        9,281 um2, 57%
route-05   final, GDS        +40.7          0         +10.3         40 edges  0        9,302 um2, 57%
route-06   final, GDS        +31.3          0         +9.1          29 edges  0        9,197 um2, 56.6%
route-07   final, GDS        not read       not read  not read      not read  0        three grids, drop only
route-08   final, GDS        +42.8          0         +9.6          18 edges  0        9,232 um2, 56.7%
route-09   global route      not read       not read  not read      stopped   not run  kit abstracts, no access
route-10   detailed route    not read       not read  not read      not read  0        escape wires, 276 markers
route-11   final, GDS        +34.0          0         +9.1          14 edges  0        9,154 um2, 56.5%
route-12   final, GDS        +36.8 (flow)   0         not read      11 edges  0        9,168 um2, 56.0%
route-13   final, GDS        +43            0         +8            11 edges  0        9,168 um2, 56.0%
route-14   final, GDS        not read       not read  not read      not read  0        VIA45 below the pins
route-15   final, GDS        +59.9          0         +5.4          not read  0        9,237 um2, 56.2%
route-16   final, ECO, GDS   +34.2 (flow)   0         +13.2 (flow)  not read  0        2,849 hold buffers
route-17   final, GDS        +65.1          0         +7.5          not read  0        9,188 um2, 56.6%
tall-01/1  final, GDS        not read       not read  not read      34 edges  78       tall tile, R banks in a row
tall-01/2  detailed route    not read       not read  not read      not read  793      tall tile, R bank phases
tall-01/3  final, GDS        +29.6 (flow)   0         +9.3 flow     34 edges  0        tall tile, R bank columns
tall-01/4  final, GDS        +44.1          0         +8.3          30 edges  0        9,174 um2, 56.6%
f900-01/1  final, GDS        -8.08 (flow)   -8.1      +9.45 flow    25 edges  0        900 MHz grade, tile settings
f900-01/2  final, GDS        +40.3 (flow)   0         +5.45 flow    39 edges  0        clock gate skew
f900-01/3  final, GDS        +34.9 (flow)   0         +8.54 flow    38 edges  0        second M7 straps
f900-01/4  final, GDS        +44.2 (flow)   0         +9.77 flow    27 edges  0        row registers fixed
f900-01/5  final, GDS        +50.6 (flow)   0         +8.30 flow    26 edges  0        release 1.2's row tree
f900-01/6  final, GDS        +33.3 (flow)   0         +0.21 flow    84 edges  0        release 1.2's pins
f900-01/7  final, ECO, GDS   +32.9          0         +12.3         84 edges  0        9,234 um2, 56.2%
eco2-01    final, ECO, GDS   +65.1          0         +7.5          not read  0        11 nets rerouted on 1.1
=========  ================  =============  ========  ============  ========  =======  ============================

Whole sign-off runs have records of their own:

===========  ============  ==================================================
Run          Layout        Verdict
===========  ============  ==================================================
signoff-01   route-06      SIGNOFF FAIL: 26 passed; gatesim, ir, record failed
signoff-02   route-08      SIGNOFF PASS: 28 passed, 6 not applicable
signoff-03   route-13      SIGNOFF FAIL: 27 passed; drc failed (M4.W.5)
signoff-04   route-15      SIGNOFF FAIL: 26 passed; ir failed; drc open
signoff-05   route-17      SIGNOFF OPEN: 27 passed; drc open (pending)
signoff-06   route-17      release 1.0 SIGNOFF OPEN: 27 passed; drc open;
             eco1-01       ECO 1 SIGNOFF OPEN: 29 passed; drc open
signoff-07   tall-01/4     tall tile SIGNOFF PASS: 28 passed
             tall-01/4     tall tile --release SIGNOFF PASS: 29 passed
signoff-08   f900-01/7     900 MHz grade SIGNOFF PASS: 28 passed
             f900-01/7     900 MHz grade --release SIGNOFF PASS: 29 passed
signoff-09   f900b-01/8    revision B SIGNOFF FAIL: 27 passed; goals failed
signoff-10   f900b-01/11   revision B SIGNOFF PASS: 28 passed
             f900b-01/11   revision B --release SIGNOFF PASS: 29 passed
signoff-11   eco2-01       ECO 2 SIGNOFF FAIL: 29 passed; drc failed (M4.W.5)
             eco2-01       ECO 2 --release SIGNOFF FAIL: 30 passed; drc failed
===========  ============  ==================================================

ECO 1 is recorded in ``eco1-01.rst``: the stage on the release 1.0 final
database, its checks before sign-off and the new bench run on release 1.0.
The tall tile's layouts are recorded in ``tall-01.rst``; the slacks of
tall-01/4 are sign-off's, from a run on the working build before
signoff-07.
The 900 MHz grade's layouts are recorded in ``f900-01.rst``; the slacks of
f900-01/7 are sign-off's (signoff-08), the others the flow's.
ECO 2 is recorded in ``eco2-01.rst``: the stage on the release 1.1 final
database and its checks before sign-off; its slacks are sign-off's
(signoff-11).
Revision B's layouts are recorded in ``f900b-01.rst``, with release 1.3
rebuilt before them; the slacks of f900b-01/8 in signoff-09 and of
f900b-01/11 in signoff-10 are sign-off's, the others the flow's.
