.. ==========================================================================
.. route-08.rst : VSS bridge between the region and the band
.. ==========================================================================

========
route-08
========

The grid of route-07 try b (always-on M8 straps 1.8 um at 5.6 um pitch)
with an M8 VSS strap across the die between the region's highest M8 strap
and the band's lowest (y = 109.64 to 111.44 um): 65 VSS M9 straps of the
region and the band are extended to it with an M8 to M9 via each, and 33
VSS M7 straps that cross it take an M7 to M8 via. A first version also
extended the south strip's M9 straps, which start below the region, up
through the whole region, and detailed routing found 64 shorts with the
region's VDD_ERI and VDD_AON M9 straps; only straps that start inside the
region are extended now.

The extended straps run under the pads of the two VSS bumps of the top
row, so ``flow/scripts/bump_sources.py`` now gives those bumps four feed
points each, and VSS 22 in all.

Detailed routing closed with no violation. Sign-off's ``power`` and ``ir``
checks on a copy of the layout:

=========  ==========  ==========  ==========
Rail       route-06    route-07 b  route-08
=========  ==========  ==========  ==========
VDD_AON    2.58%       1.76%       1.76%
VDD_ERI    2.31%       2.29%       2.29%
VSS        2.78%       2.59%       2.24%
=========  ==========  ==========  ==========

Power at the (dd|dd) window was 71.0 mW. The whole sign-off then ran on
this layout from a clean checkout (signoff-02).
