# eri_engine

`eri_engine` is a McMurchie-Davidson electron-repulsion-integral engine for
Cartesian shells up to d in FP32, built as one flat ASAP7 block at 800 MHz
with 11 SRAM macros. A primitive quartet enters as three 256-bit beats and
its integrals leave as 128-bit beats of four results. The block has a
switched datapath domain (VDD_ERI) and an always-on domain (VDD_AON) that
carries a 544-bit row bus through two flip-flop stages, the APB register
file, the power controller and the output clamps.

![routed block](doc/images/routed.png)

The picture shows the routed block of signoff-05, commit `ff364bc` (262.44 x 131.22 um,
`make picture-routed`): the always-on band along the north edge, the Boys
table on its side under it, the four E buffers at the west, the R banks
around the crossbar and the output buffer at the east end. The placement
picture is `doc/images/placement.png`, the band's M6 congestion map
`doc/images/congestion_m6.png`.

## Status

**Release 1.0** is declared at commit `ff364bc`, the commit that signoff-05
and the release run built; later commits change documents only (contents
and known limits in `doc/release.rst`). The block is **not signed off**: the whole
sign-off run signoff-05, from a clean checkout of commit `ff364bc`, ends
in **SIGNOFF OPEN (27 passed, drc open, 6 not applicable)**. One item is open, in `signoff/pending`: the DRC deck
finds the Boys table's escape vias under its M4 horizontal width (rule
M4.W.5, 12 markers in the sampled windows). The table lies on its
side, because the 2:1 outline is lower than the table is long, so its M4
pins face across M4, and the kit's abstract obstructs all M4 beside each
pin. Four ways in were tried (runs route-09, route-10, route-13 and
route-14), and each leaves markers; the kept layout leaves the fewest.
Everything else passes, and every own check passed in that run.
`signoff run --release` on the same build ends in SIGNOFF FAIL (28 passed, `record` among them; failed: drc), because the release bars fail an open item: the M4.W.5 item is the only thing it finds open.

**RTL freeze.** The RTL was frozen at commit `ef0602d`. Since then two
changes went in, each with its reason in the commit message: CONFIG reports
the lanes that are built (`f088235`, review row M5), and
`CONTRACTION_LANES` = 3 builds a third lane (`7bfa168`, review row I4 and
section 5 of `doc/design_review.rst`). At one lane the equivalence check
proves the RTL equal to the synthesized netlist of `ef0602d`.

The figures below come from signoff-05 (`make signoff SIGNOFF_RECORD=--record
SIGNOFF_JOBS=8` on a clean checkout of commit `ff364bc`) unless a row
names another run. Records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, three modes, SS 0.63 V, 5% OCV | no violation | +65.1 ps (func_on and func_off; shift +5.13 ns) | signoff-05 (`slack`) |
| Hold, three modes, FF | no violation | +7.5 ps | signoff-05 (`slack`) |
| Clock skew, port skew | sign-off's `clocks` bars | clock skew 32.8 ps, port skew 15.7 ps, clock slew 27.0 ps | signoff-05 (`clocks`) |
| Slew, capacitance, port buffers | Liberty and SDC limits | 0 misses (worst slew 0.270 of 0.32 ns); every port buffered | signoff-05 (`electrical`) |
| Router violations, routing check | none | 0 router violations; 0 opens, shorts or rule markers, on the kit's memory abstracts | signoff-05 (`routing`, `macros`) |
| DRC | no class beyond a stock block's | **open**: 12 M4.W.5 markers at the Boys table pins in 76 of 378 windows; 87,871 markers in rules that stock blocks break, not judged | signoff-05 (`drc`) |
| LVS | every pin on its net | 7 of 7 (metal traced to the cells' pins; the kit has no LVS deck) | signoff-05 (`lvs`) |
| Static IR drop, each rail | at most 2.4% at the peak window | VDD_AON 1.93%, VDD_ERI 1.99%, VSS 1.86% | signoff-05 (`ir`) |
| Power at the (dd\|dd) window | about 145 mW planned | 70.7 mW (macros 42.0 mW) | signoff-05 (`power`) |
| Equivalence, RTL match | proved | final = synthesized; RTL proved but 300 of 33,107 compare points (multiplier partial products) on 20,000 random cycles; `make equiv` proves all | signoff-05 (`equiv`, `rtl`), CI |
| Netlist simulation | bench passes on both netlists | 16 of 16 (synthesized and final, three random starts and all ones) | signoff-05 (`gatesim`) |
| Coverage | 90% of lines and branches | 99.5% lines, 99.1% branches | signoff-05 (`coverage`) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | signoff-05 (`mutants`) |
| Sustained (pp\|pp) rate at two lanes | 900 cycles or less | 326 (652 cycles at one lane, scaled by 1 x 0.5); built two lanes 481, three 439 | signoff-05 (`goals`); bench with `ERI_LANES` |
| Cells, planned 51,000 | CONTRACTION_LANES nearest 51,000 | one lane: 55,456 at synthesis, 64,524 after tree and repair; two lanes 60,874, three 66,305 | signoff-05 (`size`), `doc/specification.rst` section 10 |
| Outline | die area at most 34,440 um2, 2:1 at 52% | 262.44 x 131.22 um (34,437 um2), 51.7% at the floorplan | signoff-05 (`goals`, `placement`), `make check-floorplan` |
| Utilization after routing | | 56.6% (cells, taps and macros over the core) | signoff-05 (`placement`) |
| SLVT share | at most 35% of cells | 4.4% (2,851 of 64,524 cells) | `make check-final` in signoff-05 |
| Clock insertion delay, SS | | core_clk 204 to 380 ps, row_clk 159 to 193 ps, apb_clk 65 to 81 ps | `make check-final` in signoff-05 |
| Isolation | clamps on every switched output | 0 unclamped always-on loads; power-off netlist simulation passes | `make check-place`, `make netlist` in signoff-05 |
| Scan | eleven chains, none across a domain | all chains shift in the final netlist, chain 10 alternating | `make netlist-scan` in signoff-05 |
| Spare cells | | 280 cells in 28 clusters, tied, on their domain's supply, none in a chain | `make check-spares` in signoff-05 |
| Hold buffers | | 1,842 (port 961, scan 497, macro 42, register 339, other 3) | `make hold-classes` in signoff-05 |
| Hand-off views | written and checked | 16 views; 7 of 7 checks (models within 5 ps of flat timing) | `make handoff-views`, `check-views` in signoff-05 |

**Open and weak points.**

- Sign-off's DRC: the Boys table's 92 escape-via pads run 0.024 um wide
  north-south on M4, under the deck's 44 nm horizontal width (pending).
  The router's own rule check reports the same pads as RightWayOnGridOnly
  markers; sign-off's routing check and OpenROAD's rule check report
  nothing there.
- The DRC deck ran on 76 of the die's 378 windows, as sign-off draws them.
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
  `doc/verification.rst` gives the reason for each.

## Building and testing

The test command is

    .ci/run

which runs `make ci`: the model's accuracy check, the unit tests, the
sign-off checks `lock,design,bench,coverage,mutants`, the layout flow through
placement with its checks, equivalence and the early sign-off checks. It
took 15 minutes on a clean checkout of commit `64e62ac` with an empty HOME.
Results go to `build/`, which may be a link to a scratch folder.

The whole sign-off is

    make signoff

which builds the layout to the GDS, runs every check of `signoff run` on it,
then the project's own checks on the final database (placement and supply
checks, floorplan check, the four netlist simulations, `check-final`,
`check-spares`, `hold-classes`) and writes and checks the hand-off views,
and fails if any part fails. It took 62 minutes (signoff-04) at
eight jobs. Each stage of the layout runs again only when the content of
its inputs changes.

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
| `make cts`, `route`, `final` | clock trees, routing, the ECO stage, fill, final report and GDS |
| `make eco` | timing and design-rule repair on the routed database, with incremental routing |
| `make handoff` | copies the final DEF, GDS and netlist to `build/final` |
| `make handoff-views` | the hand-off views into `build/final` (`doc/integration.rst` section 5) |
| `make check-views` | the hand-off views against the netlist and flat timing |
| `make signoff` | the whole sign-off, the own checks and the hand-off views |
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

## Documents

- `doc/specification.rst`: the block specification with its floorplan,
  clocking, power grid, sizing and layout.
- `doc/interface.rst`: ports, formats, registers and sequences.
- `doc/microarchitecture.rst`: modules, internal interfaces and memory
  layouts.
- `doc/integration.rst`: abutment, bump map and feed points, power
  sequence, hand-off views.
- `doc/release.rst`: release 1.0, its contents and known limits.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/verification.rst`: the test plan.
- `runs/runs.rst`: the layout and sign-off runs and their records.
