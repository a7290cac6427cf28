.. ==========================================================================
.. f900b.rst : revision B of the 900 MHz grade
.. ==========================================================================

==============================================
eri_engine_tall_f900b, revision B of the grade
==============================================

1. Purpose
==========

Release 1.3 signed off the 900 MHz grade ``eri_engine_tall_f900`` with
2,500 hold buffers, SLVT cells at 10.4% of the standard cells and 84
overflowed gcell edges at the first global route (signoff-08).
``eri_engine_tall_f900b`` is the same grade, laid out again from release
1.3's netlist with its hold fixed where it arises, and with the threshold
voltages and power that follow. It keeps the grade's function, clocks,
limits, footprint and clock latencies, so that it can replace release 1.3
in a row of engines and on the chip's clock trees. Release 1.3 stays
buildable as released (``make f900b-check-frozen``,
``make f900b-release-defs``).

2. What revision B keeps
========================

The following items are unchanged from release 1.3.

========================  ====================================================
Item                      Source
========================  ====================================================
Function                  release 1.1's patched RTL; no RTL change
Netlist                   release 1.3's synthesis at 1.111 ns
                          (``make f900-synth``), without retiming
Bench, data, ECO 1        locked
Limits                    the grade's, with two goals added: ``power_mw`` at
                          most 74.5 and ``cell_area_um2`` at most 9,150
                          (``signoff/eri_engine_tall_f900b.limits.toml``)
Constraints               the grade's (``flow/f900/eri_engine_tall_f900.sdc``)
                          and its port budgets, minimum delays of zero
                          included
Floorplan, pins, grid     the grade's (``flow/f900``), so the abstract equals
                          release 1.2's but for its name
Row clock tree            release 1.2's, put in by ``flow/f900/row_tree.tcl``
Scan, BIST, spares,       as in the grade; the scan chains are ordered again
clamps                    after the trees (section 5)
Hand-off set              the grade's, named ``eri_engine_tall_f900b``
========================  ====================================================

3. Baseline
===========

Every figure of this section was read on release 1.3's final layout and
its sign-off folder as signoff-08 left them (DEF digest ``854f4379``,
which the two rebuilds of ``4e8edf9`` in f900b-01 reproduced).

3.1 Hold buffers
----------------

The flow's hold classes (``make f900-hold-classes``) gave 2,500 hold
buffers. The masters were read from the final database.

==========================  =======  =========  =========  ========
Class                       Buffers  BUFx2_R    BUFx4_R    Area um2
==========================  =======  =========  =========  ========
Port inputs                   1,118        581        537     97.16
Scan shift, one tree            783        689         94     59.82
Macro inputs                    580        433        147     46.57
Register to register             19         17          2      1.44
Total                         2,500      1,720        780    204.99
==========================  =======  =========  =========  ========

Port inputs are the quartet stream's beat registers (660 buffers), the
row bus input stage (404), APB write data and address (36) and a few
others. Their budgets count from the register nearest the clock's mean
arrival, with a minimum input delay of zero and 8 ps of hold uncertainty.
On the path from ``qin_data[212]`` at FF, the reference register
(``u_pair_setup.sf_word[6][20]``) launches at 159.8 ps and the capture
register ``u_qin_unpack.beat[0][212]`` samples at 182.7 ps. At nominal
delays the quartet registers sit within 2 ps of the reference (their
mean is 1.8 ps before the register mean at FF), so the 23 ps between
the two edges are the early and late derates, of which no common path
is credited between a reference pin and a capture register, although
both clocks share the port and the first two buffers. The port buffer and the enable
mux give 26 ps, the flop holds for 7.1 ps, so the path misses by 11 ps
without buffers. On ``row_in_data[417]`` the reference and capture
registers are 13.7 ps apart at FF and within 2 ps at nominal delays, and the port
buffer and gate give 29 ps against 15.8 ps of uncertainty and hold time:
the path meets hold by 0.8 ps without buffers, under the flow's 10 ps
margin. In both classes the cause is the derate on an insertion delay of
84 to 175 ps and no common path credit, not a register clocked late.

Scan shift buffers sit on chain links between registers on different
leaves of the same tree. The chains were stitched by placement before the
trees: 2,932 of 10,300 links join registers on different leaves. The
nominal skew between the two registers of a link was never above 7.4 ps
at FF, but with the derates on the paths below their last common buffer,
396 links captured more than 10 ps after they launched, and with the
hold buffers taken out 128 links held by less than 10 ps (11 failed).

Macro input buffers protect the SRAMs' 50 ps hold time. At FF the macro
clock pins arrived 9 to 37 ps before the register mean: the output
buffers 37 ps before, the R banks 9 to 21 ps before. On the write
address of R bank 0, the launching register (``ct_w_row[4]``) clocks at
163.8 ps early, and its output reaches the pin 66 ps later without
buffers, while the bank's write clock arrives at 175.4 ps late; with
8 ps of uncertainty and the 50 ps hold, the path misses by 4 ps, and
paths with less logic by up to 25 ps.

3.2 Power by class
------------------

Sign-off's per-instance power (``power/instances.tsv``, the whole bench,
34.27 mW) by class, from ``tests/f900b/power_classes.py``:

==================================  =========  =========  ======
Class                               Instances  Power mW   Share
==================================  =========  =========  ======
Macros                                     11      6.540  19.1%
Clock tree (buffers, gates)               577      5.313  15.5%
Register internal power                10,339     12.655  36.9%
Hold buffers, port                      1,118      0.561   1.6%
Hold buffers, macro                       580      0.038   0.1%
Hold buffers, scan                        783      0.031   0.1%
Hold buffers, register to register         19      0.001   0.0%
Register switching and leakage         10,339      1.078   3.1%
Other logic                            51,443      8.053  23.5%
==================================  =========  =========  ======

Switching power is booked to each net's driver, so the clock tree's row
holds the register clock pins' load. The port hold buffers switch with
the row bus and the quartet stream every cycle, and are 89% of the hold
buffers' power.

3.3 SLVT cells by stage
-----------------------

The stage that chose each SLVT cell, from the stage databases
(``tests/f900b/vt_stages.py``). Of the 6,745 SLVT cells at the end
(10.4%), 2,602 were chosen by the repair after global routing and 2,235
by the repair after the trees; synthesis chose 3,956, of which 1,350
stayed. No hold buffer is SLVT.

==================================  ===========  ===========
Stage                               Chosen here  Kept to end
==================================  ===========  ===========
Synthesis                                 3,956        1,350
Placement and its repair                    825          558
Clock trees and their repair              2,476        2,235
Global-route repair                       2,602        2,602
Routed ECO stage                              0            0
==================================  ===========  ===========

3.4 Global-route overflow by place
----------------------------------

The 84 overflowed gcell edges are those of the first global route,
before its repair (``tests/f900b/overflow_places.py`` on the route's log
and congestion report, which gives places but no layers):

==============================  =====  =====================================
Place                           Edges  Remark
==============================  =====  =====================================
R bank 3, west pin edge            44  horizontal, M2, M4 or M6
R bank 2, west pin edge             9  horizontal
Over R bank 3                       9  M6, the only open layer there
Always-on band                     19  east 9, west 7, middle 3
Between R banks 2 and 3             1
==============================  =====  =====================================

The R banks' pins face the crossbar channel on M4, and the macro hold
buffers of release 1.3 stood at those pins.

4. Targets
==========

The following targets apply to revision B beside the grade's limits.

================================  ================  ============================
Figure                            Release 1.3       Revision B
================================  ================  ============================
Setup at SS, every mode           +32.9 ps          no violation
Hold at FF, every mode            +12.3 ps          at least +6 ps
Power, (dd|dd) window             74.77 mW          at most 74.5 mW (goal)
Cell area                         9,233.95 um2      at most 9,150 um2 (goal)
Hold buffers                      2,500             at most 1,000
SLVT share                        10.4%             at most 10.4%
Global-route overflow             84 edges          at most 84
Drop per rail                     1.49/2.19/2.20%   at most 2.4%
row_clk mean insertion            +2.4/+2.2 ps      within 4 ps of release 1.2
core_clk, apb_clk mean insertion  (reference)       within 4 ps of release 1.3
Budget reference registers        differ by 0.8 ps  same, or within 1 ps
================================  ================  ============================

5. Fixes
========

5.1 Scan order after the trees
------------------------------

``flow/f900b/scan_reorder.tcl`` runs after the trees, before repair. It
keeps the grade's chain sets (eight switched chains on core_clk, two
always-on chains on row_clk, one on apb_clk), visits each set's registers
down its clock tree, leaf by leaf and by place within a leaf, and at each
branch goes first to the nearest leaf that the timer at FF shows is safe
to capture from the current register (late capture less early launch,
after the common path's credit, under 10 ps). The order is cut into
chains whose lengths differ by one at most, each piece going to the
chain whose ports are nearest. Synchronizer first stages stay off chain
ends, spares stay out, the switched chains' clamp inputs are reconnected
to the new last registers, and the chain report that the netlist scan
run reads is written again.

5.2 Macro clocks
----------------

The tree builder puts the macro clock gates on trees of their own. In
release 1.3's layout every R bank gate, the Boys table and two E buffers
sat under one branch, ``clkbuf_1_1_0_core_clk``, that clocks no register,
with BUFx2 to BUFx5 cells below it. After the trees,
``flow/f900b/clock_plan.tcl`` resizes each buffer that clocks macro gates
alone to the size that clocks its macros earliest, and then moves each
macro gate whose clock still arrives later than 25 ps before the register
mean at FF to a buffer of its own on a higher net, trying three sizes on
each net up to the branch's root. A net is open to the plan only if
every sink below it is a macro gate of the plan, so no register's clock
moves. The output buffers' gates are left alone, since ``iout_ready``'s
setup into them needs their late clock. The 25 ps follow from the macro
hold time: a register two levels of logic from the macro holds its pin
for about 60 ps after its clock, against 8 ps of uncertainty and 50 ps of
hold.

5.3 Repair margin
-----------------

The hold margin of the flow's repairs is 9 ps: the difference between
the flow's hold at FF and sign-off's on the same path, measured on
revision B's layout 11 at sign-off's worst end (``scan_in[2]``, flow
+8.09 ps, signoff-10 +5.955 ps: 2.1 ps), rounded up to 3 ps, plus the
6 ps that hold inside a tile reads worse under flat timing at the chip.
Layouts 1 to 11 used 7 ps, from the difference between the worst ends of
release 1.3 (ECO report +12.5 ps at FF, signoff-08 +12.3 ps, 0.2 ps,
rounded up to 1 ps); that left signoff-10 at +5.955 ps, since sign-off
clocks some registers up to 2.5 ps later at FF than the flow's extraction
does. Each repair pads only the ends that miss the margin
(``-hold_missed_only``); by default the repair also keeps slack in hand at
ends that already meet it. Setup keeps the grade's 20 ps margin.

5.4 Threshold voltage and cell size
-----------------------------------

Setup repair takes threshold swaps before larger cells
(``flow/f900b/setup_repair.tcl``), after the trees, after global routing
(``flow/f900b/grt_repair.tcl``) and in the ECO stage: first swaps alone
with SLVT cells barred, then swaps alone with SLVT cells allowed, and the
full repair, with every move, only for what these leave. Each stage runs
only while setup is under its 20 ps margin. On the eighth layout the
repair after global routing, with SLVT cells barred, met 11 ends that
were up to 6 ps under the margin (none failing) by sizing 2,273 cells up,
745 buffers and 299 rebuilt cones of logic: 100 um2 (f900b-01, run 9).
SLVT cells stay the last threshold, but come before a larger cell.

The ECO stage then gives back slack in two passes, each keeping 25 ps of
setup at SS by its own timing (``flow/f900b/eco.tcl``):

* Size recovery. A cell whose every output has a worst setup slack at SS
  of at least 40 ps goes to the next smaller cell of its family with the
  same threshold voltage and pins, never to a barred cell (the
  platform's ``*xp*`` and ``*x1p*`` cells among them). Clock cells,
  registers, clock gates, port buffers, spares, cells under
  ``dont_touch`` and cells on held nets stay. A smaller cell's nets are
  routed again, which moves hold on every path through them, so a cell
  on any net whose driver has under 17 ps of hold slack (the margin plus
  10 ps) stays too. Candidates go in batches of 250 from the largest
  slack down; a batch is kept only if setup keeps the 25 ps, hold keeps
  its margin (or what it had, if less) and no slew, capacitance or
  fanout limit is broken anew, and is otherwise taken back and tried
  again in halves, down to single cells.
* Threshold recovery. SLVT cells with setup to spare go to LVT, or to
  RVT where the slack exceeds the margin by 60 ps, in batches of 250
  from the largest slack down, with the same taking back. The flavours
  share every shape, so these cells keep their wires.

Resized cells' nets are routed again with the repair's new cells. The
repair before routing times new wires by estimate, so once the first
round is routed and extracted a second round repairs the hold ends that
then miss the margin, on the extracted wires, and routes again.

5.5 Port registers and the row bus
----------------------------------

The plan's third lever, port registers clocked a few ps before their
clock's mean, was tried and not kept (f900b-01). Clocking the quartet
registers from twins of their leaves one level higher moved them 15.5 ps
earlier at FF, but the twins loaded the branches above and every other
core_clk register came later, so that core_clk's models read up to
19.7 ps later than release 1.3's. For the row bus, resizing release 1.2's
leaves moved the input stage's mean by at most 2 ps at placement
estimates, and hanging its leaves on the root net moved the row clock's
mean by 15 ps; neither keeps release 1.2's row clock latency, and the
analysis of section 3.1 shows that these registers already sit within
2 ps of their reference. The row tree stays release 1.2's, the row reset
synchronizer stays on its leaf, and the budgets' reference registers are
compared between the flow and sign-off (section 6). The data inputs'
port buffers are set to the smallest RVT buffer after the trees.

5.6 Row clock latency
---------------------

Release 1.2's row tree is kept cell for cell, but its routed root net
moves the row registers' clocks by several ps from layout to layout: the
models' row clock mean read +5.0, -3.9 and -6.2 ps against release
1.2's on runs 7, 8 and 10 of f900b-01. The west branch
``clkbuf_3_0__f_row_clk``, whose seven leaves are the row tree's
earliest, takes its LVT twin after the trees (``cts_repair.tcl``), and
the ECO stage chooses its flavour again on the routed and extracted
wires: RVT, LVT or SLVT, whichever brings the mean of the earliest and
latest row register arrival nearest release 1.2's at both SS and FF
(146.8 and 81.9 ps, read by ``clock_report.tcl`` on release 1.2's
layout). The flavours share every shape, so no wire changes; the ECO
stage's hold repair follows the chosen clock. On runs 8 and 10 this
estimate differed from release 1.2's by the models' own difference within
0.3 ps at SS and 0.2 ps at FF.

6. Results
==========

The layouts are recorded in ``runs/f900b-01.rst``, the first sign-off run
in ``runs/signoff-09.rst`` and the run from a clean checkout, with
releases 1.0 to 1.3 rebuilt, in ``runs/signoff-10.rst``. The following
table gives the targets of section 4 as those two runs read them.

================================  ===============  ===================  ========================
Figure                            Target           signoff-09           signoff-10
                                                   (layout 8)           (layout 11, ``8e87e8e``)
================================  ===============  ===================  ========================
Setup at SS, every mode           no violation     +25.3 ps             +25.7 ps, shift +5.02 ns
Hold at FF, every mode            at least +6 ps   +6.5 ps              +5.955 ps, missed
Power, (dd|dd) window             at most 74.5 mW  74.70 mW, missed     74.31 mW
Cell area                         at most 9,150    9,191.2 um2, missed  9,009.6 um2
Hold buffers                      at most 1,000    690                  724
SLVT share                        at most 10.4%    1.1%                 3.5%
Global-route overflow             at most 84       49 edges             67 edges
Drop per rail                     at most 2.4%     1.69/2.18/2.19%      1.41/2.18/2.19%
row_clk vs release 1.2            within 4 ps      -3.9/-0.4 ps         -0.5/+0.3 ps
core_clk, apb_clk vs release 1.3  within 4 ps      +0.4/-0.7,           +1.6/+0.5,
                                                   -1.5/-1.6 ps         +0.3/0.0 ps
Reference registers               within 1 ps      within 0.58 ps       core_clk 1.42 ps at SS,
                                                                        missed
================================  ===============  ===================  ========================

Both goals are met in signoff-10, which passed sign-off. The attempts at
the goals, each at a cause read in signoff-09's breakdown (f900b-01):

1. Setup repair by threshold before size (section 5.4), after the trees,
   after global routing and in the ECO stage. The repair after global
   routing had sized 2,273 cells up for 11 ends a few ps under the margin;
   it now meets them with swaps. Cell area before the ECO stage's size
   recovery about 9,064 um2 on layout 9, against 9,191 um2 on layout 8.
2. Size recovery on the routed database (section 5.4): 55 to 56 um2 on
   layouts 9 to 11 (83 um2 on a trial on layout 8's database). With 1 and
   2, power read 74.31 mW on layouts 9 and 11 (74.70 mW on layout 8);
   other logic fell from 8.36 to 7.83 mW over the bench.

The third planned attempt, fewer port hold buffers, was not needed for
the goals and was not made.

Two own targets are missed in signoff-10, so release 1.4 is not declared
on it:

* Hold at FF, +5.955 ps against +6 ps, at ``scan_in[2]`` into the first
  register of scan chain 2. The flow read the path at +8.09 ps: sign-off
  clocks the capturing register 2.5 ps later at FF and counts the budget
  from a reference 1.0 ps later. The margin's share for the difference
  between the flow and sign-off (section 5.3) was measured on release
  1.3's worst ends (0.2 ps); on layout 11 the difference at sign-off's
  worst end is 2.1 ps. Measured so, the margin is 3 + 6 = 9 ps, which is
  the next attempt (attempts so far: the 7 ps margin with padding of
  missed ends only, layouts 6 to 8, +6.5 ps in signoff-09; the second
  repair round on extracted wires, layouts 10 and 11).
* The core_clk budget reference: the flow's register, the one nearest the
  mean at both corners by the flow's arrivals, is 1.42 ps at SS from
  sign-off's; 0.58 ps on layout 8. The flow's and sign-off's clock
  arrivals differ by branch (2.5 ps on the branch above), so the pick
  depends on that difference as well as on the tree; its cause at the
  clock wires' extraction is not yet read.

Layout 12 (f900b-01) is the next attempt at the hold target, with the
9 ps margin of section 5.3 and nothing else changed. Sign-off's slack
check alone on it (not a full run) read hold at FF +7.5 ps and setup at
SS +26.2 ps, and its power check alone 74.31 mW; the reference check
passed on the slack run's tables (core_clk
0.62 ps at SS), and the models held (row_clk -0.7/+2.2 ps against release
1.2, core_clk +1.2/+1.0 and apb_clk -1.7/-1.8 ps against release 1.3).
The reference pair came within 1 ps on this layout without a fix aimed
at it, so its cause stays open. Layout 12 has had no full sign-off and no
release run.
