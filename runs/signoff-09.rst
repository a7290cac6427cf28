.. ==========================================================================
.. signoff-09.rst : first sign-off run of revision B
.. ==========================================================================

==========
signoff-09
==========

``make signoff-f900b SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` on the
working build (``build`` under /var/cache), at commit ``65383f7`` with
the later Makefile targets for the breakdown and the pictures, on layout
f900b-01 run 8 (``runs/f900b-01.rst``). The layout was not rebuilt by the
target: every stage's inputs were unchanged. 71 minutes, make exit 1.
This was not a clean checkout and not a release run: releases 1.0 to
1.3 were not rebuilt, and ``--release`` was not run.

1. Verdict
==========

Sign-off failed on the two goals of revision B alone::

    FAIL  goals        2 of 4 items passed, 0 s
    SIGNOFF FAIL eri_engine_tall_f900b (not signed off): 27 passed; failed: goals;
          not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: cell_area_um2=9191.2 power_mw=74.695 setup_slack_ns=0.025299 hold_slack_ns=0.006518

``power_mw`` read 74.695 mW against at most 74.5 and ``cell_area_um2``
9,191.2 um2 against at most 9,150. Every other check passed, DRC and
LVS among them, and every own check of ``make signoff-f900b`` passed.

2. Figures beside release 1.3
=============================

The following table gives revision B's figures beside release 1.3's
(signoff-08).

=============================  ===============================  ===============================
Figure                         Release 1.3 (signoff-08)         Revision B (signoff-09)
=============================  ===============================  ===============================
Setup at SS, func_on/func_off  +32.9 ps                         +25.3 ps
Setup, shift                   +5.05 ns                         +5.06 ns
Hold at FF, every mode         +12.3 ps                         +6.5 ps
Power, (dd|dd) window          74.77 mW                         74.70 mW (goal 74.5, missed)
Cell area                      9,233.95 um2                     9,191.2 um2 (goal 9,150, missed)
Hold buffers                   2,500                            690
SLVT cells                     6,745 of 64,859 (10.4%)          682 of 64,066 (1.1%)
Standard cells after routing   64,859                           64,066
Overflow, first global route   84 gcell edges                   49 gcell edges
Drop VDD_AON, VDD_ERI, VSS     1.49%, 2.19%, 2.20%              1.69%, 2.18%, 2.19%
Strip, VDD_AON and VSS         0.48%, 1.02%                     0.60%, 1.02%
row_clk models vs release 1.2  +2.4 ps SS, +2.2 ps FF           -3.9 ps SS, -0.4 ps FF
core_clk models vs release 1.3                                  +0.4 ps SS, -0.7 ps FF
apb_clk models vs release 1.3                                   -1.5 ps SS, -1.6 ps FF
Reference registers            differ by up to 0.8 ps           same or within 0.58 ps
=============================  ===============================  ===============================

The worst setup path in func_on and func_off is, as in release 1.3,
``iout_ready`` into the output buffer's clock gate (+25.3 ps, 10 stages).
The worst hold path is ``qin_data[109]`` into
``u_qin_unpack.beat[0][109]`` (+6.5 ps at FF, in every mode), a quartet
input with no hold buffer. Setup in shift is +5.06 ns (``apb_paddr[1]``
into ``u_apb.prdata[8]``).

3. Hold buffers, power and SLVT by class
========================================

Hold buffers by class, from ``make f900b-hold-classes`` on both layouts:

======================  ===============  ===============================
Class                   Release 1.3      Revision B
======================  ===============  ===============================
Port inputs             1,118            678 (quartet 384, row bus 290)
Scan shift              783              0
Macro inputs            580              12 (Boys table 7, R banks 5)
Register to register    19               0
Total (area)            2,500 (205 um2)  690 (54.9 um2)
======================  ===============  ===============================

Sign-off's per-instance power over the whole bench, by class, from
``make f900b-breakdown`` (release 1.3 on signoff-08's folder):

======================================  ===========  ===========
Class                                   Release 1.3  Revision B
======================================  ===========  ===========
Macros                                  6.540 mW     6.541 mW
Clock tree                              5.313 mW     5.392 mW
Register internal power                 12.655 mW    12.646 mW
Hold buffers                            0.630 mW     0.319 mW
Register switching and leakage          1.078 mW     0.935 mW
Other logic                             8.053 mW     8.362 mW
Total                                   34.270 mW    34.195 mW
======================================  ===========  ===========

The hold buffers saved 0.31 mW and 150 um2, and the register switching
0.14 mW (scan links with no buffer), but other logic rose by 0.31 mW and
the other cells by 108 um2: with SLVT cells barred from the repairs,
setup was repaired by larger LVT and RVT cells, which the threshold
recovery of the ECO stage cannot make smaller. The clock tree rose by
0.08 mW with the six buffers of the macro plan and the LVT branch of the
row tree. Leakage fell from 0.087 mW to 0.027 mW in other logic.

SLVT cells by the stage that last chose them (``vt_stages.py``):
synthesis 437, placement 74, trees and their repair 171, none after
global routing, 682 in all; the ECO stage's recovery swapped 1,730 of
2,412.

4. Own checks
=============

Every own check of ``make signoff-f900b`` passed:

* ``f900b-check-ir``: VDD_AON 1.685% at ``rebuffer6551`` in the band,
  VDD_ERI 2.184% at R bank 1, VSS 2.186% at ``output1389``; strip 0.601%
  and 1.021%.
* ``f900b-check-place`` in every mode, ``f900b-check-spares`` (280 of 280),
  ``f900b-check-edges``, ``f900b-check-bumps``, ``f900b-check-floorplan``.
* ``f900b-netlist``: known, power_off, bist and scan with the reordered
  chains' report, core_clk at 1.111 ns.
* ``f900b-check-final``: utilization 56.1%, SLVT 1.1% (target 10.4%).
* ``f900b-check-hold``: 690 hold buffers (target 1,000).
* ``f900b-check-frozen``: releases 1.0 to 1.3 unchanged.
* ``f900b-check-reference``: 18 comparisons at SS and FF, each the same
  register or one within 0.58 ps; fails on the copy with every reference
  moved.
* ``f900b-handoff-views``, ``f900b-check-views`` (views and names),
  ``f900b-check-footprint`` (abstract equal to release 1.2's but for the
  name, models as in section 2, pin order, every comparison failing on its
  bad copy).
* ``f900b-equiv``: the renamed hand-off netlist EQUIVALENT to the patched
  RTL (exit 0).

5. Not run
==========

The release run: releases 1.0 to 1.3 rebuilt from a clean checkout and
compared with the four digests, revision B built there and signed off
with ``--record`` and then ``--release``. ``--release`` on this build,
since the goals fail. DRC on other window seeds (72 of 360 windows, as in
every earlier run).
