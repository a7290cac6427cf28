.. ==========================================================================
.. cts-01.rst : first clock trees and timing repair behind them
.. ==========================================================================

======
cts-01
======

The clock trees were built on the placed database with the clock wires
priced at M5, and timing was repaired only after the constraints were read
again, so that the port delays count from the mean clock arrival. The tree
builder reported::

    Clock net "core_clk" has 9154 sinks.    Created 562 clock buffers.
    Latency 234.7 - 371.0 ps, skew 136.3 ps, largest slew at a register 38.4 ps
    Clock net "row_clk" has 1090 sinks.     Created 49 clock buffers.
    Latency 176.7 - 179.9 ps, skew 3.1 ps, largest slew at a register 32.5 ps
    Clock net "apb_clk" has 96 sinks.       Created 5 clock buffers.
    Latency 84.0 - 85.6 ps, skew 1.6 ps, largest slew at a register 29.5 ps

The core_clk skew is that of the 15 clock gates of the memory wrappers,
which the tree drives 110 to 190 ps early so that the macro clock pins come
close to the flops. The flops alone spread over 21 ps (340 to 361 ps at
the slow corner), and the 1,088 row bus port registers over 3.6 ps, so the
port register rule needs no skew bound on the tree.

The placed database held 190 always-on cells on VDD_ERI: legalization had
moved them from the switched region, where global placement left them, into
the band and the strip after their supplies were connected. The clock tree
step now connects the supplies again before the trees are built. The router
puts its own tree and repair cells into the region's group, so the sorting
script found nothing to add (``domains: 0 added cells joined region ERI``).

Setup started at -104 ps on the enable of the output buffer's clock gate
and was met with 2,112 buffers and 4,743 threshold swaps. Hold repair, with
a margin of 10 ps, took 1,513 buffers, most of them on scan inputs and on
the row bus inputs, whose minimum input delay of zero counts from the mean
arrival.

=======================  ===========  ===========
Figure                   before       after
=======================  ===========  ===========
Setup WNS (slow)         -104.3 ps    +25.0 ps
Setup TNS                -1,356 ps    0
Hold WNS (fast)          -27.3 ps     +10.0 ps
Hold endpoints failing   1,158        0
Cells on the wrong rail  190          0
=======================  ===========  ===========

The figures are on placement estimates. Global routing of this database
stopped at the Boys table's pins (route-01).
