.. ==========================================================================
.. verification.rst : top-level testbench and test plan
.. ==========================================================================

===============================
eri_engine top-level testbench
===============================

1. Testbench
============

The testbench ``eri_tb`` (``tb/eri_tb.sv``, with the row bus driver and
checker ``tb/eri_tb_rowbus.sv``) holds one instance of ``eri_engine``, named
``dut``, with its default parameters. It drives and observes the ports of the
port interface specification alone and never looks inside the design. It
uses no DPI and writes no file. Each run is selected by a plusarg and reads
its vectors from ``tests/cases/`` with ``$readmemh``.

The vectors are written by ``model/gen_cases.py`` from the bit-exact
reference model (``model/eri.py``) and are committed with it. The generator
evaluates every quartet of a run with a table that records the words it
reads, so that a run can load only those words over APB. Every result beat
is compared bit for bit with the model, including ``iout_last`` and the zero
words that pad the last beat of a quartet.

The testbench contains the following parts.

==================  ===========================================================
Part                Function
==================  ===========================================================
Clocks              ``core_clk`` from ``+period_ns``, ``row_clk`` at 0.998 ns and
                    ``apb_clk`` at 10.034 ns, each within 1% of its nominal
                    period and started at its own offset, so that the phases
                    of the three clocks drift against each other
Quartet source      sends the quartets of one group at a time, holds a beat
                    until it is taken, inserts random gaps, can stop after any
                    beat of a quartet
Result sink         random ``iout_ready``, scoreboard in stream order,
                    ``iout_last`` and hold checks
APB master          APB3 accesses with access-time checks, expected errors
Power sequencer     ``pwr_req`` and ``pwr_ack`` handshake, ``PWR_STATUS`` polling
Row bus checker     random words, or inverted words every cycle, compared two
                    ``row_clk`` cycles later on every cycle of every run
Monitors            unknown values, clamps, ``pwr_ack`` rules, ports during
                    resets
Watchdog            ends a run that takes about three times its usual
                    simulated time with an error
==================  ===========================================================

Inputs driven from always blocks change with non-blocking assignments on the
sampling edge. APB inputs and ``pwr_req``, driven from tasks, change 1 ns
after a rising ``apb_clk`` edge, and the APB answer is sampled on the
falling edge. This keeps the bench free of races in both simulators.

A run prints ``BENCH PASS`` as its last line. On the first mismatch it prints
``BENCH FAIL``, the run, what differed and the simulated time, then calls
``$error`` and ``$fatal``. A result mismatch names the quartet, its shells,
the beat and the first differing word with both values.

2. Running
==========

From the repository root, the testbench is built once with Verilator and
run once for each run name:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module eri_tb -f tb/eri_tb.f
   obj_dir/Veri_tb +test=workload +period_ns=1.25

The simulator named in ``tools/README.rst`` reads the same file list with
``--top eri_tb`` and the same plusargs, in four-state logic.
``tb/eri_tb.f`` lists the kit's cell models by ``$FLOW_HOME``, the macro
models of ``sim/macros/``, the RTL and the two testbench files. The vectors
are rebuilt with ``python3 -m model.gen_cases``.

3. Checks in every run
======================

The checks below run continuously in every run.

==================  ==============================================  ======================
Check               Rule                                            Covers
==================  ==============================================  ======================
Results             Every result beat equals the model's, in        Req. 1, exit criteria
                    order, with ``iout_last`` on the last beat of
                    each quartet, and no beat arrives without a
                    quartet.
Stream hold         ``iout_valid``, ``iout_last`` and               interface section 1
                    ``iout_data`` hold until the beat is taken.
Row bus             ``row_out_*`` equals ``row_in_*`` of exactly    Req. 1, interface
                    two ``row_clk`` cycles before, on every cycle.  section 5
Known outputs       ``qin_ready``, ``iout_valid``, ``iout_last``,   verification paragraph,
                    ``apb_pready``, ``apb_pslverr``, ``pwr_ack``    exit criteria
                    and ``scan_out`` are never unknown once the
                    resets have acted, and ``iout_data`` is known
                    while valid.
Clamps              While ``pwr_ack`` is low, ``qin_ready``,        Req. 2, interface
                    ``iout_*`` and ``scan_out[7:0]`` are zero.      section 7
Acknowledge         ``pwr_ack`` falls only with ``pwr_req`` low,    R1, R4
                    every result taken and no quartet half sent,
                    and rises only with ``pwr_req`` high.
APB timing          Always-on registers answer in 2 ``apb_clk``     interface section 6
                    cycles and datapath registers in 6 to 12,
                    except for the first access after a reset.
Ports in reset      ``qin_ready`` and ``iout_valid`` are low        verification paragraph,
                    during ``core_rst_n``, and ``apb_pready`` is    interface section 8
                    low during ``apb_rst_n``.
==================  ==============================================  ======================

4. Runs
=======

The eight runs are listed below. Their plusargs are the entries of the
testbench in ``design.json``.

=====================  ===========================================================  ===================
Run                    Sequence and checks                                          Covers
=====================  ===========================================================  ===================
``+test=workload``     Power-up, table load, 13 back-to-back (pp|pp) quartets with  Req. 1, Req. 4,
                       the sink always ready. The cycles from the acceptance of     R8, R9, goal
                       quartet 4 to that of quartet 12, divided by 8, give
                       ``FIGURE pppp_cycles``, and CONFIG gives ``FIGURE lanes``.
                       Then 3 back-to-back (dd|dd) quartets with the row bus
                       inputs inverting every cycle. ``FIGURE peak_start_ns`` is
                       the first result beat of the first (dd|dd) quartet and
                       ``FIGURE peak_end_ns`` the last beat of the last one.
                       QUARTETS must count every quartet.
``+test=mixed``        46 quartets of random shells from s to d with random gaps    Req. 1, R3, R6,
                       on ``qin_valid`` (30%) and random ``iout_ready`` (60%),      R7, interface
                       among them (dd|dd), (dp|dd) and (dd|dp) at random            sections 2 and 4
                       geometry, (dd|dd), (dp|dd) and (dd|dp) at T = 1e5 and
                       (dd|dd) at T = 1e6 (exponents 100, PQ up to 100 bohr),
                       (pp|pp) at T = 0, 39.9 and 40.1 and (ss|ss) at T = 100.
                       Edge cases: shell code 3 with ones in the ignored bits of
                       the shell word, a bra pair whose exp(-mu AB^2)
                       underflows, coefficients of infinity, NaN, 3e38 and a
                       subnormal, and exponents or centres that make pair setup
                       meet infinities and NaN. QUARTETS and STATUS are read
                       during the traffic.
``+test=core_reset``   ``core_rst_n`` asserted while results are in flight under    verification
                       back-pressure and one beat into a quartet, with a            paragraph,
                       forwarded STATUS read started during the reset. The read     interface sections
                       must complete after the reset. The source offers the rest    2 and 8
                       of the quartet from the sixth cycle of the reset on, and
                       so also in the first cycle after it. CTRL, STATUS and
                       QUARTETS must read zero and ``qin_ready`` must stay low
                       until CTRL is written, after which the leftover beats are
                       discarded and the following quartets match. Two wrongly
                       framed quartets (``qin_last`` on the first and on the
                       second beat) must be discarded.
``+test=row_reset``    Two ``row_rst_n`` pulses of 6 and 9 edges during quartet     Req. 1,
                       traffic, released between edges and just after an edge.      verification
                       The outputs must carry data at the first two edges after     paragraph,
                       the fall, be zero from the third edge on and up to the       interface section 5
                       third edge after the release, and carry data from the
                       fourth. Quartets and APB are unaffected.
``+test=apb_reset``    With the engine ON, ``pwr_req`` high and results in flight   R4, verification
                       under back-pressure, ``apb_rst_n`` is pulsed twice, once     paragraph,
                       with an ID read waiting across the reset and once with a     interface section 8
                       PWR_STATUS read started in the first cycle after it.
                       ``pwr_ack`` must stay high, CTRL keep its value and every
                       result arrive. Then ``apb_rst_n`` during POWERING_UP with
                       ``pwr_req`` high: a full power-up with the datapath reset
                       held before the clamps release, a reload and matching
                       quartets.
``+test=power_down``   Four power-downs, requested with the first beat of a         R1, Req. 2,
                       quartet waiting for room and after beat 1, 2 and 3, with     interface section 7,
                       ``iout_ready`` at 25%. The engine must take the rest of a    exit criteria
                       started quartet and no new one, deliver every result
                       before ``pwr_ack`` falls, answer a datapath access in
                       STOPPING and OFF with ``apb_pslverr`` at once, and keep
                       every output known and clamped while OFF. Each power-down
                       is followed by a power-up, a reload and matching quartets.
                       Then ``pwr_req`` falls and rises again during a drain held
                       by the sink (``pwr_ack`` stays high, the intake reopens),
                       and a drain waits 200 ``apb_clk`` cycles for a stalled
                       sink.
``+test=secded``       Clean table, then 39 words stored in RAW mode, each with     Req. 1 (SEC-DED)
                       a different one of its 39 code bits flipped: results still
                       match and ECC_STATUS shows a corrected error with a
                       nonzero count, which a write of ones clears. Then one word
                       with two data bits flipped: ECC_STATUS shows an
                       uncorrectable error (the quartet's results are counted,
                       not compared).
``+test=bist``         BIST START and a TABLE_DATA write during traffic get         R5, Req. 6
                       ``apb_pslverr``. ENABLE cleared one beat into a quartet:
                       that quartet finishes and no new one starts. BIST of all
                       11 macros passes. While it runs, START, TABLE_DATA and
                       CTRL writes setting ENABLE or TABLE_VALID get
                       ``apb_pslverr`` and STATUS shows TABLE_VALID clear. BIST
                       with the inject bit on macros 2 and 9 reports macro 2
                       alone. With ENABLE set and the table invalid,
                       ``qin_ready`` stays low. The whole table (2,048 words) is
                       then reloaded and the waiting quartets match.
=====================  ===========================================================  ===================

The testbench sees only the ports, so the internal bounds that findings R6
and R7 also ask for (R bank addresses within their half, the R round trip
within 10 cycles) are assertions in the RTL, and the runs above cover those
findings by their bit-exact (dd|dd), (dp|dd) and (dd|dp) results. Review
findings R2 (scan chain through the clamp enable), R10 (row bus tracks) and
R11 (column height) concern scan and layout, and their checks are outside
this testbench.

5. Decisions
============

The port interface gives the second ``row_clk`` edge after ``row_rst_n``
falls as the start of the zero outputs. With the two-stage reset synchronizer
that the architecture requires, the first edge at which the stages can clear
is the third, as the power section of the specification states. The
testbench checks the third edge, and the port interface should be corrected.

The port interface does not fix the Hsiao matrix of the table words. The
generator takes the check bits from the reference model (``model/secded.py``),
so a stored single error is one bit away from the code word that a normal
TABLE_DATA write would store.

The run lengths at one contraction lane are listed below as simulated time.
All eight runs together take about 5 s of processor time in Verilator.

==============  ==============
Run             Simulated time
==============  ==============
workload        114 us
mixed           255 us
core_reset      15 us
row_reset       13 us
apb_reset       31 us
power_down      116 us
secded          21 us
bist            167 us
==============  ==============

6. Not covered
==============

The testbench leaves the cases below to other checks or open. A fall of
``pwr_req`` during POWERING_UP and ``apb_rst_n`` during a drain are not
exercised, because the port interface gives no outcome for the first and
only a loss of data for the second. An ECC_STATUS clear in the same cycle as
a corrected error cannot be aligned from the ports. Scan shift, and the
final netlist with the VDD_ERI outputs forced unknown, are run by their own
scripts.
