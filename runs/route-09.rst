.. ==========================================================================
.. route-09.rst : kit memory abstracts, router access
.. ==========================================================================

========
route-09
========

The layout of route-08 built on the kit's memory abstracts, unchanged, for
all four memory types, in place of the run-time copies that had the M4
rails and obstruction of the Boys table and the R banks set back from the
pin edge. The R banks moved apart to give banks 0 and 3 a 3 um pin channel
(bank 0 at x = 110.48 um, bank 2 at 147.20 um).

The router found no access point for any of the Boys table's 92 signal
pins, and the global-route stage stopped:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_eri.u_boys_table.u_macro/rd_out[0]
   (fakeram7_2048x39). 92 pins have none (... W: 1, ...). 92 pins of blocks
   lie on no track of their layer (place_macro puts them on tracks), or
   fixed metal shuts them in.

The table lies on its side, so its M4 pins sit on the south edge, across
the M4 direction. A VIA45 on a pin puts its 0.046 um M4 pad 0.011 um into
the obstruction on both sides of the pin, and M4 is a right-way, on-grid
layer (``LEF58_RIGHTWAYONGRIDONLY``), so the router draws no wire straight
out of the edge. No R bank pin was reported.

A second try drew an M4 escape wire from each table pin 0.108 um south to a
VIA45 on the first M4 track clear of the obstruction, as net wiring before
global routing. Global routing then passed, but detailed routing still
asked for its own access to each pin and stopped with the same DRT-0073 at
its end. The router does not take drawn wiring as the way into a pin.
