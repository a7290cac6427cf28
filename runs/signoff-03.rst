.. ==========================================================================
.. signoff-03.rst : whole sign-off from a clean checkout, on route-13
.. ==========================================================================

==========
signoff-03
==========

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` in a clean checkout
of commit ef85735 with an empty build folder: synthesis, the layout to the
GDS (route-13, on the kit's memory abstracts, with the spare cells and the
single hold repair), the whole ``signoff run`` and the project's own checks
on the final database. It took 47 minutes. Verdict of the sign-off::

    SIGNOFF FAIL eri_engine (not signed off): 27 passed; failed: drc; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC deck found 12 markers of rule M4.W.5 (minimum horizontal width of
M4, 44 nm) in its 76 sampled windows, two at each of the six Boys table
pins in one window (x = 126.4 to 135.3 um, y = 88.77 to 88.85 um): the
escape via's M4 pad is 0.024 um wide and runs north-south. Stock blocks
have none. Neither sign-off's routing check nor OpenROAD's rule check sees
it, because both judge the pad as a via enclosure. The item now stands in
``signoff/pending``; route-14 records a further attempt.

Every own check passed: ``check-place`` in four modes, the floorplan check
(21 of 21), the four netlist simulations, ``check-final``,
``check-spares`` (280 of 280) and ``hold-classes`` (1,574 buffers).

=============================  ==========================================
Figure                         signoff-03
=============================  ==========================================
Setup slack                    +43 ps (SS; shift +5.07 ns)
Hold slack                     +8 ps (FF)
Clock skew, port skew, slew    17 ps, 8 ps, 32.5 ps
Slew and capacitance           0 misses
Router, routing check          0 violations; 0 opens, 0 shorts, no
                               marker of the technology LEF's rules
DRC                            12 M4.W.5 markers on 76 of 378 windows;
                               86,305 markers in 18 rules that stock
                               blocks break too, not judged
LVS                            7 of 7
IR drop, worst rail            2.27% (VSS, 15.9 mV)
Power at the (dd|dd) window    70.8 mW (macros 42.0 mW)
RTL match                      proved but 300 of 33,107 compare points,
                               the FP32 multipliers' partial products
                               (patience = 4)
Netlist simulation             16 of 16
Coverage                       99.5% lines, 99.1% branches
Mutants                        96.7% (29 of 30), 95% of control (19 of 20)
Cells (synthesis, final)       55,438, 64,057
Utilization                    56.0% (check-final), 56.6% (sign-off)
SLVT share                     5.0% (3,212 of 64,057 cells)
Insertion delay, SS            core_clk 183 to 354 ps, row_clk 157 to 192
                               ps, apb_clk 69 to 85 ps
Hold buffers                   1,574 (port 1,327, scan 227, macro 12,
                               register 8)
=============================  ==========================================

Worst paths
===========

From sign-off's timing reports (``python3 runs/worst_paths.py
build/signoff/full`` in the checkout); func_off gives the same paths as
func_on, and the shift setup paths are the 10 ns APB paths (+5.07 ns).

Setup at SS, func_on:

============================================================================  =====================================================================  ==========  =========  ======  ===============  =======================================================================================================
Start                                                                         End                                                                    Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
============================================================================  =====================================================================  ==========  =========  ======  ===============  =======================================================================================================
u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_                                       u_eri.u_hermite_r.u_lane0.addend_mant_1[25]$_DFF_P_                    42.7        1126       32      -51              u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_ SDFHx1_ASAP7_75t_L 100 ps
u_eri.u_hermite_r.lane_a[1][30]$_DFF_P_                                       u_eri.u_hermite_r.u_lane1.product_low_1[35]$_DFF_P_                    56.4        1119       24      -49              u_eri._079135_ FAx1_ASAP7_75t_R 114 ps
u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_                                       u_eri.u_hermite_r.u_lane0.addend_mant_1[26]$_DFF_P_                    57.3        1110       32      -51              u_eri.u_hermite_r.lane_c[0][25]$_DFF_P_ SDFHx1_ASAP7_75t_L 100 ps
u_eri.u_boys.u_fma.sum_2[0]$_DFF_P_                                           u_eri.u_boys.u_fma.scale_3[9]$_DFF_P_                                  65.9        1088       36      -53              u_eri.u_boys.u_fma.sum_2[0]$_DFF_P_ SDFHx1_ASAP7_75t_L 81 ps
u_eri.u_contract_ctl.g_lane[0].g_built.u_lane.u_fma.align_shift_1[0]$_DFF_P_  u_eri.u_contract_ctl.g_lane[0].g_built.u_lane.u_fma.sum_2[38]$_DFF_P_  67.0        1109       28      -48              u_eri.u_contract_ctl.g_lane[0].g_built.u_lane.u_fma.align_shift_1[0]$_DFF_P_ SDFHx3_ASAP7_75t_SL 101 ps
============================================================================  =====================================================================  ==========  =========  ======  ===============  =======================================================================================================

Hold at FF, func_on:

===============================================  =============================================  ==========  =========  ======  ===============  ========================================================================
Start                                            End                                            Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
===============================================  =============================================  ==========  =========  ======  ===============  ========================================================================
row_in_data[107]                                 u_aon.u_row.stage1[107]$_DFF_P_                8.4         38         3       port             u_aon._3791_ AND2x2_ASAP7_75t_R 20 ps
u_eri.u_sequencer.record_waiting[144]$_DFFE_PP_  u_eri.u_sequencer.record_waiting[4]$_DFFE_PP_  9.4         36         2       +32              u_eri.u_sequencer.record_waiting[144]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 36 ps
apb_paddr[4]                                     u_aon.u_apb.xaddr[2]$_DFFE_PP_                 9.8         27         3       port             input108 BUFx2_ASAP7_75t_R 14 ps
row_in_data[158]                                 u_aon.u_row.stage1[158]$_DFF_P_                9.9         39         3       port             u_aon._3842_ AND2x2_ASAP7_75t_R 22 ps
row_in_data[326]                                 u_aon.u_row.stage1[326]$_DFF_P_                10.2        40         3       port             u_aon._4010_ AND2x2_ASAP7_75t_R 22 ps
===============================================  =============================================  ==========  =========  ======  ===============  ========================================================================

Hold at FF, shift:

===============================================  =============================================  ==========  =========  ======  ===============  ========================================================================
Start                                            End                                            Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
===============================================  =============================================  ==========  =========  ======  ===============  ========================================================================
row_in_data[107]                                 u_aon.u_row.stage1[107]$_DFF_P_                8.4         38         3       port             u_aon._3791_ AND2x2_ASAP7_75t_R 20 ps
u_eri.u_sequencer.record_waiting[144]$_DFFE_PP_  u_eri.u_sequencer.record_waiting[4]$_DFFE_PP_  9.4         36         2       +32              u_eri.u_sequencer.record_waiting[144]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 36 ps
apb_paddr[4]                                     u_aon.u_apb.xaddr[2]$_DFFE_PP_                 9.8         27         3       port             input108 BUFx2_ASAP7_75t_R 14 ps
row_in_data[158]                                 u_aon.u_row.stage1[158]$_DFF_P_                9.9         39         3       port             u_aon._3842_ AND2x2_ASAP7_75t_R 22 ps
row_in_data[326]                                 u_aon.u_row.stage1[326]$_DFF_P_                10.2        40         3       port             u_aon._4010_ AND2x2_ASAP7_75t_R 22 ps
===============================================  =============================================  ==========  =========  ======  ===============  ========================================================================

The worst setup path is again the Hermite R lane 0 alignment
(``lane_c[0][25]`` to ``addend_mant_1[25]``, 32 stages, 1,126 ps of data)
with a capture clock 51 ps earlier than the launch clock; a later clock at
the lane's alignment registers would move it most. The worst hold paths
are port inputs of the row bus and APB and a sequencer register at 8 to
10 ps, held there by the repair's 10 ps margin on the global routes.
