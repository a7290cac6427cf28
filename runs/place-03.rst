.. ==========================================================================
.. place-03.rst : placed timing at the target clock
.. ==========================================================================

========
place-03
========

With the macros timed, the placed database (``3_place``) reached -21.4 ps
on core_clk. The worst path runs from ``iout_ready`` (560 ps input delay)
through the output buffer's level count::

    560.0  560.0 ^ input external delay
     27.1  587.1 ^ iout_ready (in)
    ...
      0.0 1195.0 ^ u_eri.u_out_buf.fifo_level[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    -21.4   slack (VIOLATED)

The placement repair step of the flow then met every clock with 1,134
buffers and 31,648 resized cells, at 55% utilization and 7.0% SLVT cells
(4,353 of 62,512).

=============  ==========  ==========
Clock          3_place     repaired
=============  ==========  ==========
core_clk       -21.4 ps    +49.4 ps
row_clk        +177.5 ps   +266.7 ps
apb_clk        +5,108 ps   +5,090 ps
hold (all)     +19.9 ps    +19.9 ps
=============  ==========  ==========

Clocks are ideal at this stage, so the figures leave out clock skew and the
tree's insertion delay. Global routing, congestion and the row bus corridor
were not run.
