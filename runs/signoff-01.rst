.. ==========================================================================
.. signoff-01.rst : first whole sign-off run, on route-06
.. ==========================================================================

==========
signoff-01
==========

``signoff run signoff/eri_engine.toml -j 4`` on the route-06 layout, built
from a clean build folder at commit 7f42c01. It took 71 minutes and at
most about 10 GB. Verdict::

    SIGNOFF FAIL eri_engine (not signed off): 26 passed; failed: gatesim,
    ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check reported a figure or an item. The three failures:

``gatesim`` (0 of 16)
    Every run on the synthesized and the final netlist stopped at 2.0 ns::

        BENCH FAIL workload: result beat 00000000000000000000000000000000
        with no quartet outstanding at 2.012 ns

    From a random or all-ones start the result port offers a beat before
    the core reset has passed its synchronizer and acted, and the bench's
    sink took it as a result. The bench's own reset check already allowed
    four edges for the reset to act; the sink now ignores beats while
    ``core_rst_n`` is low, and the interface says when the outputs are
    defined. With that change the check passed 16 of 16 in 784 s
    (``signoff run --only gatesim`` on the same layout).

``ir`` (1 of 3)
    ::

        fail drop/VDD_AON: 2.583 % (at most 2.4), 18.1 mV at rebuffer7099 (149.067, 120.15)
        pass drop/VDD_ERI: 2.3139 % (at most 2.4), 16.2 mV at hold12384 (47.655, 110.43)
        fail drop/VSS: 2.7789 % (at most 2.4), 19.5 mV at output1401 (262.035, 124.2)

    Both misses lie in the always-on band: VDD_AON in its middle, halfway
    between the two always-on bumps at the band ends, and VSS at its east
    end, 76 um from the nearest VSS bump of the top row. The band's
    east-west path is its M8 straps (1.6 um at 8 um pitch), and M8 reads
    0.4 ohm a square in sign-off. Route-07 widens and tightens the
    always-on M8 straps.

``record``
    ``runs/signoff.csv`` did not exist yet; it is written by a run with
    ``--record``.

Main figures (``build/signoff/full/report.json``):

=============================  ==========================================
Figure                         signoff-01
=============================  ==========================================
Setup slack                    +31.3 ps (SS, func_on and func_off)
Hold slack                     +9.1 ps (FF)
Clock skew, port skew          28.6 ps, 13.3 ps
Power at the (dd|dd) window    70.7 mW (macros 42.0 mW)
IR drop, worst rail            2.78% (VSS)
DRC                            0 violations on 76 of 378 windows; 82,314
                               markers in 16 rules that stock blocks
                               break too, not judged
LVS                            7 of 7 (metal traced to the cells' pins;
                               the kit has no LVS deck)
Coverage                       99.5% lines, 99.1% branches
Mutants                        96.7% (29 of 30), 90% of control (18 of 20)
Cells (synthesis, placed)      55,438, 64,352
=============================  ==========================================
