.. ==========================================================================
.. route-15.rst : third-lane netlist, layout of signoff-04
.. ==========================================================================

========
route-15
========

route-13's flow on the netlist of the RTL with the third lane behind the
parameter (one lane built, 55,456 cells at synthesis against 55,438), built
inside signoff-04 from a clean checkout of commit 64e62ac. Routing closed
with no violation and the ECO stage found nothing to repair. Sign-off
failed the VSS drop (2.496% at the row bus input buffers at the west edge)
and listed the M4.W.5 item as open; its record is ``signoff-04.rst``. The
hold buffers rose to 2,154 (port 1,752, scan 366, macro 14, register 21,
other 1) from route-13's 1,574.
