.. ==========================================================================
.. route-07.rst : the band's M8 straps against the IR drop misses
.. ==========================================================================

========
route-07
========

Signoff-01 missed the drop limit (2.4%) on VDD_AON in the middle of the
band (2.58%) and on VSS at its east end (2.78%). Three grids were tried,
each routed to the GDS (0 router violations every time) and judged by
sign-off's ``power`` and ``ir`` checks alone on a copy of the layout:

=====  ==============================================  ========  ========  ========
Try    Always-on M8 straps in the band                 VDD_AON   VDD_ERI   VSS
=====  ==============================================  ========  ========  ========
a      1.6 um at 8 um pitch (signoff-01)               2.58%     2.31%     2.78%
b      1.8 um at 5.6 um pitch                          1.76%     2.29%     2.59%
c      0.49 um at 1.06 um pitch, 0.04 um apart         1.36%     2.08%     2.37%
=====  ==============================================  ========  ========  ========

Try c passed, but it was not kept. The LEF allows 0.04 um between M8 wires
under 0.5 um wide, whatever their length, while the DRC deck asks 0.12 um
beside a wire edge of 0.12 to 0.5 um and 1.0 um beside one of 1 um or more
(M8.S.6 and M8.S.8). Sign-off does not judge those two rules, since stock
blocks break them too, but on the 76 windows it drew they rose from one
marker each to 37 each. Straps that break the deck's spacing are no fix.

Try b keeps to the deck: 1.8 um is the widest M8 strap that needs no
second cut a via (1.805 um), and 1.0 um the spacing of long M8 wires. The
VSS map of try b showed where the rest of the drop lay: at the band's east
end the drop rose by 6 mV over the last 24 um, at every height from the
region's top (y = 108 um) into the band, and the band's VSS reached the
region's only through the M7 straps (0.544 um), because each grid's M9
straps end at its own domain's edge (region: y = 106.04 um; band: from
y = 112.24 um). Route-08 joins them.
