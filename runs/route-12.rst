.. ==========================================================================
.. route-12.rst : spare cells and a single hold repair
.. ==========================================================================

========
route-12
========

route-11 with the spare cells of the layout section (280 cells in 28
clusters, added after the scan stitch) and with hold repaired once, on the
global routes, instead of after the tree and again on the global routes.
The hold buffers by path class (``make hold-classes`` at the fast corner,
flow mode) were:

=====================================  ========  ==============  ========
Class                                  route-08  route-08 trial  route-12
=====================================  ========  ==============  ========
a  scan shift within one tree          371       349             227
b  scan shift across trees             0         0               0
c  port inputs                         1,706     1,382           1,327
d  macro inputs                        11        9               12
e  synchronizer inputs                 0         0               0
f  register to register                36        29              8
g  other                               0         0               0
Total                                  2,124     1,769           1,574
=====================================  ========  ==============  ========

The route-08 trial is route-08's placement with only the repair changed,
run in a separate folder. The port class was the largest, with a median of
30 ps of hold slack on its chains against the 10 ps margin, because 464 of
its chains took buffers in both repair passes. The real need remains: the
input ports have a minimum delay of 0 from the clock's mean arrival, and
core_clk reaches the west half, where the quartet stream's beat registers
sit, 12 to 15 ps later than the east half. The worst hold of the port
class is +11.8 ps, of the scan class +12.1 ps.

Routing closed with no violation. The spare cells pass ``make
check-spares`` (280 of 280, 560 inputs tied, 210 on VDD_ERI and 70 on
VDD_AON, none in a chain), the floorplan check passes 21 of 21 and
``make check-final`` gives 56.0% utilization and 5.0% SLVT cells.
Sign-off's ``power`` and ``ir`` on this layout gave 70.8 mW and a drop of
1.80% on VDD_AON, 2.04% on VDD_ERI and 2.27% on VSS.

The router's own rule check (``drt::check_drc`` on the final database)
reported two markers at each of the 92 Boys table escape-via pads:
MinArea (the 0.024 x 0.046 um pad holds 0.0011 um2 against 0.002) and
RightWayOnGridOnly. OpenROAD's check, which sign-off runs, reported
neither. route-13 lengthens the pad.
