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
DRC figure.

===========  ================  ===============  ========  =========  ==========  ==========  =======================
Run          Stage reached     Core WNS (ps)    TNS (ps)  Hold (ps)  Overflow    DRC         Area (cells, util.)
===========  ================  ===============  ========  =========  ==========  ==========  =======================
place-01     detail placement  not read         not read  not read   not run     not run     61,779 instances
place-02     detail placement  -835.9           -205,873  -1.9       not run     not run     55% (3_place)
place-03     placement repair  +49.4            0         +19.9      not run     not run     62,512 cells, 55%
place-04     placement repair  +46.2            0         +20.2      not run     not run     56% (3_place)
===========  ================  ===============  ========  =========  ==========  ==========  =======================
