# eri_engine

`eri_engine` is a McMurchie-Davidson electron-repulsion-integral engine for
Cartesian shells up to d in FP32, built as one flat ASAP7 block at 800 MHz
with 11 SRAM macros. A primitive quartet enters as three 256-bit beats and
its integrals leave as 128-bit beats of four results. The block has a
switched datapath domain (VDD_ERI) and an always-on domain (VDD_AON) that
carries a 544-bit row bus through two flip-flop stages, the APB register
file, the power controller and the output clamps.

![routed block](doc/images/routed.png)

The picture shows the routed block of route-08 (262.44 x 131.22 um,
`make picture-routed`): the always-on band along the north edge, the Boys
table on its side under it, the four E buffers at the west, the R banks
around the crossbar and the output buffer at the east end. The placement
picture is `doc/images/placement.png`, the band's M6 congestion map
`doc/images/congestion_m6.png`.

## Status

The block is **signed off**: the whole sign-off run signoff-02, from a
clean checkout of commit `16f3654`, ends in **SIGNOFF PASS** (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record had nothing to
judge). No item is pending, so there is no `signoff/pending` file. Of the
project's own checks in that run, the placement and supply checks, the four
netlist simulations and `check-final` passed; the floorplan check failed on
the final database because its script did not follow the repair's inverters
and hold cells and counted fill cells. The script was corrected after the
run (commit `29315c3`, see `runs/signoff-02.rst`) and passes 21 of 21
on the route-08 database; `make signoff` has not yet been run whole again
with that script.

**RTL freeze.** The RTL is frozen at commit `ef0602d` (the last commit that
changes `rtl/`); every run above used that RTL. From now on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message.

The figures below come from the whole sign-off run signoff-02 (`make signoff
SIGNOFF_RECORD=--record SIGNOFF_JOBS=8` on a clean checkout of commit
`16f3654`, layout route-08) unless a row names another run. Records are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, three modes, SS 0.63 V, 5% OCV | no violation | +42.8 ps (SS, func_on and func_off; shift +5.1 ns) | signoff-02 (`slack`) |
| Hold, three modes, FF | no violation | +9.6 ps (FF) | signoff-02 (`slack`) |
| Clock skew, port skew | sign-off's `clocks` bars | clock skew 24.4 ps, port skew 11.3 ps, clock slew 29.4 ps | signoff-02 (`clocks`) |
| Slew, capacitance, port buffers | Liberty and SDC limits | 0 misses (worst slew 0.264 of 0.32 ns); every port buffered | signoff-02 (`electrical`) |
| Router violations, routing check | none | 0 router violations; 0 opens, shorts or rule violations | signoff-02 (`routing`) |
| DRC | no class beyond a stock block's | 0 violations on 76 of 378 windows; 85,924 markers in 16 rules that stock blocks break, not judged | signoff-02 (`drc`) |
| LVS | every pin on its net | 7 of 7 (metal traced to the cells' pins; the kit has no LVS deck) | signoff-02 (`lvs`) |
| Static IR drop, each rail | at most 2.4% at the peak window | VDD_AON 1.76%, VDD_ERI 2.29%, VSS 2.24% | signoff-02 (`ir`) |
| Power at the (dd\|dd) window | about 145 mW planned | 71.0 mW (macros 42.0 mW) | signoff-02 (`power`) |
| Equivalence, RTL match | proved | final = synthesized (710 outputs, 10,340 registers); RTL: 10,038 of 10,532 registers proved, 494 compare points on 20,000 random cycles | signoff-02 (`equiv`, `rtl`) |
| Netlist simulation | bench passes on both netlists | 16 of 16 (synthesized and final, three random starts and all ones) | signoff-02 (`gatesim`) |
| Coverage | 90% of lines and branches | 99.5% lines, 99.1% branches | signoff-02 (`coverage`) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 90% (18 of 20) | signoff-02 (`mutants`) |
| Sustained (pp\|pp) rate at two lanes | 900 cycles or less | 326 (652 cycles at one lane, scaled by 1 x 0.5) | signoff-02 (`goals`) |
| Cells, planned 51,000 | CONTRACTION_LANES nearest 51,000 | one lane: 56,687 at first synthesis (two: 60,851, three: 60,895); 55,438 in the sign-off synthesis, 64,826 after tree and repair | `doc/specification.rst` section 10, signoff-02 (`size`) |
| Outline | 2:1 at 52% | 262.44 x 131.22 um (34,437 um2), 51.7% at the floorplan | `make check-floorplan` |
| Utilization after placement, after routing | | 55.2% placed, 56.2% routed (fill, decap, taps left out) | `make check-final`, signoff-02 (`placement`) |
| SLVT share | at most 35% of cells | 4.5% (2,933 of 64,826 cells) | `make check-final` in signoff-02 |
| Clock insertion delay, SS | | core_clk 205 to 369 ps, row_clk 158 to 195 ps, apb_clk 91 to 109 ps | `make check-final` in signoff-02 |
| Isolation | clamps on every switched output | 0 unclamped always-on loads; power-off netlist simulation passes | `make check-place`, `make netlist` in signoff-02 |
| Scan | eleven chains, none across a domain | all chains shift in the final netlist, chain 10 alternating | `make netlist-scan` in signoff-02 |

**Open and weak points.**

- The hand-off set of `doc/integration.rst` is incomplete: the block's LEF
  abstract and its Liberty timing views are not written yet.
- Hold slack is +9.6 ps at the fast corner, close to the 10 ps repair
  margin; VSS drop (2.24%) and VDD_ERI drop (2.29%) leave little of the
  2.4% limit.
- The RTL match is not a full proof: 494 of 33,107 compare points (the Boys
  table's ECC outputs and read data) rest on 20,000 random cycles.
- The DRC deck ran on 76 of the die's 378 windows, as sign-off draws them.
- The memories have typical timing views only, so paths through them are
  estimates, and their power is what Liberty and the limits state.
- `CONTRACTION_LANES` = 3 builds two lanes (review I4); the block is built
  with one.
- One of the 30 general mutants and two of the 20 control mutants survive;
  `doc/verification.rst` gives the reason for each.

## Building and testing

The test command is

    .ci/run

which runs `make ci`: the model's accuracy check, the unit tests, the
sign-off checks `lock,design,bench,coverage,mutants`, the layout flow through
placement with its checks, equivalence and the early sign-off checks. It
took 14 minutes on a clean checkout of commit `9c9a553` with an empty HOME. Results go to `build/`, which may be a
link to a scratch folder.

The whole sign-off is

    make signoff

which builds the layout to the GDS, runs every check of `signoff run` on it,
then the project's own checks on the final database (placement and supply
checks, floorplan check, the four netlist simulations and `check-final`),
and fails if any part fails. It took 55 minutes (signoff-02) at eight jobs.

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with
the ASAP7 platform, Python 3 with numpy and mpmath, Verilator, ImageMagick
(for the congestion picture only), and the sign-off command `signoff`,
which judges the design; only its SIGNOFF PASS signs the block off. The
tools that run synthesis, layout, simulation and equivalence, their
versions and the step each runs are listed in `tools/README.rst`.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make place` | floorplan, power grid, scan and placement into `build/flow` |
| `make cts`, `route`, `final` | clock trees, routing, fill, final report and GDS, each from the database before it |
| `make handoff` | copies the final DEF, GDS and netlist to `build/final` |
| `make signoff` | the whole sign-off and the project's own checks on the final database |
| `make check-place` | constraint, macro, supply and isolation checks on a database |
| `make check-floorplan` | the design against the floorplan, pin order and scan targets |
| `make check-final` | utilization, SLVT share and clock insertion delay of the routed block |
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
  clocking, power grid and layout.
- `doc/interface.rst`: ports, formats, registers and sequences.
- `doc/microarchitecture.rst`: modules, internal interfaces and memory
  layouts.
- `doc/integration.rst`: abutment, bump map and feed points, power
  sequence, hand-off views.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/verification.rst`: the test plan.
- `runs/runs.rst`: the layout and sign-off runs and their records.
