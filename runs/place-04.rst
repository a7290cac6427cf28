.. ==========================================================================
.. place-04.rst : domain border held, isolation checked
.. ==========================================================================

========
place-04
========

The netlist power-off simulation of place-03's database failed: with the
switched outputs forced unknown, the always-on register
``u_aon.u_apb.xaddr[6]`` went unknown. The floorplan's timing repair had
removed the always-on inverter ``u_aon._3124_`` and connected its load, the
always-on gate ``u_aon._4364_``, to the switched inverter ``u_eri._059102_``,
which computes the same signal::

    1_synth        u_aon._4364_/A  net _0042_          driver u_aon._3124_/Y
    2_1_floorplan  u_aon._4364_/A  net u_eri._014201_  driver u_eri._059102_/Y

Every net that joins cells of both domains is now held before any repair
and released only while scan insertion rewires flip-flops; port nets and
constants stay free, so scan_en still gets its tree. Cells the flow adds
join the switched group when a switched cell drives them or when they drive
only switched cells, and logic outside the group always takes VDD_AON. The
placement check gained an isolation item, which fails on place-03's
database and passes on this one::

    FAIL  isolation/clamps  2 always-on loads of switched nets without a clamp rebuffer5182/A u_aon._4364_/A
    PASS  isolation/clamps  0 always-on loads of switched nets without a clamp

==============================  ==========  ==========
Figure                          place-03    place-04
==============================  ==========  ==========
Boundary nets held              none        622
Unclamped always-on loads       2           0
Netlist power-off simulation    FAIL        PASS
core_clk WNS, 3_place           -21.4 ps    -144.3 ps
core_clk WNS, repaired          +49.4 ps    +46.2 ps
row_clk WNS, repaired           +266.7 ps   +281.3 ps
apb_clk WNS, repaired           +5,090 ps   +5,019 ps
Hold, repaired                  +19.9 ps    +20.2 ps
Utilization after placement     55%         56%
==============================  ==========  ==========

Before the placement repair the worst path now starts at a pair setup
operand register with 291 ps of clock-to-output into the multiplier; the
repair closes it. Clocks are ideal here.
