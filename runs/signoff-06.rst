.. ==========================================================================
.. signoff-06.rst : sign-off of release 1.0 and ECO 1 from a clean checkout
.. ==========================================================================

==========
signoff-06
==========

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` in a clean checkout
of commit 28ea688 with an empty build folder: synthesis, the release 1.0
layout to the GDS, the ECO 1 stage on its final database (eco1-01), the
synthesis of the patched RTL, then the sign-off of release 1.0 with its own
checks and after it the sign-off of ECO 1 with its own checks. It took
166 minutes. ``signoff run signoff/eri_engine_eco1.toml --release`` ran on
the same build, beside the first part (80 minutes at four jobs).

1. Verdicts
===========

Release 1.0 (``signoff/eri_engine.toml``)::

    SIGNOFF OPEN eri_engine (not signed off): 27 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

ECO 1 (``signoff/eri_engine_eco1.toml``)::

    SIGNOFF OPEN eri_engine_eco1 (not signed off): 29 passed; open: drc;
    not applicable: antenna, rebuilt, levels, record

Both open items are the M4.W.5 rows of ``signoff/pending``: 12 markers at
the Boys table pins in the 76 sampled windows, the same in both layouts.
``make signoff`` ended with exit code 0, and every own check of both
parts passed. The run wrote ``runs/signoff.csv`` for both configurations.

The release run of the ECO configuration::

    SIGNOFF FAIL eri_engine_eco1 (not signed off): 29 passed; failed: drc,
    record; not applicable: antenna, rebuilt, levels

It fails drc, as every release run of this layout does, and record: it
ran beside the first part of ``make signoff``, before that run had written
the ECO's rows into ``runs/signoff.csv``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eri_engine_eco1: run once with --record, and commit it

The release run was not repeated after the rows were committed, so its
record check stands failed here. The other 29 checks pass, frozen, equiv,
goals and faults among them.

2. Release 1.0 rebuilt
======================

The release 1.0 DEF of this run equals that of signoff-05 byte for byte,
and every figure of its sign-off equals signoff-05's, the bench's
simulation time aside (6.7 s against 6.4 s). Release 1.0 therefore still
builds from the repository as released.

3. Figures of both configurations
=================================

The figures below are sign-off's. Where the two agree to the digits shown,
one value stands for both.

=============================  ==========================  ==========================
Figure                         Release 1.0                 ECO 1
=============================  ==========================  ==========================
Setup slack, SS                +65.1 ps (shift +5.13 ns)   +65.1 ps (shift +5.13 ns)
Hold slack, FF                 +7.5 ps                     +7.5 ps
Clock skew, port skew          32.8 ps, 15.7 ps            32.7 ps, 15.7 ps
Router violations              0                           0
DRC                            12 M4.W.5 (open)            12 M4.W.5 (open)
IR drop                        VDD_AON 1.93%, VDD_ERI      the same
                               1.99%, VSS 1.86%
Power at the (dd|dd) window    70.67 mW                    70.67 mW
Wire length, vias              568,262 um, 661,325         568,319 um, 661,356
Cells, synthesis               55,456                      55,642 (patched RTL)
Cells, final                   64,524                      64,524
Equivalence                    6 of 6                      6 of 6, against the
                                                           resynthesized netlist
RTL match                      300 product bits on         300 product bits on
                               random cycles               random cycles
Netlist simulation             16 of 16                    18 of 18
Coverage                       99.5% lines, 99.1% branches the same
Mutants                        29 of 30, 19 of 20          29 of 30, 19 of 20
Faults                         none listed                 3 of 3
=============================  ==========================  ==========================

4. Frozen figures
=================

Sign-off's ``frozen`` compares the ECO DEF with the release 1.0 DEF of the
same run: ports, pins, pin order, outline, placement, base layers, clock
trees and the layers M8, V8 and M9 show 0 changes, and the goals of the
configuration hold (6 of 6).

==================  =====
Figure              ECO 1
==================  =====
cells_added         0
cells_removed       0
cells_moved         0
cells_resized       0
nets_rerouted       6
==================  =====

The six nets are those of eco1-01: ``u_eri.u_spare_17.low``,
``u_eri._029191_``, ``u_eri._009027_``, ``u_eri._008837_``,
``u_eri.u_core_regs.eco1_no_error_n`` and
``u_eri.u_core_regs.eco1_table_valid_next``.

5. Own checks of the ECO database
=================================

All own checks of the ECO part passed: ``make eco1-unit`` 10 of 10; the
spare check with the used spares 6 of 6 (556 inputs tied, 6 pins of 2
used spares on their nets, 0 spares in the 11 chains); ``make
eco1-check-place`` in every mode; ``make eco1-netlist`` known, power_off,
bist and scan; 16 hand-off views and ``check-views`` 7 of 7; and ``make
eco1-paths``, whose slacks are in ``doc/eco1.rst`` section 3 (error path
+944.6 ps setup at SS and +69.7 ps hold at FF in func_on and func_off).
The final DEF differs from release 1.0's only in the six touched nets
(``tests/eco/compare_layouts.py`` in the ECO stage's make rule).

The abstract, pin order and UPF of the release 1.1 hand-off set equal
release 1.0's byte for byte. The stand-alone constraints differ in the
port delays by less than 0.01 ps, because these follow the clock's mean
arrival on the routed trees.
