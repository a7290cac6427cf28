.. ==========================================================================
.. route-11.rst : Boys table pins reached by quarter-turned vias
.. ==========================================================================

========
route-11
========

The escape wire of route-10 is replaced by its via alone, turned a quarter
(``VIA45_PIN``, a block via written into the DEF): the library's VIA45
with its M4 pad rotated to 0.024 um wide and 0.046 um long. The pad lies in
line with the pin, covers it and runs 0.022 um out of the table edge, so
it touches no obstruction, and the enclosure rule of V4 (0.011 um on one
pair of sides) holds. The via centre lies on the pin, so that the net's
wiring is joined to it, and the cut and the M5 pad lie over the pin and
the edge, where the abstract has no obstruction. The table moves 10 nm
west of its snapped place to put every pin centre on an M5 track. The
stand-in ports and obstructions of route-10 stay for routing, and after
detailed routing the 92 vias are drawn into their nets, each joined by an
M5 segment to the point where the routed wire meets its pad
(``flow/scripts/boys_access.tcl``).

A first version put the via centre 0.023 um below the edge, outside the
pin. Sign-off's extraction then could not order the 92 nets (ODB-0395) and
wrote them with empty connection sections, so its timing stopped on a
SPEF syntax error. With the centre on the pin, the nets are ordered.

Detailed routing closed with no violation, and sign-off's layout and
timing checks passed on this layout, run on the kit's abstracts
(``signoff run signoff/eri_engine.toml --only
parasitics,slack,electrical,clocks,routing,macros,placement``):

===========  ===========  ==================================================
Check        Result       Note
===========  ===========  ==================================================
placement    4 of 4
macros       19 of 19     the LEF is the kit's
routing      6 of 6       no marker of the technology LEF's rules, no open
                          or short
parasitics   3 of 3
electrical   19 of 19
slack        54 of 54     memory paths are estimates (typical views)
===========  ===========  ==================================================

The R banks, with their pins on 3 um channels, left no marker either.

Worst paths
===========

The tables below list the five worst paths of each check, from sign-off's
timing reports (``python3 runs/worst_paths.py build/signoff/trial``). The
clock skew is the capture clock's arrival less the launch clock's, and the
largest stage is the single cell delay that weighs most on the path.
func_off gives the same paths and slacks as func_on.

Setup at SS, func_on:

=======================================  ===================================================  ==========  =========  ======  ===============  =================================================================
Start                                    End                                                  Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
=======================================  ===================================================  ==========  =========  ======  ===============  =================================================================
u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_  u_eri.u_hermite_r.u_lane0.addend_mant_1[25]$_DFF_P_  34.0        1126       32      -51              u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_ SDFHx1_ASAP7_75t_L 99 ps
u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_  u_eri.u_hermite_r.u_lane0.addend_mant_1[26]$_DFF_P_  50.0        1110       32      -51              u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_ SDFHx1_ASAP7_75t_L 99 ps
u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_  u_eri.u_hermite_r.u_lane0.addend_mant_1[23]$_DFF_P_  67.5        1112       32      -50              u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_ SDFHx1_ASAP7_75t_L 99 ps
u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_  u_eri.u_hermite_r.u_lane0.addend_mant_1[24]$_DFF_P_  69.7        1098       31      -50              u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_ SDFHx1_ASAP7_75t_L 99 ps
u_eri.u_hermite_r.lane_c[1][29]$_DFF_P_  u_eri.u_hermite_r.u_lane1.addend_mant_1[25]$_DFF_P_  74.2        1093       34      -53              u_eri.u_hermite_r.lane_c[1][29]$_DFF_P_ SDFHx1_ASAP7_75t_L 114 ps
=======================================  ===================================================  ==========  =========  ======  ===============  =================================================================

Hold at FF, func_on:

=========================================  =========================================  ==========  =========  ======  ===============  ==================================================================
Start                                      End                                        Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
=========================================  =========================================  ==========  =========  ======  ===============  ==================================================================
u_eri.u_core_regs.load_data[18]$_DFFE_PP_  u_eri.u_boys_table.u_macro                 9.1         76         4       +16              u_eri.u_core_regs.load_data[18]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 38 ps
u_eri.u_core_regs.load_data[5]$_DFFE_PP_   u_eri.u_boys_table.u_macro                 9.4         76         4       +15              u_eri.u_core_regs.load_data[5]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 38 ps
u_eri.u_hermite_r.lane_a[1][27]$_DFF_P_    u_eri.u_hermite_r.lane_b[1][16]$_DFF_P_    10.0        33         2       +22              u_eri.u_hermite_r.lane_a[1][27]$_DFF_P_ SDFHx1_ASAP7_75t_L 33 ps
u_eri.u_core_regs.load_data[2]$_DFFE_PP_   u_eri.u_boys_table.u_macro                 10.2        77         4       +16              u_eri.u_core_regs.load_data[2]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 38 ps
u_eri.u_qin_unpack.beat[0][70]$_DFFE_PP_   u_eri.u_qin_unpack.beat[1][102]$_DFFE_PP_  10.2        41         2       +28              u_eri.u_qin_unpack.beat[0][70]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 41 ps
=========================================  =========================================  ==========  =========  ======  ===============  ==================================================================

Setup at SS, shift (the 10 ns APB and power paths; core_clk paths are
those of func_on):

=============  ================================  ==========  =========  ======  ===============  =====================================
Start          End                               Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
=============  ================================  ==========  =========  ======  ===============  =====================================
apb_paddr[10]  u_aon.u_apb.xwdata[19]$_DFFE_PP_  5075.3      571        10      port             u_aon._4324_ AND3x2_ASAP7_75t_R 91 ps
apb_paddr[10]  u_aon.u_apb.xwdata[17]$_DFFE_PP_  5076.0      570        10      port             u_aon._4324_ AND3x2_ASAP7_75t_R 91 ps
apb_paddr[10]  u_aon.u_apb.xwdata[25]$_DFFE_PP_  5076.0      570        10      port             u_aon._4324_ AND3x2_ASAP7_75t_R 91 ps
apb_paddr[10]  u_aon.u_apb.xwdata[28]$_DFFE_PP_  5076.1      570        10      port             u_aon._4324_ AND3x2_ASAP7_75t_R 91 ps
apb_paddr[10]  u_aon.u_apb.xwdata[23]$_DFFE_PP_  5076.2      570        10      port             u_aon._4324_ AND3x2_ASAP7_75t_R 91 ps
=============  ================================  ==========  =========  ======  ===============  =====================================

Hold at FF, shift:

=========================================  =========================================  ==========  =========  ======  ===============  ==================================================================
Start                                      End                                        Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
=========================================  =========================================  ==========  =========  ======  ===============  ==================================================================
u_eri.u_core_regs.load_data[18]$_DFFE_PP_  u_eri.u_boys_table.u_macro                 9.1         76         4       +16              u_eri.u_core_regs.load_data[18]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 38 ps
u_eri.u_core_regs.load_data[5]$_DFFE_PP_   u_eri.u_boys_table.u_macro                 9.4         76         4       +15              u_eri.u_core_regs.load_data[5]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 38 ps
u_eri.u_hermite_r.lane_a[1][27]$_DFF_P_    u_eri.u_hermite_r.lane_b[1][16]$_DFF_P_    10.0        33         2       +22              u_eri.u_hermite_r.lane_a[1][27]$_DFF_P_ SDFHx1_ASAP7_75t_L 33 ps
u_eri.u_core_regs.load_data[2]$_DFFE_PP_   u_eri.u_boys_table.u_macro                 10.2        77         4       +16              u_eri.u_core_regs.load_data[2]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 38 ps
u_eri.u_qin_unpack.beat[0][70]$_DFFE_PP_   u_eri.u_qin_unpack.beat[1][102]$_DFFE_PP_  10.2        41         2       +28              u_eri.u_qin_unpack.beat[0][70]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 41 ps
=========================================  =========================================  ==========  =========  ======  ===============  ==================================================================

The worst setup path is 32 stages of the Hermite R lane 0 alignment, from
the FMA operand register ``lane_c[0][25]`` to ``addend_mant_1[25]``: 1,126
ps of data, of which the largest stage is the launch flop itself (99 ps),
and a capture clock that arrives 51 ps before the launch clock. The skew
costs more than any one cell, so a later capture clock at the lane's
alignment registers (useful skew of the tree) would move it most; the
logic depth would need a change of the RTL.

The worst hold paths end on the Boys table's write data, which asks 50 ps
of hold: ``load_data[18]`` reaches the pin in 76 ps through four stages,
with the table's clock 16 ps after the register's. The repair's 10 ps
margin is what binds them (9.1 ps at sign-off), and an earlier clock at
the table's pin would move them.
