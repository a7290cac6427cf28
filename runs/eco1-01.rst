.. ==========================================================================
.. eco1-01.rst : ECO 1 on the release 1.0 layout
.. ==========================================================================

=======
eco1-01
=======

The first run of the ECO 1 stage (``make eco1-final``, commit ``14747bb``)
on the release 1.0 final database, whose DEF equals that of signoff-05
byte for byte, and the checks made on its result before the whole sign-off
(signoff-06). The stage changes two spare gates and six nets and nothing
else.

1. Stage
========

The stage takes the OA22 and the AO22 of cluster ``u_eri.u_spare_17``. Its
report (``eco1.rpt``) gives the distances and the nets::

    eco1: u_eri.u_spare_17 at 130.734 85.32 um
      u_eri.u_core_regs.table_valid$_DFFE_PP_            22.6 um
      u_eri.u_core_regs.uncorrectable_event$_DFF_P_       6.3 um
      u_eri.u_core_regs.uncorrectable_seen$_DFF_P_       12.0 um
    router: 0 violations, 0 antenna nets, 2 s

The router loaded every other wire as it stood and routed the six nets
below in 2 s. The stage, the final report and the GDS merge took 49 s.

========================================  =====================================================
Net                                       Pins after the change
========================================  =====================================================
``u_eri.u_spare_17.low``                  tie-low of the cluster, 4 pins fewer
``u_eri._029191_``                        released next state: ``_073885_/Y``, ``ao22/A1``
``u_eri._009027_``                        QN of ``uncorrectable_event``, gains ``oa22/A1``
``u_eri._008837_``                        QN of ``uncorrectable_seen``, gains ``oa22/B1``
``u_eri.u_core_regs.eco1_no_error_n``     new: ``oa22/Y`` to ``ao22/A2``
``u_eri.u_core_regs.eco1_table_valid_next``  new: ``ao22/Y`` to ``table_valid/D``
========================================  =====================================================

``tests/eco/compare_layouts.py`` compares the final DEF with the released
one::

    PASS  components   164292 items, equal
    PASS  pins         1594 items, equal
    PASS  specialnets  3 items, equal
    PASS  nets         68072 before, 2 added, 0 removed, 4 rerouted or rewired: ...
    PASS  vias         30 items, equal

Without the list of touched nets the same comparison fails (exit 1), so
the check sees a change of wiring.

2. Timing
=========

The flow's own timing after extraction, at both corners, before and after
the change (ps)::

                                       before      after
    setup slow                          40.79      40.79
    hold fast                            5.60       5.60
    table_valid/D setup slow           594.90     504.50
    table_valid/D hold fast             64.80      69.68
    error path setup slow                   -     944.57
    error path hold fast                    -      69.68
    released path setup slow                -     504.50
    released path hold fast                 -     103.07

``make eco1-paths`` gives the same paths in each mode on the hand-off
parasitics of the ECO database. The error path (QN of either error
register, OA22, AO22, D of ``table_valid``) has +944.6 ps of setup (ss) and
+69.7 ps of hold (ff) in func_on and func_off, and +9,694.6 ps setup in
shift. The released paths through the AO22 keep +504.5 ps setup and
+103.1 ps hold.

3. Checks before sign-off
=========================

============================================  ==================================================
Check                                         Result
============================================  ==================================================
``make eco1-check-spares``                    6 of 6: 280 spares, 556 inputs tied, 6 pins of 2
                                              used spares on their nets, supplies, places, none
                                              in the 11 chains
the same check on the release 1.0 database    fails: ``spare uses`` 0 pins joined
``make check-spares`` on the ECO database     fails: ``spare ties``, the used pins are untied
``make eco1-check-place``                     passes in func_on, func_off, shift and flow mode
``make eco1-netlist``                         known 28 s, power_off 52 s, bist 44 s, scan 22 s
``make eco1-handoff-views``                   16 views in 87 s
``make eco1-check-views``                     7 of 7, models within 5 ps of flat timing
sign-off, frozen, equiv, structure only       frozen 10 of 10, 0 cells added, removed, moved or
                                              resized, 6 nets rerouted; equiv 6 of 6 (112 s)
============================================  ==================================================

4. The new run on release 1.0
=============================

The bench copy with ``+test=ecc_restart`` was run on the release 1.0 RTL
(the patched copy with ``rtl/core_regs.v`` as released) and fails::

    BENCH FAIL ecc_restart: intake open after the double error: STATUS still 0000001c after 40 polls at 20829.470 ns

The patched ``core_control_tb`` fails there with 16 errors, the first::

    ERROR: tests/unit/core_control_tb.sv:684: TABLE_VALID 1 in the cycle in which ECC_STATUS bit 1 rose to 1

On the release 1.0 netlists, sign-off's ``gatesim`` with the ECO bench
and ``files.synth`` and ``files.def`` set to the release 1.0 synthesized and
final netlists (the configuration that ``make eco1-release-miss``
writes) fails the new run alone, from every start::

    FAIL  gatesim      16 of 18 items passed, 1131 s
            fail synth/test=ecc_restart: fails from seed1, seed2, seed3, ones: BENCH FAIL ecc_restart: intake open after the double error ...
            fail final/test=ecc_restart: fails from seed1, seed2, seed3, ones: BENCH FAIL ecc_restart: intake open after the double error ...

The three faults of the ECO configuration (``doc/verification.rst``
section 10) were tried with ``--only faults`` before they were committed
(3 of 3 caught in 455 s), and are caught in signoff-06: the whole term and
the hold on ECC_STATUS bit 1 by ``ecc_restart``, the error pulse by the
unit test::

    eco1_clear_term_dropped  caught by bench:run/test=ecc_restart: BENCH FAIL ecc_restart: intake open after the double error ...
    eco1_seen_term_dropped   caught by bench:run/test=ecc_restart: BENCH FAIL ecc_restart: quartet 5 taken after the intake had to close ...
    eco1_event_term_dropped  the command exited with 2 and printed 'FAIL  unit core_control'

5. Resynthesis
==============

The patched RTL synthesizes to 55,653 cells against release 1.0's 55,467.
The same script on the release 1.0 RTL gives the release netlist byte for
byte, and so does that RTL with a renamed wire or a changed comment in
``core_regs``. With ``core_regs`` kept as a module of its own, both RTLs
give 56,348 and 56,162 cells, so the difference does not come from logic
merged across its ports: a change of function makes synthesis draw the
datapath module's gates anew. Sign-off's ``equiv`` on the release 1.0
final DEF against the resynthesized netlist decided every point in 143 s
and found ``table_valid`` alone different, so the proof of the ECO netlist
is not left undecided by the new structure.
