.. ==========================================================================
.. signoff-10.rst : revision B from a clean checkout, with releases 1.0 to 1.3
.. ==========================================================================

==========
signoff-10
==========

In a clean checkout of commit ``8e87e8e`` (a sibling clone of the working
repository) with an empty build folder under /var/cache, the run:

1. rebuilt releases 1.0 and 1.1 (``make handoff eco1-final``, 6 min 32 s)
   and, beside them, the synthesis of ECO 1 and the grade (``make
   eco1-synth f900-synth``, 1 min), release 1.2 (``make tall-layout``,
   5 min 14 s) and release 1.3 (``make f900-layout``, 6 min 19 s), seven
   threads each;
2. built revision B (``make f900b-layout THREADS=8``, 10 min 51 s: f900b-01
   run 11);
3. compared the four release DEFs with ``runs/release_defs.sha256``
   (``make f900b-release-defs``): all four OK;
4. ran ``make signoff-f900b SIGNOFF_RECORD=--record SIGNOFF_JOBS=6``:
   sign-off with ``--record`` (81 minutes) and every own check of revision
   B (96 minutes in all, make exit 2, section 4);
5. ran ``signoff run signoff/eri_engine_tall_f900b.toml --release -j 6
   --out build/signoff/f900b-release`` on the same build, once the record
   rows were written (section 5).

The run started at 11:57 UTC, 1 hour 23 minutes after the session's
start, not at its start; no stop came during it. Revision B's final DEF
has the digest ``1e6c90df...087603c``; the working build, rebuilt from the
same commit at eight threads beside it, gave the same digest.

1. Verdicts
===========

===============================================  ==========================================
Run                                              Verdict
===============================================  ==========================================
``make signoff-f900b`` with ``--record``         SIGNOFF PASS eri_engine_tall_f900b: 28
                                                 passed; own checks: every one passed but
                                                 ``f900b-check-reference``
``--release`` on the same build                  SIGNOFF PASS eri_engine_tall_f900b: 29
                                                 passed (``record`` 20 of 20)
===============================================  ==========================================

Sign-off passed with both goals of revision B met::

    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS eri_engine_tall_f900b: 28 passed; not applicable: frozen,
          antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=9009.6 ... power_mw=74.314 ...
          setup_slack_ns=0.025678 hold_slack_ns=0.005955 ...

``--release`` on the same build passed too (section 5). Two own targets
of revision B are missed (section 4): hold at FF is +5.955 ps against at
least +6 ps, and the flow's core_clk budget reference is 1.42 ps at SS
from sign-off's against at most 1 ps. Release 1.4 is therefore not
declared on this run.

2. Figures beside release 1.3
=============================

==============================  ======================  ======================  ========================
Figure                          Release 1.3             Revision B,             Revision B,
                                (signoff-08)            layout 8 (signoff-09)   layout 11 (signoff-10)
==============================  ======================  ======================  ========================
Setup at SS, func_on/func_off   +32.9 ps                +25.3 ps                +25.7 ps
Setup, shift                    +5.05 ns                +5.06 ns                +5.02 ns
Hold at FF, every mode          +12.3 ps                +6.5 ps                 +5.955 ps (target +6)
Power, (dd|dd) window           74.77 mW                74.70 mW                74.31 mW (goal 74.5)
Cell area                       9,233.95 um2            9,191.2 um2             9,009.6 um2 (goal 9,150)
Hold buffers                    2,500                   690                     724
SLVT cells                      6,745 of 64,859         682 of 64,066 (1.1%)    2,210 of 63,051 (3.5%)
                                (10.4%)
Overflow, first global route    84 gcell edges          49                      67
Drop VDD_AON, VDD_ERI, VSS      1.49, 2.19, 2.20%       1.69, 2.18, 2.19%       1.41, 2.18, 2.19%
Strip, VDD_AON and VSS          0.48, 1.02%             0.60, 1.02%             0.56, 1.02%
row_clk models vs release 1.2   +2.4 ps SS, +2.2 ps FF  -3.9 ps SS, -0.4 ps FF  -0.5 ps SS, +0.3 ps FF
core_clk models vs release 1.3  (reference)             +0.4 ps SS, -0.7 ps FF  +1.6 ps SS, +0.5 ps FF
apb_clk models vs release 1.3   (reference)             -1.5 ps SS, -1.6 ps FF  +0.3 ps SS, 0.0 ps FF
Reference registers             differ by up to 0.8 ps  within 0.58 ps          core_clk 1.42 ps at SS
                                                                                (target 1), others
                                                                                within 0.54 ps
==============================  ======================  ======================  ========================

The worst setup path in func_on and func_off is ``iout_ready`` into
``u_eri.u_out_buf.used_rows[9]`` (+25.7 ps at SS). The worst hold path,
in every mode at FF, is ``scan_in[2]`` into the first register of scan
chain 2, ``u_eri.u_contract_ctl.bra_base[3]`` (+5.955 ps), through one
``BUFx2`` that the design repair put on the port's long wire. Setup in
shift is +5.02 ns (``apb_paddr[1]`` into ``u_aon.u_apb.xwdata[17]``). DRC
and LVS passed (72 of 360 windows, as in every run), the router left no
violation, IR drop passed on every rail.

3. Hold buffers, power and SLVT by class
========================================

Hold buffers by class (``make f900b-hold-classes`` on the working build,
whose final DEF equals this run's):

======================  ===============  ===============  ====================================
Class                   Release 1.3      Layout 8         Layout 11
======================  ===============  ===============  ====================================
Port inputs             1,118            678              712 (quartet 400, row bus 307, scan
                                                          inputs 5)
Scan shift              783              0                0
Macro inputs            580              12               11
Register to register    19               0                1
Total (area)            2,500 (205 um2)  690 (54.9 um2)   724 (56.9 um2)
======================  ===============  ===============  ====================================

Sign-off's per-instance power over the whole bench by class (``make
f900b-breakdown BREAKDOWN_SIGNOFF=`` this run's folder, on the working
build):

======================================  ===========  ===========  ===========
Class                                   Release 1.3  Layout 8     Layout 11
======================================  ===========  ===========  ===========
Macros                                  6.540 mW     6.541 mW     6.540 mW
Clock tree                              5.313 mW     5.392 mW     5.389 mW
Register internal power                 12.655 mW    12.646 mW    12.650 mW
Hold buffers                            0.630 mW     0.319 mW     0.331 mW
Register switching and leakage          1.078 mW     0.935 mW     1.072 mW
Other logic                             8.053 mW     8.362 mW     7.832 mW
Total                                   34.270 mW    34.195 mW    33.814 mW
======================================  ===========  ===========  ===========

Against layout 8, other logic fell by 0.53 mW and the cell area by
182 um2: setup repair took threshold swaps before larger cells (after
global routing it sized no cell up and added no buffer), and the ECO
stage took 3,238 cells one size smaller (54.7 um2). SLVT cells by the stage that last chose them: synthesis
892, placement 277, trees and their repair 649, global-route repair 392,
2,210 in all (8,995 chosen on the way); the ECO stage's recovery swapped
3,615 of 5,825 back. The SLVT cells are 2.39% of the cell area.

4. Own checks
=============

Every own check of ``make signoff-f900b`` passed but one:

* ``f900b-check-reference`` FAILED: the flow's core_clk reference
  (``u_eri.u_pair_setup.sf_word[3][6]``, picked with both corners loaded)
  is 1.42 ps at SS from sign-off's SS reference
  (``u_eri.u_contract_ctl.ring[1][24]``) in all three modes, against a
  tolerance of 1 ps; at FF the two are 0.54 ps apart, and row_clk and
  apb_clk are within 0.24 ps at both corners. The check still fails on its
  bad copy.
* ``f900b-check-ir``: VDD_AON 1.413% at ``input648``, VDD_ERI 2.181% at R
  bank 1, VSS 2.187% at ``output1403``; strip 0.560% and 1.019%.
* ``f900b-check-place`` in every mode, ``f900b-check-spares`` (280 of
  280), ``f900b-check-edges``, ``f900b-check-bumps``,
  ``f900b-check-floorplan`` (22 checks).
* ``f900b-netlist``: known, power_off, bist and scan (11 chains, 10,311
  flip-flops) with the reordered chains' report, core_clk at 1.111 ns.
* ``f900b-check-final``: utilization 55.6%, SLVT 3.5% (target 10.4%).
* ``f900b-check-hold``: 724 hold buffers (target 1,000).
* ``f900b-check-frozen``: releases 1.0 to 1.3 unchanged (1.3: 218 files
  equal to ``4e8edf9``).
* ``f900b-handoff-views``, ``f900b-check-views`` (views and names),
  ``f900b-check-footprint`` (abstract equal to release 1.2's but for the
  name; models as in section 2; pin order; every comparison failing on
  its bad copy).
* ``f900b-equiv``: EQUIVALENT.

The hold figure misses revision B's own target of +6 ps (H2) by
0.045 ps. The flow read the same path at +8.09 ps: sign-off clocks the
capturing register 2.5 ps later at FF than the flow's extraction does
(through ``clkbuf_3_1_0_core_clk``), and counts the budget from a
reference register 1.0 ps later. The 7 ps margin had taken 0.2 ps for the
difference between the flow's extraction and sign-off's, measured on
release 1.3's worst ends; on this layout the difference at sign-off's
worst end is 2.1 ps. The core_clk reference register follows from the
same difference: the flow's pick is the register nearest the mean at both
corners by the flow's arrivals.

5. Release run
==============

``signoff run signoff/eri_engine_tall_f900b.toml --release -j 6 --out
build/signoff/f900b-release`` on the same build, started once the record
run had written revision B's 18 rows to ``runs/signoff.csv`` (76 minutes,
beside the record run's own checks)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS eri_engine_tall_f900b: 29 passed; not applicable: frozen,
          antenna, rebuilt, levels, faults

Its figures equal the record run's. The rows in ``runs/signoff.csv`` are
those the record run wrote; they replace signoff-09's rows of revision B.

6. Not run
==========

The three-part ``make signoff`` (releases 1.0, 1.1 and 1.2). DRC on other
window seeds (72 of 360 windows, as in every earlier run).
