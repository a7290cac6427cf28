# eri_engine

`eri_engine` is a McMurchie-Davidson electron-repulsion-integral engine for
Cartesian shells up to d in FP32, built as one flat ASAP7 block at 800 MHz
with 11 SRAM macros. A primitive quartet enters as three 256-bit beats and
its integrals leave as 128-bit beats of four results. The block has a
switched datapath domain (VDD_ERI) and an always-on domain (VDD_AON) that
carries a 544-bit row bus through two flip-flop stages, the APB register
file, the power controller and the output clamps.

| Block, 262.44 x 131.22 um (release 1.0 and 1.1) | Tall tile `eri_engine_tall`, 177.12 x 194.40 um (release 1.2) | 900 MHz grade `eri_engine_tall_f900` (release 1.3) |
|---|---|---|
| ![routed block](doc/images/routed.png) | ![routed tall tile](doc/images/tall_routed.png) | ![routed 900 MHz grade](doc/images/f900_routed.png) |

The left picture shows the routed block of signoff-05, commit `ff364bc`
(`make picture-routed`): the always-on band along the north edge, the Boys
table on its side under it, the four E buffers at the west, the R banks
around the crossbar and the output buffer at the east end. The right one
shows the tall tile of signoff-07, commit `6c365ec`
(`make tall-picture-routed`): the band along the north edge, the Boys table
upright against the west edge, the E buffers in two columns, the R banks
in two columns around the crossbar and the output buffer at the south-east
corner. The placement pictures are `doc/images/placement.png` and
`doc/images/tall_placement.png`, the congestion maps
`doc/images/congestion_m6.png` and `doc/images/tall_congestion.png`. The
third shows the 900 MHz grade of signoff-08 (`make f900-picture-routed` on
the working build, whose final DEF equals signoff-08's); its placement
picture and congestion map are `doc/images/f900_placement.png` and
`doc/images/f900_congestion.png`.

## Status

**Releases 1.0 to 1.3 carry a fault of the forwarded APB access**: the
block (1.0, 1.1), the tall tile (1.2) and the 900 MHz grade (1.3), and
revision B of the grade, which has release 1.3's netlist. A core reset
that acts in the 20 ns after the datapath has acknowledged a forwarded
access, before the APB slave takes the answer, clears the answer, so the
access ends with zero data and no `apb_pslverr` (CONFIG reads 0, an
unlisted address and a refused write are answered OKAY). A reset that
clears the acknowledge before the slave has seen it lets the access be
performed again after the reset. `doc/release.rst` lists it under each of
these releases.

**Release 1.1.1** is declared at commit `2f27ca3`, the commit that
signoff-11 built (`runs/signoff-11.rst`); later commits add documents,
records and the picture target only. It is release 1.1 with ECO 2
(`doc/eco2.rst`), a metal-only change that mends the fault on the block:
every forwarded access that meets a core reset is performed exactly once
and completes with its own answer, formed before the reset if the
datapath performed it then and after the reset otherwise. The request
synchronizer, the acknowledge and the answer of `core_regs` are no longer
cleared by the datapath reset, and an access cycle starts only while the
acknowledge is low. On release 1.1's final database five pins move to
existing nets and one spare NOR2 of cluster `u_eri.u_spare_17` is taken;
11 nets are routed again, with no cell added, removed, moved or resized.
The new bench run `access_reset` sweeps a core reset across a CONFIG
read, a read of an unlisted address and a refused write at 63 offsets and
two widths; it fails on release 1.1's RTL and on both its netlists
(`make eco2-release-miss`) and passes on release 1.1.1.

Release 1.1.1 is **not signed off**, like releases 1.0 and 1.1. In
signoff-11, `make signoff-eco2 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`
gave SIGNOFF FAIL (29 passed; failed: drc; antenna, rebuilt, levels and
record not applicable), and `--release` on that build gave
SIGNOFF FAIL (30 passed, `record` 20 of 20; failed: drc). In both the
one failed check is drc, on the Boys table's
12 M4.W.5 markers in the sampled windows, the item that
`signoff/pending` holds open for releases 1.0 and 1.1. That file can't
take a row for ECO 2's configuration, because it is a file of releases
1.0 to 1.3, which the frozen-file checks hold byte for byte; so the item
fails here rather than standing open. Every own check passed.

| Figure | Release 1.1.1 (signoff-11) |
|---|---|
| Setup, SS, func_on and func_off; shift | +65.1 ps; +5.13 ns (as release 1.1) |
| Hold, FF, every mode | +7.5 ps (as release 1.1) |
| Changed paths, setup SS and hold FF (`make eco2-paths`) | access cycle +689.4 and +88.5 ps, answer load +767.0 and +81.6 ps, acknowledge +718.7 and +48.1 ps |
| Against release 1.1 (`frozen`, `goals`) | 0 cells added, removed, moved or resized; ports, pins, outline, placement, base layers, clock trees, M8 to M9 unchanged; 11 nets routed again |
| Equivalence | `equiv` 6 of 6 against the synthesized patched RTL; `make eco2-equiv` EQUIVALENT |
| Bench, netlist simulation, faults | 10 of 10 runs; 20 of 20 on the two netlists; 3 of 3 faults of the mend caught by `access_reset` |
| Power, IR drop | 70.7 mW; VDD_AON 1.93%, VDD_ERI 1.99%, VSS 1.86% |
| Own checks | unit tests 10 of 10, spares 6 of 6 (9 pins of 3 used spares), placement and isolation in every mode, netlist runs 4 of 4, 16 views and 7 of 7 view checks |

In the same run releases 1.0 and 1.1 were rebuilt to their digests, and
the first run of ECO 2's sign-off (commit `ad639ca`, section 1 of the
record) rebuilt releases 1.2 and 1.3 too: all four DEFs equal
`runs/release_defs.sha256`. The picture `doc/images/eco2.png` shows the
touched nets around the spare cluster (`make eco2-picture`).

**Revision B of the 900 MHz grade**, `eri_engine_tall_f900b`
(`doc/f900b.rst`), **passes sign-off but is not yet released**: no
release 1.4 is declared, because two of its own targets are missed. It
is release 1.3's netlist laid out again with its hold fixed at the
causes: the scan chains ordered by clock leaf after the trees, the macro
clocks planned before the register mean on the macro branches of the
tree, a 7 ps hold margin that pads only the ends that miss it, setup
repair by threshold swaps before larger cells with SLVT cells last, a
size and threshold recovery on the routed database, and release 1.2's
row tree with the flavour of its west branch chosen on the routed wires
to hold the row clock's latency.

signoff-10 (`runs/signoff-10.rst`) ran from a clean checkout of commit
`8e87e8e` with an empty build folder: releases 1.0 to 1.3 were rebuilt
and their DEFs matched the four digests of `runs/release_defs.sha256`,
then `make signoff-f900b SIGNOFF_RECORD=--record` gave SIGNOFF PASS
(28 passed, both goals met: `power_mw` 74.31 mW, `cell_area_um2`
9,009.6 um2), and `--release` on that build gave SIGNOFF PASS (29 passed, `record` 20 of 20). Every
own check passed but `f900b-check-reference`. Open, with their causes in
`doc/f900b.rst`, section 6:

- hold at FF is +5.955 ps against revision B's own target of +6 ps, at
  `scan_in[2]` into the first register of scan chain 2: sign-off's clock
  arrivals there differ from the flow's by 2.1 ps, where the 7 ps margin
  allowed 1 ps. The layout settings now carry a 9 ps margin measured on
  revision B's own layout (layout 12 of `runs/f900b-01.rst`): sign-off's
  slack check alone read hold at FF +7.5 ps and setup +26.2 ps on it, and
  the reference and models checks passed on it (power 74.31 mW by the power check alone), but it has
  had no full sign-off and no release run, so the figures in this section
  are signoff-10's, from commit `8e87e8e`;
- `f900b-check-reference` fails: the flow's core_clk budget reference is
  1.42 ps at SS from sign-off's (target 1 ps; 0.58 ps in signoff-09).

| Figure | Release 1.3 (signoff-08) | Revision B (signoff-10) | Target |
|---|---|---|---|
| Setup, SS, func_on and func_off; shift | +32.9 ps; +5.05 ns | +25.7 ps; +5.02 ns | no violation |
| Hold, FF, every mode | +12.3 ps | +5.955 ps | at least +6 ps (missed) |
| Power at the (dd\|dd) window | 74.77 mW | 74.31 mW | at most 74.5 mW (goal) |
| Cell area | 9,233.95 um2 | 9,009.6 um2 | at most 9,150 um2 (goal) |
| Hold buffers | 2,500 (port 1,118, scan 783, macro 580, functional 19) | 724 (port 712, macro 11, functional 1) | at most 1,000 |
| SLVT share | 10.4% | 3.5% (2,210 of 63,051 cells) | at most 10.4% |
| Global route overflow, first route | 84 gcell edges | 67 | at most 84 |
| Static IR drop, AON/ERI/VSS; strip | 1.49/2.19/2.20%; 0.48, 1.02% | 1.41/2.18/2.19%; 0.56, 1.02% | at most 2.4% |
| row_clk models against release 1.2 | +2.4 ps SS, +2.2 ps FF | -0.5 ps SS, +0.3 ps FF | within 4 ps |
| core_clk, apb_clk models against release 1.3 | | +1.6/+0.5 ps, +0.3/0.0 ps | within 4 ps |
| Budget reference registers, flow against sign-off | | core_clk 1.42 ps at SS; others within 0.54 ps | within 1 ps (missed) |
| Abstract | equal to release 1.2's | equal to release 1.2's | equal but the name |

What each fix saved, against release 1.3 (signoff-08, signoff-10): the
scan order 783 hold buffers, the macro clock plan 569, the hold margin
that pads only missed ends most of the port buffers' 406; setup repair by
threshold and the size recovery took the other logic from 8.05 to
7.83 mW over the bench and the cell area 224 um2 below release 1.3's.
signoff-09 (`runs/signoff-09.rst`, layout 8) had failed on both goals
(74.70 mW, 9,191.2 um2).

| Placement | Routed | Congestion at global route |
|---|---|---|
| ![placement](doc/images/f900b_placement.png) | ![routed](doc/images/f900b_routed.png) | ![congestion](doc/images/f900b_congestion.png) |

The pictures are of layout f900b-01 run 11, signoff-10's layout (`make
f900b-picture`, `f900b-picture-routed`, `f900b-congestion` on the working
build, whose final DEF equals signoff-10's). `make f900b-check-frozen`
holds every file of releases 1.0 to 1.3.

**Release 1.3** is declared at commit `4e8edf9`; later commits change
documents and records only. It adds the 900 MHz
grade `eri_engine_tall_f900` (`doc/f900.rst`): release 1.2's tile, function
and footprint closed with `core_clk` at 1.111 ns, for accelerators bound
by the engines; a quartet takes the same cycles, so throughput per second
is 12.5% higher. `row_clk` (1.0 GHz), `apb_clk` (100 MHz) and scan shift
are unchanged. The function is release 1.1's (the patched RTL, no RTL
change, no retiming), synthesized again at 1.111 ns at the synthesizer's
high effort. signoff-08 built commit `fb8ddf4` from a clean checkout; the
commits up to `4e8edf9` add the netlist runs' 900 MHz bench top and change
no input of the layout or of sign-off.

The grade is **signed off**. In signoff-08, `make signoff-f900
SIGNOFF_RECORD=--record SIGNOFF_JOBS=6` gave SIGNOFF PASS (28 passed, no
pending row) and every own check passed, and `signoff run
signoff/eri_engine_tall_f900.toml --release` on that build gave SIGNOFF
PASS (29 passed, `record` 20 of 20). In the same run releases
1.0, 1.1 and 1.2 were rebuilt; their DEFs' digests are now in
`runs/release_defs.sha256`. signoff-06's and signoff-07's build folders
are gone from this machine, so those DEFs could not be compared byte for
byte; release 1.2's equals an independent rebuild of this session, and the
frozen-file check passed (1.0 and 1.1 as at `28ea688`, 1.2 as at
`6c365ec`).

What the grade keeps of release 1.2: the abstract equals release 1.2's but
for its name (every pin's place, layer and size, the bump map, the M9
supply pins; `make f900-check-abstract`), and the row clock's insertion
delay in the models is within 2.4 ps of release 1.2's at SS and 2.2 ps at
FF (`make f900-check-models`, limit 4 ps), because the grade puts in
release 1.2's row clock tree and keeps its registers at release 1.2's
sites. `core_clk` and `apb_clk` latencies differ and are stated in
`doc/integration.rst`, section 7.

| Target | Specification | Grade (signoff-08) | Release 1.2 (signoff-07) |
|---|---|---|---|
| core_clk period | 1.111 ns (grade's limits) | 1.111 ns | 1.25 ns |
| Setup, SS, func_on and func_off | no violation | +32.9 ps (`iout_ready` to the output buffer's clock gate) | +44.1 ps |
| Setup, shift | no violation | +5.05 ns | +5.09 ns |
| Hold, FF | no violation | +12.3 ps | +8.3 ps |
| Static IR drop | at most 2.4% each rail | VDD_AON 1.49%, VDD_ERI 2.19%, VSS 2.20%; strip 0.48% and 1.02% | 1.65%, 2.15%, 2.25%; 0.51%, 1.00% |
| Power at the (dd\|dd) window | | 74.8 mW; leakage 1.51 mW (cells 0.093 mW) | 67.9 mW |
| SLVT share | at most 35% | 10.4% (6,745 of 64,859 cells) | 5.5% |
| Cells, utilization | | 55,637 at synthesis, 64,859 after routing, 56.2% | 55,642, 64,012, 56.1% |
| DRC, router | no class beyond a stock block's; none | none in 72 of 360 windows; 0 router violations | the same |
| Global route overflow | | 84 gcell edges one track over (flow) | 30 |
| Hold buffers | | 2,500 (port 1,118, scan 783, macro 580, functional 19) | 1,557 |
| row_clk mean insertion delay | within 4 ps of release 1.2's | +2.4 ps SS, +2.2 ps FF | |
| Abstract | equal to release 1.2's but the name | equal | |
| Hand-off set | named `eri_engine_tall_f900` | 16 views; 7 of 7 view checks, 5 of 5 name checks; netlist proved equal to the patched RTL | |

The grade's hand-off set is in `build/f900/handoff` (`make
f900-handoff-views`). Its layouts and the causes fixed on the way
(output-buffer clock gate skew, the switched grid's second M7 straps,
release 1.2's row clock tree and pin places, hold repair inside the margin
in its ECO stage) are recorded in `runs/f900-01.rst`.

**Release 1.2** is declared at commit `6c365ec`, the commit that signoff-07
built; later commits change documents, records, pictures, the picture and CI targets
only. It adds the tall derivative `eri_engine_tall` (`doc/tall.rst`):
release 1.1's netlist in a 177.12 x 194.40 um tile for accelerators that
place engines in a near-square array. The tile's outline lets the 166.6 um
Boys table stand in the orientation its abstract is drawn for, with its M4
pins reached straight out along M4. Function, limits, power intent,
constraints, ports and the row bus order are release 1.1's; the row bus
pins sit 63.168 um higher, at the same place in the band. The VDD_ERI
straps end at the switched region, so tiles may abut north to south, which
block tiles must not (`doc/integration.rst`).

The tile is **signed off**. In signoff-07 (a clean checkout of `6c365ec`),
`make signoff-tall SIGNOFF_RECORD=--record SIGNOFF_JOBS=6` gave
SIGNOFF PASS (28 passed, no pending row) and every own check passed, and
`signoff run signoff/eri_engine_tall.toml --release` on that build gave
SIGNOFF PASS (29 passed, `record` among them). In the same run releases 1.0 and 1.1 were rebuilt, and
their DEFs equal signoff-06's byte for byte. The three-part
`make signoff` was not run: it takes about four hours.

| Target | Specification | Tile, measured | Run |
|---|---|---|---|
| Outline | at most 34,440 um2, 1.0 to 1.2 times as tall as wide | 177.12 x 194.40 um, 34,432 um2, 1.098 | signoff-07 (`goals`), `make tall-check-floorplan` |
| Setup, three modes, SS | no violation | +44.1 ps (shift +5.09 ns) | signoff-07 (`slack`) |
| Hold, three modes, FF | no violation | +8.3 ps | signoff-07 (`slack`) |
| DRC | no class beyond a stock block's | none, in 72 of 360 windows (the block's M4.W.5 markers are gone) | signoff-07 (`drc`) |
| Router violations, global route overflow | none | 0 violations; 30 gcell edges one track over | signoff-07 (`routing`), `runs/tall-01.rst` |
| Static IR drop, each rail | at most 2.4% | VDD_AON 1.65%, VDD_ERI 2.15%, VSS 2.25%; south strip 0.51% and 1.00% | signoff-07 (`ir`), `make tall-check-ir` |
| Switched straps | none at the north or south edge | VDD_ERI from 3.24 to 174.42 um | `make tall-check-edges` in signoff-07 |
| Cells, utilization | | 55,642 at synthesis, 64,012 after routing, 56.1% | signoff-07 (`size`), `make tall-check-final` |
| SLVT share | at most 35% | 5.5% | `make tall-check-final` in signoff-07 |
| Power at the (dd\|dd) window | | 67.9 mW | signoff-07 (`power`) |
| Hand-off set | named `eri_engine_tall` throughout | 16 views; 7 of 7 view checks, 5 of 5 name checks; netlist proved equal to the patched RTL | `make tall-check-views`, `tall-equiv` in signoff-07 |

The hand-off set of the tile is in `build/tall/handoff` (`make
tall-handoff-views`). The tile's result shows that this netlist, with the
Boys table upright, leaves no DRC marker in the sampled windows. It does
not change the block: the block's 2:1 layout still lies the table on its
side and stays unsigned on M4.W.5, as below.

**Release 1.1** is declared at commit `28ea688`, the commit that signoff-06
built; later commits change documents and records only. It is release 1.0
with ECO 1 (`doc/eco1.rst`), a metal-only change on the release 1.0 layout.
In release 1.0 an uncorrectable Boys table error only set ECC_STATUS bit
1, and the engine went on taking quartets, so a whole batch of integrals
could use the damaged word before software polled the flag. In release 1.1
the error clears CTRL TABLE_VALID in the cycle in which it sets that bit,
so the intake closes by its existing path, and TABLE_VALID can't be set
again while the bit is set. Software polls, empties the source, drains,
reloads the table and sends the batch again (`doc/interface.rst` section
6.1). Register map, reset values, ports, pins, outline, placement and clock
trees are those of release 1.0.

The change uses two gates of spare cluster `u_eri.u_spare_17`, in the
switched region 22.6 um from the `table_valid` register: its OA22 and AO22
form the new clear term from the QN outputs of `uncorrectable_event` and
`uncorrectable_seen`. Only the six touched nets were routed again. The RTL
and bench changes are patches in `eco/eco1`, applied to a copy in
`build/eco1/src`, so `rtl/`, `tb/` and the release 1.0 flow are unchanged
and `make` still rebuilds release 1.0 exactly: its DEF in signoff-06 equals
signoff-05's byte for byte.

signoff-06 (`make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6` on a clean
checkout of `28ea688`) signs off both configurations:

| Configuration | Verdict |
|---|---|
| release 1.0, `signoff/eri_engine.toml` | SIGNOFF OPEN: 27 passed; open: drc (pending M4.W.5) |
| ECO 1, `signoff/eri_engine_eco1.toml` | SIGNOFF OPEN: 29 passed; open: drc (pending M4.W.5) |
| ECO 1 with `--release`, same build | SIGNOFF FAIL: 29 passed; failed: drc (the pending item) and record (run beside the first part, before the ECO's rows were recorded) |
| ECO 1 with `--release`, repeated on that build (signoff-07, section 5) | SIGNOFF FAIL: 29 passed, record among them; failed: drc (the pending item) and lock (the checkout of `a9da93f` predates the tile's limits file) |

ECO 1 against release 1.0 (signoff-06, `frozen` and `goals`): 0 cells
added, removed, moved or resized, filler included; ports, pins, pin order,
outline, placement, base layers, clock trees, M8, V8 and M9 unchanged; 6
nets rerouted. The ECO netlist is proved equal to the synthesized patched
RTL (`equiv`, 6 of 6, no point undecided). Setup (+65.1 ps) and hold
(+7.5 ps) are those of release 1.0 in every mode; the new path from the
error registers has +944.6 ps of setup and +69.7 ps of hold in the
functional modes (`make eco1-paths`). The new bench run `ecc_restart`
passes on the patched RTL and on the resynthesized and ECO netlists, and
fails on the release 1.0 RTL and on both release 1.0 netlists
(`runs/eco1-01.rst`). The hand-off set of release 1.1 is written from the
ECO database into `build/eco1/final` (`make eco1-handoff-views`, 16 views,
`make eco1-check-views` 7 of 7 in signoff-06).

Neither block release (1.0, 1.1) is **signed off**. The one open item, in
`signoff/pending` for both configurations, is the DRC deck's M4.W.5 rule
at the Boys table's escape vias (12 markers in the sampled windows). The
table lies on its side, because the 2:1 outline is lower than the table is
long, so its M4 pins face across M4, and the kit's abstract obstructs all
M4 beside each pin. Four ways in were tried (runs route-09, route-10,
route-13 and route-14), and each leaves markers; the kept layout leaves the
fewest. The release bars fail an open item, so a `--release` run can't
pass while it stands.

**Release 1.0** is declared at commit `ff364bc`, the commit that signoff-05
and its release run built (contents and known limits in
`doc/release.rst`). signoff-05 ended in SIGNOFF OPEN (27 passed, drc open,
6 not applicable), and `signoff run --release` on that build in SIGNOFF FAIL
(28 passed, `record` among them; failed: drc).

**RTL freeze.** The RTL was frozen at commit `ef0602d`. Since then two
changes went in, each with its reason in the commit message: CONFIG reports
the lanes that are built (`f088235`, review row M5), and
`CONTRACTION_LANES` = 3 builds a third lane (`7bfa168`, review row I4 and
section 5 of `doc/design_review.rst`). At one lane the equivalence check
proves the RTL equal to the synthesized netlist of `ef0602d`.

The figures below are those of release 1.0 in signoff-06 (`make signoff
SIGNOFF_RECORD=--record SIGNOFF_JOBS=6` on a clean checkout of commit
`28ea688`), which equal signoff-05's, unless a row names another run. The
figures of ECO 1 follow in a table of their own. Records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, three modes, SS 0.63 V, 5% OCV | no violation | +65.1 ps (func_on and func_off; shift +5.13 ns) | signoff-06 (`slack`) |
| Hold, three modes, FF | no violation | +7.5 ps | signoff-06 (`slack`) |
| Clock skew, port skew | sign-off's `clocks` bars | clock skew 32.8 ps, port skew 15.7 ps, clock slew 27.0 ps | signoff-06 (`clocks`) |
| Slew, capacitance, port buffers | Liberty and SDC limits | 0 misses (worst slew 0.270 of 0.32 ns); every port buffered | signoff-06 (`electrical`) |
| Router violations, routing check | none | 0 router violations; 0 opens, shorts or rule markers, on the kit's memory abstracts | signoff-06 (`routing`, `macros`) |
| DRC | no class beyond a stock block's | **open**: 12 M4.W.5 markers at the Boys table pins in 76 of 378 windows; 87,871 markers in rules that stock blocks break, not judged | signoff-06 (`drc`) |
| LVS | every pin on its net | 7 of 7 (metal traced to the cells' pins; the kit has no LVS deck) | signoff-06 (`lvs`) |
| Static IR drop, each rail | at most 2.4% at the peak window | VDD_AON 1.93%, VDD_ERI 1.99%, VSS 1.86% | signoff-06 (`ir`) |
| Power at the (dd\|dd) window | about 145 mW planned | 70.7 mW (macros 42.0 mW) | signoff-06 (`power`) |
| Equivalence, RTL match | proved | final = synthesized; RTL proved but 300 of 33,107 compare points (multiplier partial products) on 20,000 random cycles; `make equiv` proves all | signoff-06 (`equiv`, `rtl`), CI |
| Netlist simulation | bench passes on both netlists | 16 of 16 (synthesized and final, three random starts and all ones) | signoff-06 (`gatesim`) |
| Coverage | 90% of lines and branches | 99.5% lines, 99.1% branches | signoff-06 (`coverage`) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | signoff-06 (`mutants`) |
| Sustained (pp\|pp) rate at two lanes | 900 cycles or less | 326 (652 cycles at one lane, scaled by 1 x 0.5); built two lanes 481, three 439 | signoff-06 (`goals`); bench with `ERI_LANES` |
| Cells, planned 51,000 | CONTRACTION_LANES nearest 51,000 | one lane: 55,456 at synthesis, 64,524 after tree and repair; two lanes 60,874, three 66,305 | signoff-06 (`size`), `doc/specification.rst` section 10 |
| Outline | die area at most 34,440 um2, 2:1 at 52% | 262.44 x 131.22 um (34,437 um2), 51.7% at the floorplan | signoff-06 (`goals`, `placement`), `make check-floorplan` |
| Utilization after routing | | 56.6% (cells, taps and macros over the core) | signoff-06 (`placement`) |
| SLVT share | at most 35% of cells | 4.4% (2,851 of 64,524 cells) | `make check-final` in signoff-06 |
| Clock insertion delay, SS | | core_clk 204 to 380 ps, row_clk 159 to 193 ps, apb_clk 65 to 81 ps | `make check-final` in signoff-06 |
| Isolation | clamps on every switched output | 0 unclamped always-on loads; power-off netlist simulation passes | `make check-place`, `make netlist` in signoff-06 |
| Scan | eleven chains, none across a domain | all chains shift in the final netlist, chain 10 alternating | `make netlist-scan` in signoff-06 |
| Spare cells | | 280 cells in 28 clusters, tied, on their domain's supply, none in a chain | `make check-spares` in signoff-06 |
| Hold buffers | | 1,842 (port 961, scan 497, macro 42, register 339, other 3) | `make hold-classes` in signoff-06 |
| Hand-off views | written and checked | 16 views; 7 of 7 checks (models within 5 ps of flat timing) | `make handoff-views`, `check-views` in signoff-06 |

The figures of ECO 1 in the same run are below. Every figure of the
release 1.0 table that the table leaves out is the same for ECO 1 to the
digits shown there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| No cell added, removed, moved or resized | 0 each (goals of the ECO configuration) | 0, 0, 0, 0; 6 nets rerouted | signoff-06 (`frozen`, `goals`) |
| Ports, pins, pin order, outline, placement, base layers, clock trees, M8, V8, M9 | unchanged | 0 changes in each | signoff-06 (`frozen`) |
| Equivalence with the patched RTL's netlist | proved, no point undecided | 6 of 6: 10,340 registers, 710 outputs, 1,215 macro inputs | signoff-06 (`equiv`) |
| Setup, hold, three modes | no violation | +65.1 ps, +7.5 ps (as release 1.0) | signoff-06 (`slack`) |
| New path (error registers to `table_valid`) | | setup +944.6 ps (SS), hold +69.7 ps (FF), func_on and func_off | `make eco1-paths` in signoff-06 |
| Netlist simulation | bench passes on both netlists | 18 of 18 (nine runs, `ecc_restart` among them) | signoff-06 (`gatesim`) |
| New run on release 1.0 | fails | fails on the RTL and on the synthesized and final netlists | `runs/eco1-01.rst`, `make eco1-release-miss` |
| Faults of the new term | caught | 3 of 3 | signoff-06 (`faults`) |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.5%, 99.1%; 29 of 30, 19 of 20 | signoff-06 (`coverage`, `mutants`) |
| Cells at synthesis | | 55,642 (patched RTL; release 1.0 55,456) | signoff-06 (`size`) |
| Spare check with used spares | used cells on their nets, others tied | 6 of 6; 2 cells used, 278 tied | `make eco1-check-spares` in signoff-06 |
| Placement, isolation, netlist runs | as release 1.0 | pass; known, power_off, bist, scan pass | `make eco1-check-place`, `eco1-netlist` in signoff-06 |
| Hand-off views of release 1.1 | written and checked | 16 views; 7 of 7 checks | `make eco1-handoff-views`, `eco1-check-views` in signoff-06 |

**Open and weak points.**

- Releases 1.2 and 1.3, and revision B, carry the forwarded-access fault
  that release 1.1.1 mends on the block; no mend of the tile or the grade
  has been made.
- Release 1.1.1: sign-off's drc fails on the Boys table's M4.W.5 markers
  with no pending row, since `signoff/pending` is held byte for byte as a
  file of releases 1.0 to 1.3.
- Release 1.1.1: `access_reset` samples the reset's offset every 1.45 ns
  at two widths. That the answer could change while the APB slave takes
  it, with the reset taken off the answer alone, follows from the timing
  and was not shown by a run.

- 900 MHz grade: global routing ends with 84 gcell edges one track over
  (48 at the R banks' pin edge, 19 in the band, 15 elsewhere), against
  30 in release 1.2, since the pins were fixed at release 1.2's places;
  detailed routing closes with no violation (`runs/f900-01.rst`).
- 900 MHz grade: 2,500 hold buffers against release 1.2's 1,557; the ECO
  stage's repair inside the 10 ps margin added 668 cells. The SLVT share
  doubled (10.4%) and cell leakage with it (0.093 against 0.053 mW).
- 900 MHz grade: setup is +32.9 ps on `iout_ready` into the output
  buffers' clock gates, which the grade delays by two buffers each; the
  next paths are the Boys unit's FMA at +68.3 ps.
- 900 MHz grade: the models' row bus arcs differ from release 1.2's pin by
  pin (up to 63 ps on one input's hold requirement at SS), from the hold
  buffers and wires at the row bus ports; each tile meets its own row bus
  budgets, which is what an abutted neighbour relies on.
- 900 MHz grade: its row clock tree and pin places are copies of release
  1.2's, written into `flow/f900` from a release 1.2 build; they must be
  written again (`make f900-row-tree`, `make f900-pins`) if release 1.2's
  layout ever changes.

- Tall tile: global routing ends with 30 gcell edges one track over the
  derated capacity, 20 of them at the pin edge of R banks 2 and 3 and 8 in
  the band; detailed routing closes with no violation. Moving the banks to
  the next gcell boundary left 18 edges but 234 router violations
  (`runs/tall-01.rst`).
- Tall tile: hold is +8.3 ps at the fast corner, under the 10 ps repair
  margin, and the VSS and VDD_ERI drops (2.25% and 2.15%) leave little of
  the 2.4% limit.
- Tall tile: the RTL match rests 466 compare points on random cycles (the
  Boys table's ECC flags among them, 300 in signoff-06); `make tall-equiv`
  proves the hand-off netlist equal to the patched RTL.
- The block's layout scripts hold as border nets the nets of repair buffers
  added at the floorplan, even once those buffers are sorted into the
  switched group (399 such nets in release 1.0's database). The tile
  releases them in its own detailed placement hook; the released block
  keeps them, as released.
- Sign-off's DRC: the Boys table's 92 escape-via pads run 0.024 um wide
  north-south on M4, under the deck's 44 nm horizontal width (pending).
  The router's own rule check reports the same pads as RightWayOnGridOnly
  markers; sign-off's routing check and OpenROAD's rule check report
  nothing there.
- The DRC deck ran on 76 of the die's 378 windows, as sign-off draws them,
  and on 72 of the tile's 360.
- Hold slack is +7.5 ps at the fast corner, under the 10 ps repair margin;
  VSS drop (1.86%) leaves little of the 2.4% limit.
- The RTL match is not a full proof. Its prover was stopped at the default
  time-out, spending 99% of its run on the partial products of the five
  FP32 multipliers, so in signoff-02 all 494 open points rested on random
  cycles, the Boys table's ECC flags and read data among them. With
  `patience = 4` the ECC points are proved and the 300 product bits remain
  on 20,000 random cycles; `make equiv` proves them
  (`doc/verification.rst` section 9).
- The memories have typical timing views only, so paths through them are
  estimates, and their power is what Liberty and the limits state.
- Two and three lanes are verified on RTL only; at three lanes synthesis
  misses 1.25 ns by 5 ps on a Boys unit path. The block is built at one.
  A core reset while lane 2 is busy is not in the unit test yet (review
  row L4).
- The hand-off models declare 10 fF of maximum load on every output;
  `scan_out[8]` to `[10]` share their nets with logic inside the block.
- Hold buffers still stand on 1,327 port-input chains: the ports' minimum
  delay of 0 and core_clk reaching the west half 12 to 15 ps late need them
  (route-12).
- One of the 30 general mutants and one of the 20 control mutants survive;
  `doc/verification.rst` gives the reason for each. The patched design
  leaves the same two.
- Release 1.1: an uncorrectable error read during the drain before
  power-off is lost, as in release 1.0, because a metal-only change can't
  add the always-on register a fix needs (review row E5); software must
  read ECC_STATUS before it lowers `pwr_req`. A host that does not poll
  during a batch stalls on a closure (`doc/eco1.rst` section 5).
- The bench cannot place an APB write in the cycle of an uncorrectable
  error, so the clear by the error pulse itself (as against one cycle
  later) is checked by the datapath control unit test alone.
- Resynthesis of the patched RTL changes the datapath's netlist outside
  `core_regs` too (55,642 cells against 55,456); the equivalence check
  still decides every point (`doc/eco1.rst` section 2.1).

## Building and testing

The test command is

    .ci/run

which runs `make ci`: the model's accuracy check, the unit tests, the
sign-off checks `lock,design,bench,coverage,mutants`, the layout flow through
placement with its checks, equivalence, the early sign-off checks, and for
ECO 1 the patched unit tests and the ECO configuration's
`lock,design,bench`, and then `make tall-ci`: the release files compared
with commit `28ea688`, the tile's placement, its floorplan check, its
switched straps on the placed DEF and its configuration's `lock,design`,
and then `make f900-ci`: the files of releases 1.0, 1.1 and 1.2 compared
with commits `28ea688` and `6c365ec`, the grade's synthesis and placement,
its floorplan check, its switched straps and its configuration's
`lock,design`, and then `make f900b-ci`: the files of releases 1.0 to 1.3
compared with their commits, revision B's placement, floorplan check,
switched straps and configuration's `lock,design`, and then `make
eco2-ci`: ECO 2's patched unit tests and its configuration's
`lock,design,bench`. It took 15.5 minutes on a clean checkout of commit
`a6292be` with an empty HOME; later commits change documents only.
Results go to `build/`, which may be a link to a scratch folder.

The whole sign-off is

    make signoff

which builds the release 1.0 layout to the GDS, the ECO 1 layout from it
and the synthesized patched RTL, then signs off release 1.0 (every check of
`signoff run`, then the project's own checks on the final database:
placement and supply checks, floorplan check, the four netlist simulations,
`check-final`, `check-spares`, `hold-classes`, the hand-off views and their
checks) and after it ECO 1 (its `signoff run` with the comparison against
release 1.0, the patched unit tests, the spare check with the used spares,
placement, isolation, netlist simulations, hand-off views and their
checks, and the path slacks) and then the tall tile (`make signoff-tall`:
its `signoff run` and its own checks), and fails if any part fails. The
900 MHz grade is signed off by `make signoff-f900` (its `signoff run` and
its own checks, 97 minutes in signoff-08), which `make signoff` does not
run. Each
part's log is in `build/signoff/logs`. The first two parts took 166
minutes (signoff-06) and the tile's 83 (signoff-07) at six jobs. Each stage of the layout runs again only when the content of its
inputs changes.

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with
the ASAP7 platform, OpenSTA, Python 3 with numpy and mpmath, Verilator,
ImageMagick (for the congestion picture only), and the sign-off command
`signoff`, which judges the design; only its SIGNOFF PASS signs the block
off. The tools that run synthesis, layout, simulation and equivalence,
their versions and the step each runs are listed in `tools/README.rst`.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make place` | floorplan, power grid, scan, spare cells and placement into `build/flow` |
| `make cts`, `route`, `final` | clock trees, routing, the timing ECO stage, fill, final report and GDS |
| `make eco` | timing and design-rule repair on the routed database, with incremental routing (release flow) |
| `make handoff` | copies the final DEF, GDS and netlist to `build/final` |
| `make handoff-views` | the hand-off views into `build/final` (`doc/integration.rst` section 5) |
| `make check-views` | the hand-off views against the netlist and flat timing |
| `make signoff` | the whole sign-off of release 1.0 and then ECO 1, with the own checks and hand-off views |
| `make check-place` | constraint, macro, supply and isolation checks on a database |
| `make check-floorplan` | the design against the floorplan, pin order and scan targets |
| `make check-final` | utilization, SLVT share and clock insertion delay of the routed block |
| `make check-spares` | the spare cells: present, tied, on their supply, outside the chains |
| `make hold-classes` | hold buffers of the routed block by path class |
| `make unit` | unit tests of every RTL unit |
| `make model-check` | the FP32 model against a float64 evaluation |
| `make signoff-ci` | `signoff run` on the checks that CI runs |
| `make equiv` | the placed netlist proved equal to the RTL |
| `make early` | sign-off's early constraint and tap checks on the placed DEF |
| `make netlist` | netlist simulations: known outputs, power-off, BIST, scan shift |
| `make congestion` | congestion maps after global routing |
| `make picture`, `picture-routed` | the placement and routed pictures in `doc/images` |
| `make eco1-src` | the released sources with the patches of `eco/eco1` applied, in `build/eco1/src` |
| `make eco1-synth` | synthesis of the patched RTL, the ECO's equivalence reference |
| `make eco1`, `eco1-final` | ECO 1 on the release 1.0 final database; its DEF, GDS and netlist in `build/eco1/final` |
| `make eco1-unit` | the unit tests on the patched copy |
| `make eco1-check-spares` | the spare check with the list of used spares (`eco/eco1/spares_used.txt`) |
| `make eco1-check-place`, `eco1-netlist` | placement, isolation and the four netlist simulations on the ECO database |
| `make eco1-handoff-views`, `eco1-check-views` | the hand-off views of release 1.1 and their checks |
| `make eco1-paths` | slack through the two spare gates in each mode and corner |
| `make eco1-release-miss` | the ECO's bench on the release 1.0 netlists, where `ecc_restart` must fail |
| `make eco1-picture` | the touched nets around the spare cluster (`doc/images/eco1.png`) |
| `make signoff-eco1` | the ECO's sign-off and its own checks, the second part of `make signoff` |
| `make tall-place`, `tall-layout` | the tall tile's placement, and its layout to the final DEF, GDS and netlist in `build/tall/final` |
| `make tall-check-floorplan` | the tile's floorplan check (outline, table, pins, region, scan) |
| `make tall-picture`, `tall-picture-routed`, `tall-congestion` | the tile's pictures in `doc/images` |
| `make tall-early` | sign-off's early checks on the tile's placed DEF |
| `make tall-handoff-views`, `tall-check-views` | the tile's views, renamed to `eri_engine_tall` in `build/tall/handoff`, and their checks |
| `make tall-equiv` | the renamed netlist proved equal to the patched RTL |
| `make tall-check-edges`, `tall-check-bumps`, `tall-check-ir` | switched straps at the edges, feed points, drop at the south strip |
| `make tall-check-frozen` | the files of releases 1.0 and 1.1 against commit `28ea688` |
| `make signoff-tall` | the tile's sign-off and its own checks, the third part of `make signoff` |
| `make tall-ci` | the tile's CI steps |
| `make f900-synth`, `f900-place`, `f900-layout` | the 900 MHz grade's synthesis at 1.111 ns, placement, and layout to `build/f900/final` |
| `make f900-ir-on-tall` | sign-off's power and drop at 900 MHz on release 1.2's layout |
| `make f900-picture`, `f900-picture-routed`, `f900-congestion`, `f900-early` | the grade's pictures and early sign-off checks |
| `make f900-handoff-views`, `f900-check-views`, `f900-equiv` | the grade's views named `eri_engine_tall_f900` in `build/f900/handoff`, their checks, equivalence |
| `make f900-check-footprint` | abstract, models and pin order against release 1.2's hand-off set, and both comparisons on a bad copy |
| `make f900-check-frozen`, `release-defs` | the files of releases 1.0 to 1.2 against their commits; the release DEFs against `runs/release_defs.sha256` |
| `make f900-row-tree`, `f900-pins` | rewrite release 1.2's row clock tree and pin places into `flow/f900` from a release 1.2 build |
| `make signoff-f900`, `f900-ci` | the grade's sign-off with its own checks; its CI steps |
| `make f900b-layout`, `f900b-early`, `f900b-picture`, `f900b-picture-routed`, `f900b-congestion` | revision B's layout to `build/f900b/final` from release 1.3's netlist, its early sign-off checks and pictures |
| `make f900b-hold-classes`, `f900b-clocks`, `f900b-breakdown` | revision B's hold buffers by class, clock arrivals and reference registers, and power, SLVT and overflow by class (`BREAKDOWN_LAYOUT=f900` for release 1.3) |
| `make f900b-check-frozen`, `f900b-release-defs` | the files of releases 1.0 to 1.3 against their commits; the four release DEFs against `runs/release_defs.sha256` |
| `make signoff-f900b`, `f900b-ci` | revision B's sign-off with its own checks (reference registers, latencies against releases 1.2 and 1.3, hold and SLVT targets); its CI steps |
| `make eco2-src`, `eco2-unit`, `eco2-synth` | the sources with ECO 1's and ECO 2's patches in `build/eco2/src`, their unit tests, and their synthesis, ECO 2's equivalence reference |
| `make eco2`, `eco2-final` | ECO 2 on release 1.1's final database; its DEF, GDS and netlist in `build/eco2/final` |
| `make eco2-check-spares`, `eco2-check-place`, `eco2-netlist` | the spare check with ECO 1's and ECO 2's used pins, placement and isolation, the four netlist simulations on the ECO 2 database |
| `make eco2-handoff-views`, `eco2-check-views`, `eco2-paths`, `eco2-equiv` | release 1.1.1's hand-off views and their checks, slacks through the changed gates, the ECO netlist proved equal to the patched RTL |
| `make eco2-release-miss` | `access_reset` on release 1.1's RTL and netlists, where it must fail |
| `make signoff-eco2`, `eco2-ci` | ECO 2's sign-off with its own checks; its CI steps |
| `make eco2-picture` | the touched nets around the spare cluster (`doc/images/eco2.png`) |

## Documents

- `doc/specification.rst`: the block specification with its floorplan,
  clocking, power grid, sizing and layout.
- `doc/interface.rst`: ports, formats, registers and sequences.
- `doc/microarchitecture.rst`: modules, internal interfaces and memory
  layouts.
- `doc/integration.rst`: abutment, bump map and feed points, power
  sequence, hand-off views, the tall tile's differences.
- `doc/release.rst`: releases 1.0 to 1.3 and 1.1.1, their contents and
  known limits.
- `doc/eco1.rst`: ECO 1, the metal-only change of release 1.1.
- `doc/eco2.rst`: ECO 2, the metal-only change of release 1.1.1.
- `doc/tall.rst`: the tall derivative tile of release 1.2.
- `doc/f900.rst`: the 900 MHz grade of the tall tile, release 1.3.
- `doc/f900b.rst`: revision B of the grade, its baseline by class, fixes
  and results (not signed off).
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/verification.rst`: the test plan.
- `runs/runs.rst`: the layout and sign-off runs and their records.
