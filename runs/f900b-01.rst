.. ==========================================================================
.. f900b-01.rst : release 1.3 rebuilt, and revision B's layouts
.. ==========================================================================

========
f900b-01
========

1. Release 1.3 rebuilt
======================

Before revision B changed anything, release 1.3 was built twice from
clean checkouts of ``4e8edf9``, each with an empty build folder under
/var/cache (``make f900-layout THREADS=8``, 8 min 36 s each, side by side).
Both final DEFs have the same digest, which is also the digest of the DEF
that signoff-08 signed off (its build folder from a clean checkout of
``fb8ddf4`` was still on the machine) and of the working build's::

    854f4379194aabce8783f976008dc74c45df2689cff73c3aaa8716a8367faffd  build/f900/final/eri_engine.def

The digest is the fourth line of ``runs/release_defs.sha256``, which
``make f900b-release-defs`` compares with a build. The frozen-file check
``make f900b-check-frozen`` (``tests/f900b/check_frozen.py``) runs the
grade's check for releases 1.0 to 1.2 and adds release 1.3: the 218 files
of ``4e8edf9`` that are not records are byte-identical, and the Makefile
and ``tools/flow.mk`` are ``4e8edf9``'s text with a tail. It was seen to
fail on one appended line in ``flow/f900/eco.tcl``::

    FAIL  1.3 files      217 files equal to 4e8edf9, 1 not
          flow/f900/eco.tcl: differs from line 383: '' -> '# x'

2. Layouts
==========

Each layout ran from the tree stage (the placement is release 1.3's, the
same netlist and settings) to the final GDS at eight threads
(``make f900b-layout``, ``build/f900b``, 7 to 12 minutes). Figures are the
flow's: hold buffers from ``make f900b-hold-classes``, slacks from the ECO
stage's report after its repair (setup at SS, hold at FF), clock means
from ``make f900b-clocks``, model latencies from ``make f900b-check-models``.

Run 1: margin, scan order and a first clock plan
-------------------------------------------------

All of the plan's first fixes at once: the hold margin from 10 to 7 ps
(section 3), the scan chains ordered again after the trees by leaf and
place (``flow/f900b/scan_reorder.tcl``: 3,035 leaf crossings down to
519, links that capture more than 10 ps late from 481 to 17, chain wire
from 20,352 to 19,051 um), SLVT cells barred from the first repair after
the trees and from the repair after global routing, and a first clock
plan: each leaf that clocks quartet registers got a twin one level higher
in the tree, and each macro clock gate except the output buffers' was
moved to the input of its leaf. Hold buffers fell from 2,500 to 1,090
(scan 26, port 731, macro 315, register to register 18). The quartet
registers moved 15.5 ps earlier at FF on average (31.5 at SS), but the R
banks' gates gained almost nothing (8 to 14 ps before the mean at FF), and
every core_clk register came 8 ps later at SS than in release 1.3,
because the new leaves loaded the tree above them.

Run 2: macro gates by trial
---------------------------

Each macro gate was given a buffer of its own on the net one or more
levels higher, of three sizes, keeping the trial whose macro clock came
nearest 25 ps before the register mean at FF. The macro clocks moved to
25 to 38 ps before the mean at placement estimates, and macro buffers
fell to 198, but port buffers rose to 929, and the models read core_clk
19.7 ps later at SS than release 1.3's and row_clk 4.9 ps later than
release 1.2's: the trial buffers hung on trunk nets of the tree and the
quartet twins on branch nets, and both slowed every register below.

Run 3: no quartet twins
-----------------------

The quartet twins were taken out (the plan's one lever that moves
registers earlier, at the price of the other registers of the same
branches), and the data input ports' buffers set to the smallest RVT
buffer. Hold buffers fell to 932 (scan 4, port 783, macro 126, register
to register 19), but core_clk still read 10.6 ps later at SS in the
models than release 1.3's: three macro trial buffers sat on a trunk net
that also clocks registers (``clknet_leaf_0_core_clk`` gained 9 fF and
5 ps at FF). The ECO stage's threshold recovery swapped 500 SLVT cells.

Run 4: macro gates on macro nets only
-------------------------------------

The plan now moves a macro gate only to a net whose every sink below is
a planned macro gate, so no register's clock moves, and first resizes
the buffers of those nets to the size that clocks their macros earliest
(the tree builder had put all R bank gates, the Boys table and two E
buffers under ``clkbuf_1_1_0``, a branch of macros alone, with BUFx2 to
BUFx5 cells below it). At placement estimates every R bank clock came
24 to 36 ps before the register mean at FF and the register mean did
not move. On the routed layout core_clk's register mean was 308.0 ps at
SS against release 1.3's 307.4, and its latest register the same. Hold
buffers, however, came to 1,475 (scan 6, port 1,101, macro 358), with
the Boys table and E buffer 3, which kept their leaves, at 242 of the
macro buffers. The recovery, now taking back a batch in halves down to
single cells, swapped 2,065 of 2,998 SLVT cells, and setup at SS read
20.0 ps by its own timing and 15.3 ps after the stage's extraction.

The port class moved by 300 buffers between runs 3 and 4 on the row bus
alone, whose tree, registers and constraints were the same in both, so
most of the difference between these runs is the repair's own spread.
Both runs repaired hold twice, after the trees on placement estimates and
after global routing; on the row bus path of ``row_in_data[417]`` the
first repair put in a buffer that the second then topped with one more,
and the path ended 26 ps over a 7 ps margin with both.

Run 5: hold after global routing only
-------------------------------------

The repair after the trees was limited to setup, leaving hold to the
repair after global routing and to the ECO stage. Hold buffers rose to
1,697 (port 1,184, macro 500). The ECO stage's log showed the cause of
much of the excess in every run: its hold repair found 6 ends under the
7 ps margin, met the margin everywhere by its 14th step with 107 buffers,
and went on to 253, because the repair by default also keeps slack in
hand at ends that already meet the margin. The quartet paths ended with
20 to 30 ps of hold slack on one or two buffers each.

Run 6: pad only the ends that miss
----------------------------------

Every hold repair now pads only the ends that miss the margin
(``-hold_missed_only``; after global routing by a wrapper in the hook
``flow/f900b/grt_repair.tcl``), and the repair after the trees repairs
hold again. Hold buffers came to 733 (port 648: quartet 383, row bus
260; macro 85: Boys table 58, E buffer 3 15; scan 0; register to
register 0), the ECO stage put in 13. Setup at SS +19.4 ps and hold at FF
+6.9 ps after the ECO stage; cell area 9,136 um2 (``make
f900b-check-final``), SLVT 1.3% (828 of 63,163 cells), 60 tracks over at
the first global route (85 in release 1.3). The models: core_clk within
0.9 ps of release 1.3's at FF but 5.8 ps earlier at SS, because the Boys
table's clock moved 12 ps before the earliest macro clock of release
1.3's tree, which the models' earliest arrival counts; row_clk 4.7 ps
later than release 1.2's at SS (release 1.3: 2.4 ps), with the row tree's
paths within 1 ps of release 1.3's.

Run 7: no macro clock before the earliest
-----------------------------------------

The plan now keeps every macro clock at or after the earliest macro clock
of the builder's tree (the output buffers', 142.4 ps at FF and 256.2 ps
at SS at placement estimates), at both corners, in its sizing and in its
trials. Hold buffers came to 658 (port 644: quartet 383 and row bus 260
as before; macro 13; register to register 1; scan 0), setup at SS
+21.0 ps and hold at FF +7.1 ps after the ECO stage, cell area
9,113 um2, SLVT 1.4% (911 of 63,020 cells), 72 tracks over at the first
global route. core_clk and apb_clk came within 0.6 and 1.7 ps of release
1.3's models. row_clk read 5.0 ps later than release 1.2's at SS: the
routed root net of release 1.2's row tree reached the west branch
``clkbuf_3_0__f_row_clk`` 4.3 ps later than in release 1.3 (46.4 to
50.7 ps through the branch at SS), so its seven leaves, the earliest of
release 1.3, moved from 145.3 to 149.8 ps. With the branch's LVT twin on
the final database of run 7 and its parasitics, those leaves came 10 ps
earlier and the flow's estimate of the models' mean (the mean of the
earliest and latest register) 5.1 ps earlier.

``make f900b-early`` ran on the placed DEF (the same placement in every
run) while run 7 built its trees: SIGNOFF PARTIAL, 5 passed (lock,
placement, sdc among them), nothing failed. The layouts before had been
judged by the flow's figures.

Run 8: the row clock trimmed
----------------------------

The west branch of release 1.2's row tree became its LVT twin after the
trees (``flow/f900b/cts_repair.tcl``). The models now read row_clk 3.9 ps
earlier than release 1.2's at SS and 0.4 ps at FF (limit 4), core_clk
within 0.4 and 0.7 ps of release 1.3's and apb_clk within 1.5 and 1.6 ps.
Hold buffers 690 (port 678: quartet 383, row bus 290 and APB 5; macro 12;
scan 0; register to register 0), setup at SS +19.2 ps and hold at FF
+7.4 ps after the ECO stage, SLVT cells 682 after the recovery (2,412
before it), 49 overflowed gcell edges at the first global route (84 in
release 1.3: R bank 3's pin edge 24, the band 14, R banks 0 and 2 11).
This layout went to sign-off (signoff-09); its final DEF's digest is in
the sign-off record.

Run 9: threshold swaps before larger cells, size recovery
----------------------------------------------------------

signoff-09 failed on the two goals alone. Against release 1.3, the other
cells had grown by 108 um2 while 150 um2 of hold buffers went. The stage
databases (``make f900b-breakdown``) show where: after global routing the
layout grew by 114 um2, of which 100 um2 were not hold buffers (631 more
``rebuffer`` cells, 437 more ``remap`` cells); in release 1.3 the same
stage grew by 29 um2 besides hold buffers. The route stage's log of run 8
gives the cause: 11 ends were up to 6 ps under the 20 ps setup margin and
none failed, and the repair, with SLVT cells barred, sized 2,273 cells
up, added 745 buffers and rebuilt 299 cones of logic. Release 1.3's
repair had met the same ends with threshold swaps, which cost no area.

Two fixes went into run 9 (``flow/f900b/setup_repair.tcl``, ``eco.tcl``;
``doc/f900b.rst``, section 5.4):

* Setup repair in stages after the trees, after global routing and in the
  ECO stage: threshold swaps alone without SLVT cells, swaps alone with
  them, then the full repair only for what is left. After the trees the
  first two stages left 183 ends under the margin (the ``iout_ready``
  paths into the output buffers miss by 111 ps there) and the full repair
  ran; after global routing the margin was met after the second stage
  (+33.1 ps) with 479 LVT and 5,008 SLVT swaps and no larger cell.
* Size recovery in the ECO stage: cells with 40 ps of setup to spare one
  size smaller, in batches that keep 25 ps at SS. 3,339 of 3,495
  candidates, 156 taken back, 56.2 um2 less; the threshold recovery then
  took SLVT cells from 5,825 to 2,209.

Cell area 9,007.7 um2 on the final database (``tests/f900b/dump_masters.tcl``;
run 8: 9,191.2), SLVT 2,209 of 63,045 cells (3.5%). Sign-off's power
check alone on this layout (``signoff run ... --only power,goals``, not
a record run) read ``power_mw`` 74.312 mW (run 8, signoff-09: 74.695).
But the ECO stage's rerouting of the 12,829 nets of resized cells left
hold at FF at +5.2 ps with 9 ends under the 7 ps margin, and setup at SS
at +14.8 ps against the +25.0 ps its own timing read before routing.

Trials of the ECO stage on copies of routed databases
-----------------------------------------------------

The ECO stage alone (``flow/f900b/eco.tcl`` on a copy of the flow folder,
six or eight threads), on layout 8's routed database: size recovery
82.9 um2 less, setup +21.3 ps and hold +6.4 ps after routing, 3 ends
under the hold margin. On layout 9's, with a cell left as it is where a
net through it has a driver with under 17 ps of hold slack (137 cells):
54.8 um2 less, hold +6.7 ps with 1 end under the margin; with a second
round that repairs hold on the extracted wires and routes again: hold
+7.2 ps, no end under the margin, setup +13.7 ps.

Run 10: hold guard and second round
-----------------------------------

Run 9 with the hold guard and the second round (commit ``9d86a63``),
10 min 23 s. The same trees and global-route repair as run 9; the ECO
stage took 3,248 cells one size smaller (54.8 um2), SLVT cells from
5,825 to 2,210, and its second round resized one cell. Setup at SS
+13.7 ps, hold at FF +7.2 ps. Hold buffers 718 (port 706: quartet 399,
row bus 302, scan inputs 5; macro 11; register to register 1), cell area
9,009.0 um2, SLVT 2,210 of 63,045 (3.5%). core_clk and apb_clk models
within 1.3 and 0.1 ps of release 1.3's. The row clock's models read
6.2 ps earlier than release 1.2's at SS and 2.0 ps at FF, over the limit
of 4: the row tree's cells are those of run 8, but the routed root net
put the output stage's leaves 4.6 ps earlier than in run 8, with the
west branch's LVT twin still making its leaves the earliest.

The row clock is therefore trimmed on the routed wires. The flow's
estimate of the models' mean, the mean of the earliest and latest row
register arrival (``flow/f900b/clock_report.tcl``), follows the models:
on runs 8 and 10 it differs from release 1.2's layout, read the same
way (146.8 ps at SS, 81.9 ps at FF), by -4.2 and -6.2 ps at SS where the
models differ by -3.9 and -6.2 ps. The ECO stage times the west branch
as RVT, LVT and SLVT and keeps the flavour nearest release 1.2's. On a
copy of layout 10's routed database it read RVT 146.1/82.1 ps, LVT
140.6/80.0, SLVT 137.5/79.0 and kept RVT; the hold repair padded five
more ends, and the stage ended at setup +17.3 ps and hold +7.25 ps.

Run 11: the release run's layout
--------------------------------

Layout 10 with the row clock trim (commit ``8e87e8e``), built in
signoff-10's clean checkout (10 min 51 s) and again in the working build
(11 min 31 s), with the same final DEF digest. The ECO stage kept the
west branch as RVT (146.1/82.1 ps against 146.8/81.9), took 3,238 cells
one size smaller (54.7 um2), SLVT cells from 5,825 to 2,210, and its
second round put in one buffer. Setup at SS +17.3 ps and hold at FF
+7.25 ps by the flow. Hold buffers 724 (port 712: quartet 400, row bus
307, scan inputs 5; macro 11; register to register 1), cell area
9,009.6 um2, 67 overflowed gcell edges at the first global route. In
signoff-10 the models read row_clk -0.5 and +0.3 ps against release
1.2's, core_clk +1.6 and +0.5 ps and apb_clk +0.3 and 0.0 ps against
release 1.3's; sign-off read setup +25.7 ps and hold +5.955 ps.

Run 12: hold margin measured on revision B
------------------------------------------

signoff-10 read hold at FF +5.955 ps at ``scan_in[2]`` into
``u_eri.u_contract_ctl.bra_base[3]``, where the flow read +8.09 ps on the
same layout: sign-off clocks the capturing register 2.5 ps later (through
``clkbuf_3_1_0_core_clk``) and counts the budget from a reference 1.0 ps
later. Run 12 takes the margin from that difference (2.1 ps, rounded up
to 3, plus 6: 9 ps, ``flow/f900b/config.mk``) and changes nothing else.
It was built in a clean clone of ``8e87e8e`` with the settings of
``fd51ac0`` and the margin set to 9 (the comment above the margin was
written after the run), ``make f900-synth f900b-layout THREADS=8`` in an
empty build folder, 19 min 24 s beside other runs.

The flow read setup at SS +9.6 ps and hold at FF +9.1 ps after the ECO
stage's second round; the row clock trim kept LVT. Hold buffers 716
(port 673, macro 41, register to register 2), cell area 9,007.6 um2,
SLVT 3,878 of 63,049 cells (6.2%; the recovery had less setup to give),
52 overflowed gcell edges at the first global route. Sign-off's slack
check alone (``signoff run ... --only slack,goals``, 18 min): hold at FF
+7.5 ps (``qin_data[50]``), setup at SS +26.2 ps, shift +5.02 ns.
Sign-off's power check alone (``--only power``, 17 min) read 74.31 mW.
On the slack run's tables ``check_reference.py`` passed (core_clk
0.62 ps at SS, 0.28 ps at FF; row_clk and apb_clk within 0.27 ps), and
the models held against releases 1.2 and 1.3's views of signoff-10's
build (row_clk -0.7 and +2.2 ps; core_clk +1.2 and +1.0 ps; apb_clk -1.7
and -1.8 ps). No full sign-off was run on this layout.

3. Summary
==========

The following table gives each run's figures from the flow.

=====  =======  =====  =====  =====  ======  ========  ==========  ===============
Run    Hold     Port   Macro  Scan   Setup   Hold FF   SLVT cells  Models (ps)
       buffers                       SS ps   ps                    row/core/apb
=====  =======  =====  =====  =====  ======  ========  ==========  ===============
1.3    2,500    1,118  580    783    +33.3   +12.5     6,745       2.4/0/0
1      1,090    731    315    26     +27.7   +10.3     not read    not read
2      1,176    929    198    29     +22.1   +8.7      3,251       4.9/19.7/1.8
3      932      783    126    4      +29.4   +7.5      4,728       2.7/10.6/1.7
4      1,475    1,101  358    6      +15.3   +11.7     933         not read
5      1,697    1,184  500    7      +19.9   +9.8      822         not read
6      733      648    85     0      +19.4   +6.9      828         4.7/5.8/0.8
7      658      644    13     0      +21.0   +7.1      911         5.0/0.6/1.7
8      690      678    12     0      +19.2   +7.4      682         3.9/0.7/1.6
9      -        -      -      -      +14.8   +5.2      2,209       -
10     718      706    11     0      +13.7   +7.2      2,210       6.2/1.3/0.1
11     724      712    11     0      +17.3   +7.25     2,210       0.5/1.6/0.3
12     716      673    41     0      +9.6    +9.1      3,878       2.2/1.2/1.8
=====  =======  =====  =====  =====  ======  ========  ==========  ===============

Models are the largest change of the mean insertion delay over the six
models, in ps either way, against release 1.2's models for row_clk and
release 1.3's for core_clk and apb_clk (limit 4 ps each). Not read, or '-': figures not taken before the next run replaced the
build.

Cell area on the final database, in um2 (``tests/f900b/dump_masters.tcl``,
standard cells without fill, decap and taps, as sign-off counts it): run
8 9,191.2 (signoff-09), run 9 9,007.7, run 10 9,009.0, run 11 9,009.6
(signoff-10), run 12 9,007.6; release 1.3 9,233.95 (signoff-08).
