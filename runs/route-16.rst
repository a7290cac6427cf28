.. ==========================================================================
.. route-16.rst : band edges kept free, and the hold repair passes
.. ==========================================================================

========
route-16
========

route-15 with a placement blockage over the 4 um at each end of the band
where the M6 straps are cut back over the row bus pins, so that no cell
there draws its current along the M2 rails alone. The flow ran in the
working build folder with hold repaired on the global routes only.

After detailed routing the ECO stage found 367 hold misses at the fast
corner (worst -7.2 ps) and 507 ends under the 10 ps margin, repaired them
with 1,558 added and 310 resized cells, rerouted 3,412 nets with no router
violation and restored all 92 escape vias (``reports/eco.rpt``):

=======================  ========  =======
Flow's figure (ps)       before    after
=======================  ========  =======
Setup, slow              34.18     34.16
Hold, slow               -3.89     32.11
Hold, fast               -7.16     13.19
Hold ends failing        367       0
=======================  ========  =======

The layout then carried 2,849 hold buffers. The same layout with the
repair after the tree restored (a trial in a separate build folder) carried
1,842 (port 961, scan 497, macro 42, register 339, other 3) and the ECO
stage found nothing, so both repair passes were restored for the layout of
signoff-05 (route-17).

Sign-off's power and IR parts on route-16 (``signoff run
signoff/eri_engine.toml --only power,ir``) gave 71.2 mW and a drop of
1.94% on VDD_AON, 1.98% on VDD_ERI and 1.98% on VSS, whose worst node moved
from the west edge's input buffers (2.50% in route-15) to a row_clk leaf
buffer at x = 13.6 um.
