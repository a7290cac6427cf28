.. ==========================================================================
.. eco2-01.rst : ECO 2 on the release 1.1 layout
.. ==========================================================================

=======
eco2-01
=======

The ECO 2 stage (``make eco2-final``) on the release 1.1 final database,
whose DEF equals the digest of ``runs/release_defs.sha256``, and the checks
made on its result before the whole sign-off (signoff-11). The stage moves
five pins, takes one spare NOR2 and reroutes eleven nets.

1. Cause and the mend chosen
============================

The bench's new run ``+test=access_reset`` was written first and run on
release 1.1's RTL. It fails in 54 of its 378 steps, every one with the
reset starting 26.35 to 45.20 ns into the access (30 ns reset) or 39.40 to
45.20 ns (3.75 ns reset)::

    BENCH FAIL access_reset: CONFIG read with a 30.00 ns core reset at offset
    26.35 ns: apb_pslverr 0 and data 00000000, expected no error and 00000201

Taking the reset off ``xrdata`` and ``xerr`` alone mends that window, but
the run still fails on it::

    BENCH FAIL access_reset: refused TABLE_DATA write with a 3.75 ns core
    reset at offset 39.40 ns: apb_pslverr 1 and TABLE_ADDR 1 after the
    reset, expected the error with 0 or no error with 1

The reset still clears ``xack`` and the ``xreq`` synchronizer. After a
short reset the synchronized request rises again and the write, refused
before the reset, is performed after it, while the APB slave takes the
first answer. By the timing of that case, the answer registers can also
change while the slave takes them; no run showed it. The mend therefore also keeps the synchronizer and
``xack`` across the reset and starts an access cycle only while ``xack``
is low (``eco2.rst``, section 1). With it the run passes on RTL in 0.6 s
of the simulator's run time (83 us simulated), and the existing runs
``core_reset``, ``apb_reset``, ``ecc_restart`` and ``workload`` pass too.
Each of the three faults of ``signoff/eri_engine_eco2.toml`` fails the run
on RTL, as does the mend with the synchronizer's reset put back.

2. Stage
========

Release 1.1's netlist forms the load of the answer registers in one OR2,
``u_eri._056463_``, from the active-high reset and the access cycle. Its
output tree (a BUFx3 and three inverters added by repair) feeds the 33 D
cones of ``xrdata`` and ``xerr`` and nothing else, which the stage checks
before the change. Moving the OR2's reset input to the access cycle takes
the reset off all 33 registers in metal. The stage's report
(``eco2.rpt``)::

    eco2: u_eri.u_spare_17.nor2 at 129.924 85.32 um
      u_eri._066050_                                     12.9 um
      u_eri.u_core_regs.access$_DFF_P_                   13.3 um
      u_eri._066619_                                     14.5 um
      u_eri._056463_                                     13.9 um
    router: 0 violations, 0 antenna nets, 2 s

The first run stopped on its own check, which had not allowed for the
database's escaped brackets in ``xrdata\[0\]``, and the second on
``ODB-0373``: the request and acknowledge nets are dont_touch. The stage
now lifts the flag on a net for the move and sets it again. The third run
wrote the database, in 16 s.

==========================================  =====================================================
Net                                         Pins after the change
==========================================  =====================================================
``net4224`` (active-high reset)             loses ``_056463_/A`` and ``_056766_/B``, gains
                                            ``u_spare_17.nor2/A``
``u_eri._010216_`` (access cycle)           gains ``_056463_/A``
``net4806`` (active-low reset)              loses ``_056768_/B``
``net4233`` (active-low reset)              loses ``_066050_/B``
``u_eri._021251_``                          loses ``_066619_/A2`` and ``A3``
``u_eri._010240_`` (synchronized request)   gains ``_066619_/A2`` and ``A3``
``_0046_`` (``xreq``)                       gains ``_056768_/B``
``u_eri._009082_`` (first stage QN)         gains ``_056766_/B``
``_0051_`` (``xack``)                       gains ``u_spare_17.nor2/B``
``u_eri.u_spare_17.low``                    loses the NOR2's two inputs
``u_eri.u_core_regs.eco2_access_allowed``   new: ``u_spare_17.nor2/Y`` to ``_066050_/B``
==========================================  =====================================================

``tests/eco/compare_layouts.py`` compares the final DEF with release
1.1's::

    PASS  components   164292 items, equal
    PASS  pins         1594 items, equal
    PASS  nets         68074 before, 1 added, 0 removed, 10 rerouted or rewired: ...
    compare_layouts: 0 failed

Without the list of touched nets the same comparison fails (exit 1).

3. Timing
=========

The flow's own timing after extraction, before and after the change (ps)::

                                       before      after
    setup slow                          40.79      40.79
    hold fast                            5.60       5.60
    setup ends failing                      0          0
    hold ends failing                       0          0
    access/D setup slow                701.15     689.38
    xack/D setup slow                  680.53     718.67
    stage2/D hold fast                  29.62      23.98
    allowed path hold fast                  -      88.47

4. Equivalence and quick sign-off
=================================

``make eco2-equiv`` proves the ECO netlist equal to ECO 2's patched RTL
(EQUIVALENT, exit 0). ``signoff run signoff/eri_engine_eco2.toml --only
lock,design,frozen,goals,equiv,crossings`` on the working build passed
lock, equiv (6 of 6), crossings (9 of 9), design and frozen (10 of 10);
goals could not judge the figures that only a whole run measures.

``make eco2-release-miss`` on the working build: ``access_reset`` fails on
release 1.1's RTL and on its synthesized and final netlists from every
start (seed1 to seed3 and all ones)::

    fail synth/test=access_reset: fails from seed1, seed2, seed3, ones:
      BENCH FAIL access_reset: CONFIG read with a 30.00 ns core reset at
      offset 26.35 ns: apb_pslverr 0 and data 00000000, ...
    fail final/test=access_reset: fails from seed1, seed2, seed3, ones: ...
