.. ==========================================================================
.. route-01.rst : Boys table pins without access
.. ==========================================================================

========
route-01
========

Global routing of cts-01 stopped at the pin access step::

    [ERROR DRT-0073] No access point for u_eri.u_boys_table.u_macro/rd_out[0]
    (fakeram7_2048x39). 92 pins have none

Every signal pin of the kit's 2048x39 abstract is a 24 nm square of M4 on
its west edge, with the M4 obstruction over the whole macro and the M4
supply rails starting 24 nm from the pins. Upright, a pin is reached by an
M4 wire that leaves it westward. Turned R90, the pins face south, where M4
runs across the wire's way, so each pin can only be reached by a via from
M5. That via's M4 enclosure is 46 nm wide, overlaps the obstruction and
lies 24 nm from a rail where the wide-metal rule asks 72 nm. Moving the
table onto the M4 and M5 tracks left the same 92 pins shut in, and cutting
the obstruction back alone left the 23 pins that sit in front of a rail.

The layout now reads a run-time copy of the abstract, written by
``flow/scripts/macro_lef.tcl``, with the rails starting 0.3 um and the M4
obstruction 0.1 um from the pin edge. Pins, size and the other layers are
unchanged. Pin access then found every pin, but detailed routing stopped
again on 19 pins that lie under the M5 supply straps crossing the table's
edge. The grid is now opened there by ``flow/scripts/grid_openings.tcl``
after the grid is built: each M5 strap over the table is cut from 0.8 um
below the pin edge to 0.2 um above it, and both parts stay joined to the
M6 straps and rails (``check_power_grid`` passes on every supply).

==========================  ===========  =============  ================
Figure                      kit LEF      copy, straps   copy, openings
==========================  ===========  =============  ================
Boys pins without access    92           0 (global)     0
Pins shut in at detailed    not reached  19             0
==========================  ===========  =============  ================

The copy is named by the layout's settings only. Sign-off reads the kit's
abstract unless its configuration names the copy under ``[[macro]]``.
