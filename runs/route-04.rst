.. ==========================================================================
.. route-04.rst : region edge row and input buffers, border held
.. ==========================================================================

========
route-04
========

The clock tree step now blocks the region's highest row between its tap
cells and buffers every input port without a buffer (177 ports). This run
was also the first on the floorplan scripts that hold the nets across the
domain border against repair. Detailed routing again closed with no
violation, and sign-off of the layout passed placement, grid, slack (setup
+28.2 ps, hold +10.2 ps) and clocks. Electrical failed on two new items::

    fail slew/func_on/SS: 6 pins over; worst
    u_aon.u_iso.g_bit[167].u_clamp.u_cell/A 0.4873 ns (at most 0.32),
    rebuffer2435/A 0.4683 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between:
    scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

The slow pins lie on the nets from the last flop of two switched scan
chains to their clamps at the north edge. Those nets cross the border, so
the hold kept repair from buffering them, as it had in route-03. The eight
scan outputs of the switched chains are driven straight from their clamps,
because the port buffers were placed while the clamps still had a constant
input.

The clock tree step now lifts the border hold for the design repair alone
(230 nets), takes it again before timing repair, and stops with an error if
any always-on cell other than a clamp then loads a switched net. Every output
port driven from logic gets a buffer (9 ports). The routing check failed as
in route-03, on the kit's abstracts only, with no trace short left: the M4
obstruction of the copies now starts 0.1 um in, so no wire runs along a pin
edge inside a macro.

=========================  ===========  ===========
Figure                     route-03     route-04
=========================  ===========  ===========
Region placement faults    141          0
Ports without a buffer     218          8
Slew limit misses (SS)     0            6
Routing markers, kit LEF   1,143        345
Trace shorts, kit LEF      77           0
Setup slack, sign-off      +48.5 ps     +28.2 ps
Hold slack, sign-off       +6.2 ps      +10.2 ps
=========================  ===========  ===========
