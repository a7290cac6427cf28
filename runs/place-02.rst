.. ==========================================================================
.. place-02.rst : untimed macro paths at placement
.. ==========================================================================

========
place-02
========

The flow's own placement report gave a worst slack of -10 ps, but a timing
of the same database with the macros' Liberty loaded gave -836 ps on
core_clk, all of it on paths into macro pins::

    u_eri.u_rbank3.u_macro/wmask_in[0] (fakeregfile_128x64) 1165.00 2015.19 -850.19 (VIOLATED)
    u_eri.u_obuf0.u_macro/wd_in[0] (fakeram_256x128)        1165.00 1246.68  -81.68 (VIOLATED)

The flow times two corners and reads the libraries of each corner from
its own list, which held the standard cells alone. Every path into a macro
was therefore untimed and never repaired; one inverter drove 32 mask pins
(165 fF) with a 2.5 ns slew. The same run also timed scan_en against every
clock, which made paths from one port to ten thousand scan enables.

The macro views were added to both corner lists, and the flow's own mode
now cuts only the fan-out of scan_en, which every signed-off mode holds
constant. The shift paths through the scan inputs stay timed.

=========================  ==========  ==========
Figure                     place-02    place-03
=========================  ==========  ==========
core_clk WNS, 3_place      -835.9 ps   -21.4 ps
core_clk WNS, repaired     -2,839 ps   +49.4 ps
row_clk WNS, repaired      +257.5 ps   +266.7 ps
apb_clk WNS, repaired      +5,114 ps   +5,090 ps
=========================  ==========  ==========
