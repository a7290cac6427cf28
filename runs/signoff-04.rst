.. ==========================================================================
.. signoff-04.rst : whole sign-off from a clean checkout, third-lane RTL
.. ==========================================================================

==========
signoff-04
==========

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` in a clean checkout
of commit 64e62ac: the RTL with the third lane behind the parameter (one
lane built, 55,456 cells at synthesis against 55,438), the ECO stage, the
hand-off views and their checks, and ``signoff/pending`` with the M4.W.5
item. The layout (route-15) is route-13's flow on that netlist. It took 55
minutes. Verdict of the sign-off::

    SIGNOFF FAIL eri_engine (not signed off): 26 passed; failed: ir; open:
    drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The VSS drop reached 2.496% (17.5 mV) at the row bus input buffers at the
west die edge (x = 0.9 um, y = 115.6 um), against 2.4%. The band's M6
straps stop 4 um short of both edges over the row bus pins, and the input
buffers placed there drew their current along the M2 rails; the drop fell
from 17.5 mV at x < 4 um to 16.1 mV at 4 to 8 um. In route-13 the worst
VSS node was an output buffer at the east edge (2.27%). route-16 keeps
cells out of those stretches of the band. The DRC item is open as listed
(22 M4.W.5 markers in the sampled windows, two at each table pin there).

Every own check passed: ``check-place``, the floorplan check, the four
netlist simulations, ``check-final``, ``check-spares``, ``hold-classes``,
``handoff-views`` (16 views in 64 s) and ``check-views`` (7 of 7; the
models agree with flat timing within 5 ps at every port).

=============================  ==========================================
Figure                         signoff-04
=============================  ==========================================
Setup slack                    +59.9 ps (SS; shift +5.12 ns)
Hold slack                     +5.4 ps (FF)
Clock skew, port skew, slew    31.2 ps, 14.1 ps, 31.5 ps
Slew and capacitance           0 misses; worst slew 0.290 of 0.32 ns
Router, routing check          0 violations; no marker
DRC                            22 M4.W.5 markers (open) on 76 of 378
                               windows; 86,642 in rules that stock
                               blocks break too, not judged
IR drop                        VDD_AON 1.98%, VDD_ERI 2.16%, VSS 2.50%
                               (fail)
Power at the (dd|dd) window    71.3 mW (macros 42.0 mW)
Coverage, mutants              99.5% lines, 99.1% branches; 96.7% and
                               95% of control
Cells (synthesis, final)       55,456, 64,728
Utilization                    56.2% (check-final), 56.8% (sign-off)
SLVT share                     6.4% (4,134 of 64,728 cells)
Hold buffers                   2,154 (port 1,752, scan 366, macro 14,
                               register 21, other 1)
=============================  ==========================================

The hold buffers rose from route-13's 1,574 to 2,154 on a netlist that
differs by 18 cells: the single repair on the global routes pads port
chains well past their need on some placements (the worst port chain sits
at +5.7 ps, the median far above it), so the count follows the placement
more than the need.

Worst paths
===========

From sign-off's timing reports (``python3 runs/worst_paths.py
build/signoff/full``); func_off gives the same paths as func_on.

Setup at SS, func_on:

==========================================  ===================================================  ==========  =========  ======  ===============  ====================================================================
Start                                       End                                                  Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
==========================================  ===================================================  ==========  =========  ======  ===============  ====================================================================
u_eri.u_pair_setup.u_fma.sum_2[79]$_DFF_P_  u_eri.u_pair_setup.u_fma.sticky_3$_DFF_P_            59.9        1129       32      -51              u_eri.u_pair_setup.u_fma.sum_2[79]$_DFF_P_ SDFHx1_ASAP7_75t_L 83 ps
u_eri.u_pair_setup.operand_c[26]$_DFFE_PP_  u_eri.u_pair_setup.u_fma.addend_mant_1[26]$_DFF_P_   60.3        1126       31      -53              u_eri.u_pair_setup.operand_c[26]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 107 ps
u_eri.u_hermite_r.lane_c[0][24]$_DFF_P_     u_eri.u_hermite_r.u_lane0.addend_mant_1[25]$_DFF_P_  62.8        1107       34      -49              u_eri.u_hermite_r.lane_c[0][24]$_DFF_P_ SDFHx1_ASAP7_75t_L 96 ps
u_eri.u_boys.u_fma.sum_2[0]$_DFF_P_         u_eri.u_boys.u_fma.sticky_3$_DFF_P_                  63.5        1124       32      -50              u_eri.u_boys.u_fma.sum_2[0]$_DFF_P_ SDFHx1_ASAP7_75t_L 73 ps
u_eri.u_pair_setup.operand_c[26]$_DFFE_PP_  u_eri.u_pair_setup.u_fma.addend_mant_1[25]$_DFF_P_   64.4        1124       31      -53              u_eri.u_pair_setup.operand_c[26]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 107 ps
==========================================  ===================================================  ==========  =========  ======  ===============  ====================================================================

Hold at FF, func_on:

=============  =========================================  ==========  =========  ======  ===============  =================================
Start          End                                        Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
=============  =========================================  ==========  =========  ======  ===============  =================================
qin_data[187]  u_eri.u_qin_unpack.beat[0][187]$_DFFE_PP_  5.4         54         5       port             hold12462 BUFx4_ASAP7_75t_R 16 ps
qin_data[187]  u_eri.u_qin_unpack.beat[1][187]$_DFFE_PP_  5.9         54         5       port             hold12462 BUFx4_ASAP7_75t_R 16 ps
qin_data[55]   u_eri.u_qin_unpack.beat[0][55]$_DFFE_PP_   6.1         52         4       port             input303 BUFx2_ASAP7_75t_R 20 ps
qin_data[219]  u_eri.u_qin_unpack.beat[0][219]$_DFFE_PP_  6.3         55         5       port             hold12472 BUFx4_ASAP7_75t_R 16 ps
qin_data[219]  u_eri.u_qin_unpack.beat[1][219]$_DFFE_PP_  6.4         54         5       port             hold12472 BUFx4_ASAP7_75t_R 16 ps
=============  =========================================  ==========  =========  ======  ===============  =================================

The worst setup path is the pair setup FMA's sum to its sticky bit (32
stages, 1,129 ps of data) with a capture clock 51 ps earlier than the
launch clock, and the other four are FMA alignment paths with the same
skew; a later clock at the FMAs' second and third stages would move them
most. The worst hold paths are quartet stream inputs (``qin_data``) at 5.4
to 6.4 ps, under the 10 ps margin of the repair: core_clk reaches the beat
registers in the west half later than the clock's mean arrival, from which
the input delays count.
