.. ==========================================================================
.. signoff-05.rst : whole sign-off from a clean checkout, on route-17
.. ==========================================================================

==========
signoff-05
==========

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` in a clean checkout
of commit ff364bc with an empty build folder: synthesis (one lane, 55,456
cells), the layout to the GDS (route-17: route-16 with both hold repair
passes), the ECO stage, the whole ``signoff run``, the project's own checks
on the final database, and the hand-off views with their checks. It took 62
minutes at eight jobs, beside a release run and CI on the same machine.
Verdict of the sign-off::

    SIGNOFF OPEN eri_engine (not signed off): 27 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is the one of ``signoff/pending``: 12 M4.W.5 markers in the
76 sampled windows, two at each of the six Boys table pins in one window.
``make signoff`` ended with exit code 0: every own check passed, and the
run wrote ``runs/signoff.csv``.

The ECO stage found nothing to repair (no end failing, no limit broken) and
wrote no database.

=============================  ==========================================
Figure                         signoff-05
=============================  ==========================================
Setup slack                    +65.1 ps (SS; shift +5.13 ns)
Hold slack                     +7.5 ps (FF)
Clock skew, port skew, slew    32.8 ps, 15.7 ps, 27.0 ps
Slew and capacitance           0 misses; worst slew 0.270 of 0.32 ns
Router, routing check          0 violations; no marker
DRC                            12 M4.W.5 markers (open) on 76 of 378
                               windows; 87,871 in rules that stock
                               blocks break too, not judged
LVS                            7 of 7
IR drop                        VDD_AON 1.93%, VDD_ERI 1.99%, VSS 1.86%
Power at the (dd|dd) window    70.7 mW (macros 42.0 mW)
RTL match                      proved but 300 of 33,107 compare points
                               (the multipliers' partial products)
Netlist simulation             16 of 16
Coverage                       99.5% lines, 99.1% branches
Mutants                        96.7% (29 of 30), 95% of control (19 of 20)
(pp|pp) goal                   326 (at most 900)
Cells (synthesis, final)       55,456, 64,524
Utilization                    56.6% (sign-off's placement check)
SLVT share                     4.4% (2,851 of 64,524 cells)
Insertion delay, SS            core_clk 204 to 380 ps, row_clk 159 to 193
                               ps, apb_clk 65 to 81 ps
Hold buffers                   1,842 (port 961, scan 497, macro 42,
                               register 339, other 3)
Hand-off views                 16 views; check-views 7 of 7
=============================  ==========================================

Worst paths
===========

From sign-off's timing reports (``python3 runs/worst_paths.py
build/signoff/full`` in the checkout); func_off gives the same paths as
func_on.

Setup at SS, func_on:

==================================================  ====================================================  ==========  =========  ======  ===============  ===========================================================================
Start                                               End                                                   Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
==================================================  ====================================================  ==========  =========  ======  ===============  ===========================================================================
u_eri.u_pair_setup.shell[0][1]$_DFFE_PP_            u_eri.u_pair_setup.u_bra.head_ready$_DFF_P_           65.1        1104       38      -53              u_eri.u_pair_setup.shell[0][1]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL 52 ps
u_eri.u_hermite_r.u_lane0.align_shift_1[4]$_DFF_P_  u_eri.u_hermite_r.u_lane0.sum_2[31]$_DFF_P_           65.3        1121       29      -55              u_eri.u_hermite_r.u_lane0.align_shift_1[4]$_DFF_P_ SDFHx2_ASAP7_75t_L 79 ps
u_eri.u_hermite_r.lane_a[0][26]$_DFF_P_             u_eri.u_hermite_r.u_lane0.product_high_1[31]$_DFF_P_  65.5        1112       28      -56              u_eri._082926_ AO332x1_ASAP7_75t_R 95 ps
u_eri.u_boys.u_fma.align_shift_1[5]$_DFF_P_         u_eri.u_boys.u_fma.sum_2[31]$_DFF_P_                  66.3        1114       31      -55              u_eri.u_boys.u_fma.align_shift_1[5]$_DFF_P_ SDFHx1_ASAP7_75t_L 96 ps
u_eri.u_hermite_r.lane_a[0][26]$_DFF_P_             u_eri.u_hermite_r.u_lane0.product_high_1[34]$_DFF_P_  66.5        1105       29      -56              u_eri._082926_ AO332x1_ASAP7_75t_R 95 ps
==================================================  ====================================================  ==========  =========  ======  ===============  ===========================================================================

Hold at FF, func_on:

===============================================  ===============================================  ==========  =========  ======  ===============  ========================================================================
Start                                            End                                              Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
===============================================  ===============================================  ==========  =========  ======  ===============  ========================================================================
row_in_side[7]                                   u_aon.u_row.stage1[519]$_DFF_P_                  7.5         35         3       port             u_aon._4203_ AND2x2_ASAP7_75t_R 18 ps
row_in_side[31]                                  u_aon.u_row.stage1[543]$_DFF_P_                  7.5         35         3       port             u_aon._4227_ AND2x2_ASAP7_75t_R 18 ps
u_eri.u_pair_setup.u_ket.head_dest[5]$_DFFE_PP_  u_eri.u_pair_setup.u_ket.head_dest[2]$_DFFE_PP_  9.1         36         2       +32              u_eri.u_pair_setup.u_ket.head_dest[5]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 36 ps
row_in_data[463]                                 u_aon.u_row.stage1[463]$_DFF_P_                  9.4         37         3       port             u_aon._4147_ AND2x2_ASAP7_75t_R 20 ps
row_in_side[17]                                  u_aon.u_row.stage1[529]$_DFF_P_                  9.4         36         3       port             u_aon._4213_ AND2x2_ASAP7_75t_R 20 ps
===============================================  ===============================================  ==========  =========  ======  ===============  ========================================================================

Hold at FF, shift:

===============================================  ===============================================  ==========  =========  ======  ===============  ========================================================================
Start                                            End                                              Slack (ps)  Data (ps)  Stages  Clock skew (ps)  Largest stage
===============================================  ===============================================  ==========  =========  ======  ===============  ========================================================================
row_in_side[7]                                   u_aon.u_row.stage1[519]$_DFF_P_                  7.5         35         3       port             u_aon._4203_ AND2x2_ASAP7_75t_R 18 ps
row_in_side[31]                                  u_aon.u_row.stage1[543]$_DFF_P_                  7.5         35         3       port             u_aon._4227_ AND2x2_ASAP7_75t_R 18 ps
u_eri.u_pair_setup.u_ket.head_dest[5]$_DFFE_PP_  u_eri.u_pair_setup.u_ket.head_dest[2]$_DFFE_PP_  9.1         36         2       +32              u_eri.u_pair_setup.u_ket.head_dest[5]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 36 ps
row_in_data[463]                                 u_aon.u_row.stage1[463]$_DFF_P_                  9.4         37         3       port             u_aon._4147_ AND2x2_ASAP7_75t_R 20 ps
row_in_side[17]                                  u_aon.u_row.stage1[529]$_DFF_P_                  9.4         36         3       port             u_aon._4213_ AND2x2_ASAP7_75t_R 20 ps
===============================================  ===============================================  ==========  =========  ======  ===============  ========================================================================

The worst setup paths (65 to 67 ps) are 28 to 38 stages of pair setup,
Hermite R and Boys FMA logic, each with a capture clock 53 to 56 ps earlier
than its launch clock. The skew of core_clk's tree costs each of them
more than any one cell, so a later clock at the FMAs' later stages (useful
skew) would move them most. The worst hold paths are row bus inputs
(``row_in_side``, 7.5 ps) under the repair's 10 ps margin: stage 1 of the
row bus is clocked later than the clock's mean arrival, from which the
input delays count, and a hold buffer on those inputs or an earlier leaf
of row_clk at the west end would move them.
