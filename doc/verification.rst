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
``dut``. It takes the default parameters, one contraction lane, unless the
lane count is set on the command line (section 2). It drives and observes
the ports of the port interface specification alone and never looks inside
the design. It uses no DPI and writes no file. Each run is selected by a
plusarg and reads its vectors from ``tests/cases/`` with ``$readmemh``.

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
                    ``iout_last`` and hold checks; beats taken while
                    ``core_rst_n`` is low are not results
APB master          APB3 accesses with access-time checks, expected errors
Power sequencer     ``pwr_req`` and ``pwr_ack`` handshake, ``PWR_STATUS`` polling
Row bus checker     random words, or inverted words every cycle, compared two
                    ``row_clk`` cycles later on every cycle of every run
Schedule check      the CONFIG lane field and the S1 start of every (pp|pp)
                    quartet of the workload against the stage lengths
                    (section 5)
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

The lane count is set by defining ``ERI_LANES`` (1 to 3), for example
``+define+ERI_LANES=3``, which both simulators take. The instance then gets
``CONTRACTION_LANES`` = ``ERI_LANES``. Without the define it gets no
parameter, because the netlists and the sign-off mutants that the same
testbench runs have none.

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

The eight runs of release 1.0 are listed below. Their plusargs are the
entries of the testbench in ``design.json``, and ECO 1 adds a ninth
(section 10).

=====================  ===========================================================  ===================
Run                    Sequence and checks                                          Covers
=====================  ===========================================================  ===================
``+test=workload``     Power-up, table load, 13 back-to-back (pp|pp) quartets with  Req. 1, Req. 4,
                       the sink always ready. The cycles from the acceptance of     R8, R9, I4, goal
                       quartet 4 to that of quartet 12, divided by 8, give
                       ``FIGURE pppp_cycles``, and CONFIG gives ``FIGURE lanes``.
                       The CONFIG lane field and the S1 start of every (pp|pp)
                       quartet must match section 5.
                       Then 3 back-to-back (dd|dd) quartets with the row bus
                       inputs inverting every cycle. ``FIGURE peak_start_ns`` is
                       the first result beat of the first (dd|dd) quartet and
                       ``FIGURE peak_end_ns`` the last beat of the last one.
                       QUARTETS must count every quartet.
``+test=mixed``        48 quartets of random shells from s to d with random gaps    Req. 1, R3, R6,
                       on ``qin_valid`` (30%) and random ``iout_ready`` (60%),      R7, interface
                       among them (dd|dd), (dp|dd) and (dd|dp) at random            sections 2 and 4
                       geometry, (dd|dd), (dp|dd) and (dd|dp) at T = 1e5 and
                       (dd|dd) at T = 1e6 (exponents 100, PQ up to 100 bohr),
                       (pp|pp) at T = 0, 39.9 and 40.1 and (ss|ss) at T = 100.
                       Edge cases: shell code 3 with ones in the ignored bits of
                       the shell word, a bra pair whose exp(-mu AB^2)
                       underflows, coefficients of infinity, NaN, 3e38 and a
                       subnormal, and exponents or centres that make pair setup
                       meet infinities and NaN. Among the last, an infinite
                       centre and a ket with C.x = 2e19 and D at the origin
                       make pair setup multiply an infinity that meets no zero,
                       so the result is an infinity and not a NaN. QUARTETS and
                       STATUS are read during the traffic.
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
                       then reloaded and the waiting quartets match. Last, a
                       BIST of the table alone is stopped by ``core_rst_n`` in
                       its second element, aimed at row 64 (section 6).
                       BIST_STATUS, STATUS and ECC_STATUS must read zero after
                       the reset. TABLE_VALID is then set without a reload, and
                       two (ss|ss) quartets at grid points 0 and 1 must match
                       the model on the table that BIST left, with an
                       uncorrectable error in ECC_STATUS.
=====================  ===========================================================  ===================

The testbench sees only the ports, so the internal bounds that findings R6
and R7 also ask for (R bank addresses within their half, the R round trip
within 10 cycles) are assertions in the RTL, and the runs above cover those
findings by their bit-exact (dd|dd), (dp|dd) and (dd|dp) results. Review
findings R2 (scan chain through the clamp enable), R10 (row bus tracks) and
R11 (column height) concern scan and layout, and their checks are outside
this testbench.

5. Lane count and quartet schedule
==================================

The workload run reads CONFIG and requires its lane field to equal the
number of contraction lanes that ``CONTRACTION_LANES`` builds, which is
the parameter itself, 1 to 3 (contraction specification, section 3).

The run then predicts the S1 start of every quartet of the (pp|pp) stream
from the stage lengths of the specification and the start rules of the
sequencer, counted from the S1 start of the first quartet. The source always
offers the next quartet, so quartet i+1 is taken a fixed number of cycles
after S1 of quartet i starts and pair setup releases its descriptor. The
cycle in which the first beat of quartet i+1 is taken therefore shows that
start. The prediction takes the figures below.

==========================================  ============================  ====================
Figure                                      Cycles                        Source
==========================================  ============================  ====================
Pair setup of (pp|pp), start to done        345                           pair setup,
                                                                          section 5.4
Boys at L = 4, start to done                126 (T < 40), 118 (T >= 40)   Boys unit,
                                                                          section 3.1
Hermite R build at L = 4, start to done     53                            Hermite R unit,
                                                                          section 4.4
Contraction of (pp|pp), start to done       650, 431, 347 at 1, 2, 3      contraction,
                                                                          section 2.6
Stage start after the done that allows it   2                             datapath control,
                                                                          section 2.1
Hermite R start after the Boys done         1                             datapath control,
                                                                          section 2.1
==========================================  ============================  ====================

S1 also needs the E set of the quartet two ahead, which is released when
that quartet's S3 is done. Quartet 2 is the first to wait for a set, so its
S1 starts 345 + 2 + 126 + 1 + 53 + 2 + S3 + 2 cycles after that of quartet
0, which is 1,181 cycles at one lane, 962 at two and 878 at three. The whole R build of
quartet 0 lies in that figure. At one lane the contraction is then the
longest stage, and every later quartet starts S3 + 2 = 652 cycles after the
one before it. At two lanes the two E sets are the bound, and every quartet
starts 962 cycles after the one two ahead of it, 433 and 529 cycles apart in
turn. This is the sustained interval of section 4 of the specification, the
larger of the longest stage and half the sum of the stages, with the start
cycles added. Because the contraction time differs between one lane and two,
the check also ties the CONFIG field to the lanes that are actually built.

The testbench computes T of each quartet from its exponents and centres to
choose the Boys figure, and fails where T lies within 0.1% of 40, because
the path is then open. The 13 (pp|pp) quartets of the workload vectors all
take the Taylor path. The run at two lanes confirms this, because there the
Boys time of every quartet enters the figure.

The workload run passed at every lane count in Verilator and in the
simulator, with the figures below (``verilator --binary --timing -Wno-fatal
--top-module eri_tb -f tb/eri_tb.f +define+ERI_LANES=N``, run with
``+test=workload +period_ns=1.25``). The other seven runs also passed at
every lane count in both simulators.

=============  ============  ===================  ===============================
``ERI_LANES``  CONFIG lanes  ``pppp_cycles``      S1 of quartet 2 after quartet 0
=============  ============  ===================  ===============================
not defined    1             652                  1,181
1              1             652                  1,181
2              2             481                  962
3              3             439                  878
=============  ============  ===================  ===============================

Both checks were seen to fail. With the RTL of commit ``ef0602d`` and
``ERI_LANES`` = 3 the run stopped with ``CONFIG reports 3 lanes, but
CONTRACTION_LANES = 3 builds 2``, and with the RTL of commit ``f088235``,
which limited CONFIG to two lanes, with ``CONFIG reports 2 lanes, but
CONTRACTION_LANES = 3 builds 3``. With lane 2 switched off in a copy of the
RTL the three-lane run stops with quartet 2 at 962 cycles against 878. With the mutant ``hermite_r.v:284`` of
section 7 written into a copy of the RTL it stops with ``S1 of (pp|pp)
quartet 2 of the stream started 1185 core_clk cycles after the first, the
stage lengths give 1181 with 1 lanes built``. Both simulators gave the same
messages at the same simulated times.

6. Decisions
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

A core reset keeps the Boys table, so a BIST that the reset stops leaves
its rows as far as March C- got: in the second element (up: read 0, write 1)
the rows below the current one hold 39 ones and the rows above it the zeros
of the first element. A word of 39 ones has a syndrome of weight five, so it
is reported as uncorrectable and its data bits pass as 0xFFFFFFFF. The run
asserts ``core_rst_n`` 2,152 ``core_clk`` cycles after the BIST_CTRL write
ends, which the datapath control specification puts at about row 64 of
the 2,048 x 10 + 4 cycle test, and the quartets read rows 0 and 1 and rows of
128 and above only. Any stop between rows 2 and 127 gives the same results.
The generator models that table (``interrupted_bist_table``).

The run lengths at one contraction lane are listed below as simulated time.
All eight runs together took 7.6 s in Verilator in the sign-off run of
section 7.

==============  ==============
Run             Simulated time
==============  ==============
workload        114 us
mixed           256 us
core_reset      15 us
row_reset       13 us
apb_reset       31 us
power_down      116 us
secded          21 us
bist            170 us
==============  ==============

7. Mutants
==========

Six mutants of the sign-off draw survived the eight runs as they were
first written. Three are now caught, and three change nothing that the port
interface specifies, as the table below gives. Sign-off's own proof has
since shown the first of those three to be equivalent.

With the schedule check of section 5, on the RTL whose CONFIG reports the
lanes built (review I4), the mutant check counts 29 of 30 general mutants
(96.7%, three more proved equivalent) and 19 of 20 control mutants (95%)
caught (``signoff run signoff/eri_engine.toml --only
bench,coverage,mutants -j 4``). The survivors of that run are
``fp32_seed.v:43`` in the general draw and ``core_regs.v:199`` in the
control draw, and the workload run catches ``hermite_r.v:284``. The same
run passed the bench check with all eight runs and gave 99.5% of lines and
99.1% of branches covered.

=====================  ==========================================================  =================
Mutant                 Change and effect                                           Outcome
=====================  ==========================================================  =================
``mbist.v:81``         Bit 1 of the first row of the next element stuck at 1.      caught by
                       Elements 1, 2 and 5 start at row 2. A good macro still      ``bist``
                       passes, but a BIST that a core reset stops leaves rows 0
                       and 1 at zero.
``fp32_fma.v:209``     ``special_inf_3`` of the pair setup FMA stuck at 0. An      caught by
                       infinite operand gives a signed zero.                       ``mixed``
``boys.v:757``         ``grid_point`` loaded without ``result_valid``. This adds   no output changes
                       a load only when the result of step 41 is still in the
                       pipeline at a core reset, and step 41 of every
                       computation writes ``grid_point`` before its first table
                       read.
``fp32_seed.v:43``     Bit 20 of the zero reciprocal seed inverted. The seed of    no output changes
                       1/x for x of 2^126 or more becomes 0x00100000. The seed
                       only enters the FMA, which reads a subnormal operand as a
                       zero of its sign in every position.
``core_regs.v:199``    ``load_addr`` loaded in every cycle but the TABLE_DATA      no output changes
                       write. It is used only in the cycle after a write, and
                       TABLE_ADDR never changes in the cycle before one, because
                       forwarded accesses are at least two cycles apart.
``hermite_r.v:284``    ``~miss0`` of the second operands stuck at 0. A group       caught by
                       reads a row that it already holds. The results are          ``workload``
                       unchanged and the R build takes four cycles more from
                       L = 3, so S1 of quartet 2 of the (pp|pp) stream starts
                       1,185 cycles after quartet 0 instead of 1,181.
=====================  ==========================================================  =================

The port interface fixes no latency of a quartet, and the workload figure is
only a bound. The schedule check of section 5 holds the design to the stage
lengths of the specification instead, which the unit tests measure, so a
change of timing alone fails the workload run. The Hermite R unit test also
fails on the last mutant.

8. Netlist checks
=================

Four scripts run the placed netlist in the simulator, in four-state logic
from an unknown start (``make netlist-known``, ``netlist-power_off``,
``netlist-bist`` and ``netlist-scan``, or ``make netlist`` for all four).
They take the final database of the layout flow once it exists and the
placed one until then. ``tests/netlist/write_netlist.tcl`` writes the
netlist and two include files for the testbench ``tests/netlist/netlist_tb.sv``:
tasks that force and release every net that a cell of the switched domain
drives out of it, and the QN pins of every always-on flip-flop. The cells
come from the PDK's Verilog models and the macros from ``sim/macros/``.
The PDK models its RVT cells only, so the simulated copy of the netlist
names the RVT twin of each LVT and SLVT cell. Each script prints a PASS or
FAIL line for every check and exits with 1 on any failure, on a missing
input or on a check that found nothing to compare.

=================  ============================================================
Script             Checks
=================  ============================================================
``known``          After the resets, ``qin_ready``, ``iout_valid``,
                   ``iout_last``, ``apb_pready``, ``apb_pslverr`` and
                   ``pwr_ack`` are never unknown through a power-up, a table
                   load, twelve quartets of the ``row_reset`` vectors
                   compared with the model, and a power-down. The row bus is
                   bit-exact on every cycle.
``power_off``      After a power-down, the nets leaving the switched domain
                   are forced unknown for about 2 us of APB accesses and
                   quartet offers. Every output must stay known and the
                   switched outputs zero, every always-on flip-flop known and
                   the row bus bit-exact. After the release, a core reset, a
                   power-up and a reload, the ``power_down`` vectors of group
                   1 must match the model.
``bist``           March C- on all 11 macros through APB passes, and a fault
                   injected into macro 2 is reported there alone.
``scan``           With ``test_mode`` and ``scan_en`` high and all clocks at
                   10 ns, every chain is flushed with zeros and then shifted
                   with random bits, chain 10 with alternating ones and zeros
                   (review finding R2). Each output must follow its input
                   after the length and with the inversion that the flow's
                   chain report gives, so the first edge of the pattern
                   measures the length.
=================  ============================================================

All four scripts passed on the final database of route-06 (``make netlist``
with ``NETLIST_DB`` set to ``6_final.odb``): 12 quartets, 14,374 row bus
words and 11,478 samples of known control outputs in ``known``; 1,743
samples of known and clamped outputs and 1,186 always-on flip-flops known in
``power_off``; all 11 macros and the injected fault in ``bist``; all eleven
chains (10,325 flip-flops) in ``scan``. ``power_off`` first found review
finding I5: the floorplan step's netlist restructuring had let an always-on
gate read a switched cell with no clamp, so that an always-on register
turned unknown with VDD_ERI off. The nets that join both domains are now
held against repair, and ``make check-place`` fails on any always-on load of
a switched net other than a clamp.

``make check-final`` reads the final database with its extracted
parasitics and prints the utilization, the SLVT share (at most 35%) and the
insertion delay and spread of each clock at both corners. Given a missing
parasitics file (``FINAL_SPEF=/tmp/none.spef``) it printed ``FAIL inputs``
and exited with 1.

9. RTL match
============

Sign-off's RTL match compares the final netlist with the RTL register by
register. A structural pass settles most compare points, and a SAT prover
with a limit of 3,000 conflicts for each point takes the rest in one run,
whose results count only if it ends within the check's time-out. The
middle 30 bits of each partial product (``product_low_1`` and
``product_high_1`` of the five FMAs) are built from radix-4 digits in
synthesis and are not decided within that limit, and the failed attempts on
them take 99% of the prover's run. That run needs about 390 s on this
netlist and was stopped at the default time-out, so every open point then
rested on 64 random runs of 20,000 cycles: 494 points in signoff-02,
``ecc_corrected``, ``ecc_uncorrectable`` and ``table_data`` of the Boys
unit among them, although the prover settles those 34 points in 72 calls of
at most 1,104 conflicts. The decoder's structure, merged or copied
registers and the synthesis settings were ruled out as causes, and a
synthesis for provable arithmetic made the products no easier.

With ``patience = 4`` in the sign-off configuration the prover ends, and
only the 300 product bits remain on random cycles (signoff-03, ``rtl``).
The equivalence check of ``make equiv``, with the synthesis stages as
hints, proves every register of the placed netlist against the RTL, the
products included.

10. ECO 1
=========

Release 1.1 (``eco1.rst``) is verified on a copy of the released sources
with the patches of ``eco/eco1`` applied (``make eco1-src``). The bench
gains a ninth run, and the datapath control unit test is patched.

=====================  ===========================================================  ===================
Run                    Sequence and checks                                          Covers
=====================  ===========================================================  ===================
``+test=ecc_restart``  Clean table, then the secded vectors' double error stored    E1, E2
                       in word 417, which quartet 8 alone reads. A batch of nine
                       quartets with quartet 8 fifth. The source stops one beat
                       into the next quartet. STATUS is polled until bit 4 falls,
                       ECC_STATUS bit 1 must be set, and the started quartet must
                       complete while no new one starts. A CTRL write of 3 with
                       bit 1 set completes without ``apb_pslverr``, reads back 1,
                       and nothing is taken for 100 cycles. The source is
                       emptied, the sink drains to idle, and the results of the
                       six quartets taken are compared except quartet 8's. ENABLE
                       is cleared, the clean table reloaded, bit 1 cleared, CTRL
                       set to 3, and the whole batch is sent again with every
                       result compared.
=====================  ===========================================================  ===================

The patched ``core_control_tb`` clears ECC_STATUS bit 1 and writes CTRL
again before its stop handshake step, and checks that TABLE_VALID falls in
the cycle in which bit 1 rises and ``intake_open`` one cycle later, that a
CTRL write setting TABLE_VALID while bit 1 is set, or in the cycle of the
error (8 trials from 2 cycles before to 5 after the write), leaves it
clear, and that a corrected error changes nothing.

Three faults in ``signoff/eri_engine_eco1.toml`` drop parts of the new term
from the patched copy. The table below gives the test that fails on each.
The bench cannot place an APB write in the cycle of the error, so the
fault that drops only the error pulse, which moves the clear by one cycle,
is left to the unit test.

===========================  ===========================================  ==========================
Fault                        Change                                       Fails
===========================  ===========================================  ==========================
``eco1_clear_term_dropped``  ``core_regs.v`` as released                  ``ecc_restart``, unit test
``eco1_seen_term_dropped``   ``uncorrectable_seen`` left out of the term  ``ecc_restart``, unit test
``eco1_event_term_dropped``  ``uncorrectable_event`` left out             unit test only
===========================  ===========================================  ==========================

The new run also fails on the release 1.0 netlists, which shows that it
needs the change (``runs/eco1-01.rst``).

11. The tall tile
=================

The tile carries release 1.1's function and netlist, so its sign-off runs
the same testbench, netlist simulations, coverage and mutants on the
patched copy. Its own checks cover the layout and the renamed views. Each
check below was seen to fail on a bad input.

=========================  =========================================  ====================================
Check                      Passes on the tile when                    Seen to fail on
=========================  =========================================  ====================================
``tall-check-floorplan``   outline, table, pins, region and scan      the block's database (4 items)
                           meet the tile's plan
``tall-check-edges``       no VDD_ERI shape reaches the north or      the block's DEF (both edges)
                           south edge
``tall-check-frozen``      the release files equal commit 28ea688     one changed byte, a Makefile tail
                                                                      that assigns a released variable
``tall-check-views``       the renamed views differ from those        a view with the old name left in,
(name checks)              written only in the cell name              a GDS with the old top
``tall-check-pin-order``   the row bus order is the block's           one bit out of order
``tall-check-ir``          each rail within 2.4%, strip reported      a lower limit, missing node files
``tall-equiv``             the equivalence check proves every point   release 1.0's netlist (no proof)
=========================  =========================================  ====================================

12. The 900 MHz grade
=====================

The grade carries release 1.1's function, so its sign-off runs the same
locked testbench, netlist simulations, coverage and mutants on the patched
copy, at 900 MHz by its own design description (``flow/f900/design.json``).
Its own checks are the tile's on the grade's database and views, and the
footprint comparisons with release 1.2 below. Each check named here was
seen to fail on a bad input.

===========================  =========================================  ====================================
Check                        Passes on the grade when                   Seen to fail on
===========================  =========================================  ====================================
``f900-check-frozen``        every file the release 1.0 and 1.1         one changed byte of a tile file
                             builds read equals 28ea688, every file     (``flow/tall/pins.tcl``)
                             of release 1.2 equals 6c365ec, and the
                             make files only grew
``f900-check-abstract``      the grade's LEF equals release 1.2's       a pin moved one M4 track; the
                             but for the macro's name                   grade's fifth layout (485 pins
                                                                        placed elsewhere)
``f900-check-models``        every model's ``row_clk`` mean             a copy with ``row_clk`` 5 ps later;
                             insertion delay within 4 ps of release     the grade's layouts 2 to 4 (5.9,
                             1.2's at SS and FF                         10.7, 7.8 ps at SS)
``f900-footprint-bad``       both comparisons above fail on a bad       (runs both on the bad copy in
                             copy of the grade's views                  every sign-off of the grade)
``f900-check-pin-order``     the row bus order is release 1.2's         one bit out of order (the tile's
                                                                        check, unchanged)
``f900-netlist``             the four netlist runs pass, and known,     the logs of signoff-08's first
(core period)                power_off and bist ran under the grade's   netlist runs, made with the tile's
                             top with core_clk at 1.111 ns              bench top (known fails)
===========================  =========================================  ====================================

The tile's checks (``check-place`` in every mode, the four netlist
simulations, spares, hold classes, the final check, the views and their
names, edges, feed points, the floorplan and equivalence) run on the grade
through its own targets (``make signoff-f900``).

13. Revision B of the grade
===========================

Revision B runs the grade's checks on its own layout (``make
signoff-f900b``) and adds the checks below. Each must fail on the bad
input named beside it.

===========================  =========================================  ====================================
Check                        Passes when                                Seen to fail on
===========================  =========================================  ====================================
``f900b-check-frozen``       every file of releases 1.0 to 1.3 is as    one appended line in
                             at its commit; make files grow by a tail   ``flow/f900/eco.tcl``
``f900b-check-reference``    each clock's reference register in the     a copy of sign-off's tables with
                             flow and in sign-off is the same, or       every reference moved to the
                             within 1 ps of it, at SS and FF            register farthest from the flow's
``f900b-check-models``       row_clk within 4 ps of release 1.2's       copies with row_clk and with
                             models, core_clk and apb_clk within 4 ps   core_clk 5 ps later
                             of release 1.3's                           (``f900b-footprint-bad``)
``f900b-check-hold``         at most 1,000 hold buffers                 ``F900B_HOLD_MAX=500`` on
                                                                        signoff-09's layout (690)
``f900b-check-final``        SLVT share at most 10.4%                   ``F900B_SLVT_MAX=1.0`` on
                                                                        signoff-09's layout (1.1%)
===========================  =========================================  ====================================

Listed miss: on signoff-10's layout ``f900b-check-reference`` fails, on
the flow's core_clk reference 1.42 ps at SS from sign-off's
(``runs/signoff-10.rst``, section 4). It stays in ``make signoff-f900b``
as a failing check until the layout meets it.

14. ECO 2
=========

Release 1.1.1 (``eco2.rst``) is verified on a copy of the released sources
with the patches of ``eco/eco1`` and then ``eco/eco2`` applied (``make
eco2-src``). The bench gains a tenth run.

========================  ========================================================  ==================
Run                       Sequence and checks                                       Covers
========================  ========================================================  ==================
``+test=access_reset``    After power-up CONFIG is read once as the reference.      core reset in
                          Three forwarded accesses are each met by a core reset     mid-access,
                          that starts at 63 offsets, 1.45 ns apart from 9.9 ns      interface 8
                          before the setup phase to 80 ns after it, and lasts
                          30 ns or 3 ``core_clk`` cycles: a read of CONFIG, which
                          must return the reference without ``apb_pslverr``; a
                          read of 0x130, which must end with ``apb_pslverr`` and
                          zero data; a TABLE_DATA write with ENABLE set, which
                          must end with ``apb_pslverr`` and TABLE_ADDR 0
                          (performed before the reset) or without it and
                          TABLE_ADDR 1 (performed after). CTRL must read 0 after
                          each reset. 378 accesses, 83 us at one lane.
========================  ========================================================  ==================

Three faults in ``signoff/eri_engine_eco2.toml`` put back part of release
1.1's reset on the forwarded access. Each fails ``access_reset`` on RTL, as
seen on the patched copy before the sign-off run. The first fails at a
CONFIG read with the long reset, the other two at a refused write with
the short one, which ends with ``apb_pslverr`` and TABLE_ADDR 1.

============================  ==============================================  ===================
Fault                         Change                                          Fails
============================  ==============================================  ===================
``eco2_answer_cleared``       ``xrdata`` and ``xerr`` cleared by the reset    ``access_reset``
``eco2_xack_cleared``         ``xack`` cleared by the reset                   ``access_reset``
``eco2_request_taken_again``  access cycle no longer waits for ``xack`` low   ``access_reset``
============================  ==============================================  ===================

``make eco2-release-miss`` runs ``access_reset`` alone through sign-off's
bench and netlist simulation on release 1.1's RTL and on its synthesized
and final netlists, and passes only if it fails in all three. The own
checks of release 1.1 run on the ECO database through ``make
signoff-eco2``: placement and isolation in every mode, the four netlist
simulations, the spare check with ECO 1's and ECO 2's used pins, the
hand-off views and their checks, the slacks through the changed gates
(``make eco2-paths``) and the proof of the ECO netlist against the
patched RTL (``make eco2-equiv``).

15. Not covered
===============

The testbench leaves the cases below to other checks or open. A fall of
``pwr_req`` during POWERING_UP and ``apb_rst_n`` during a drain are not
exercised, because the port interface gives no outcome for the first and
only a loss of data for the second. An ECC_STATUS clear in the same cycle as
a corrected error cannot be aligned from the ports. Scan shift, and the
final netlist with the VDD_ERI outputs forced unknown, are run by their own
scripts.
