.. ==========================================================================
.. signoff-02.rst : whole sign-off from a clean checkout, on route-08
.. ==========================================================================

==========
signoff-02
==========

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` in a clean checkout
of commit 16f3654 with an empty build folder: synthesis, the layout to the
GDS (route-08), the whole ``signoff run`` and the project's own checks on
the final database. It took 55 minutes. Verdict of the sign-off::

    SIGNOFF PASS eri_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The six checks have nothing to judge here: nothing is frozen, the kit has
no antenna rules, no committed view is rebuilt, no macro is a hardened
block, the project lists no fault of its own, and ``record`` wrote
``runs/signoff.csv`` in this run.

Of the project's own checks, ``check-place`` (four modes, isolation,
supplies), the four netlist simulations and ``check-final`` passed.
``check-floorplan`` failed 12 of 21 checks on the final database, the first
time it ran on one: it counted fill cells as cells outside their region and
traced the scan chains and the scan enable through buffers only, while
repair had put inverters and hold delay cells on them. The script was
corrected after the run (fill left out, traces through BUF, HB and INV
cells, an inverted scan enable a fault) and then passed 21 of 21 on the
route-08 database; the design was not changed.

=============================  ==========================================
Figure                         signoff-02
=============================  ==========================================
Setup slack                    +42.8 ps (SS)
Hold slack                     +9.6 ps (FF)
Clock skew, port skew, slew    24.4 ps, 11.3 ps, 29.4 ps
Slew and capacitance           0 misses; worst slew 0.264 of 0.32 ns
Router, routing check          0 violations; 0 opens, 0 shorts
DRC                            0 violations on 76 of 378 windows; 85,924
                               markers in 16 rules that stock blocks
                               break too, not judged
LVS                            7 of 7 (metal traced to the cells' pins;
                               the kit has no LVS deck)
IR drop                        VDD_AON 1.76%, VDD_ERI 2.29%, VSS 2.24%
Power at the (dd|dd) window    71.0 mW (macros 42.0 mW)
Equivalence                    710 outputs and 10,340 registers of the
                               final netlist proved equal to synthesis
RTL match                      10,038 of 10,532 registers proved; 494
                               compare points on 20,000 random cycles
Netlist simulation             16 of 16 (8 runs, 2 netlists, three random
                               starts and all ones)
Coverage                       99.5% lines, 99.1% branches
Mutants                        96.7% (29 of 30), 90% of control (18 of 20)
Cells (synthesis, final)       55,438, 64,826
Utilization                    55.2% placed, 56.2% routed (check-final);
                               56.7% in sign-off's placement check
SLVT share                     4.5% (2,933 of 64,826 cells)
Insertion delay, SS            core_clk 205 to 369 ps, row_clk 158 to
                               195 ps, apb_clk 91 to 109 ps
Hold buffers                   2,124
=============================  ==========================================

The five largest classes of DRC marker, all in rules that sign-off does not
judge because stock blocks break them too (via width against the width of
the metal across it): V7.M8.AUX.2 55,419, V4.M5.AUX.2 9,030, V5.M6.AUX.2
6,532, V2.M3.AUX.2 4,228 and V6.M7.AUX.2 3,263.
