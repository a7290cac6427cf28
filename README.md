# eri_engine

`eri_engine` is a McMurchie-Davidson electron-repulsion-integral engine for
Cartesian shells up to d in FP32, built as one flat ASAP7 block at 800 MHz
with 11 SRAM macros. A primitive quartet enters as three 256-bit beats and
its integrals leave as 128-bit beats of four results. The block has a
switched datapath domain (VDD_ERI) and an always-on domain (VDD_AON) that
carries a 544-bit row bus through two flip-flop stages, the APB register
file, the power controller and the output clamps.

![placement](doc/images/placement.png)

The picture shows the placed block (262.44 x 131.22 um): the Boys table on
its side under the always-on band, the four E buffers, the R banks around
the crossbar and the output buffer at the east end.

## Status

The block is **not signed off**. The RTL, the reference model, the bench
and the layout flow to a routed GDS are in place, and CI passes. The full
sign-off run of every check, static IR drop, DRC and LVS, coverage in CI and
RTL freeze are open. The figures
below come from the commit that adds this table and from the runs named in
each row (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns | +46.2 ps WNS after placement repair, ideal clocks | `runs/place-04.rst` |
| Row clock | 1.00 ns | +281.3 ps WNS after placement repair | `runs/place-04.rst` |
| APB clock | 10.0 ns | +5,019 ps WNS after placement repair | `runs/place-04.rst` |
| Setup after routing, three modes | no violation | +48.5 ps (sign-off slack check, SS, extracted) | `runs/route-03.rst` |
| Hold after routing, FF | no violation | +6.2 ps (sign-off slack check) | `runs/route-03.rst` |
| Router violations | none | 0 | `runs/route-03.rst` |
| Sustained (pp\|pp) rate at two lanes | 900 cycles or less | 326 (652 cycles at one lane, scaled by 1 x 0.5) | bench `+test=workload` |
| Cells, planned 51,000 | CONTRACTION_LANES nearest 51,000 | one lane: 56,687 (two: 60,851, three: 60,895) | `doc/specification.rst` section 10 |
| Outline | 2:1 at 52% | 262.44 x 131.22 um, 51.7% at the floorplan | `make check-floorplan` |
| SLVT share | at most 35% of cells | 7.0% after placement repair | `runs/place-03.rst` |
| Static IR drop, both rails | at most 3% at 1.25 x peak | not run | |
| Isolation | clamps on every switched output | 0 unclamped always-on loads; netlist power-off simulation passes | `make check-place`, `make netlist` |
| Sign-off, three modes | SIGNOFF PASS | not run; CI runs lock, design, bench, mutants and the early checks | `.ci/run` |

Coverage reads 99.5% of lines and 99.1% of branches (sign-off coverage
check, passing). Sign-off checks run so far: `lock`, `design`, `bench` (eight runs, 26 s),
`mutants` (29 of 30 and 18 of 20 caught), `crossings`, `structure` and the
early `sdc`, `constrained`, `exceptions` and tap checks all pass. Equivalence
of the placed, scan-stitched netlist with the RTL is proved.

## Building and testing

The test command is

    .ci/run

which runs `make ci`: the model's accuracy check, the unit tests, the
sign-off checks `lock,design,bench,mutants`, the layout flow through
placement with its checks, equivalence and the early sign-off checks. It
took 7 minutes on a clean checkout. Results go to `build/`, which may be a link to a scratch
folder.

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with
the ASAP7 platform, Python 3 with numpy and mpmath, Verilator, and the
sign-off command `signoff`, which judges the design; only its SIGNOFF PASS
signs the block off. The tools that run synthesis, layout, simulation and
equivalence, their versions and the step each runs are listed in
`tools/README.rst`.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make place` | floorplan, power grid, scan and placement into `build/flow` |
| `make check-place` | constraint, macro and supply checks on the placed database |
| `make unit` | unit tests of every RTL unit |
| `make model-check` | the FP32 model against a float64 evaluation |
| `make signoff-ci` | `signoff run` on the lock, design, bench and mutant checks |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make equiv` | the placed netlist proved equal to the RTL |
| `make early` | sign-off's early constraint and tap checks on the placed DEF |
| `make netlist` | netlist simulations: known outputs, power-off, BIST, scan shift |
| `make picture` | the placement picture in `doc/images` |

## Documents

- `doc/specification.rst`: the block specification with its floorplan,
  clocking and power grid.
- `doc/interface.rst`: ports, formats, registers and sequences.
- `doc/microarchitecture.rst`: modules, internal interfaces and memory
  layouts.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/verification.rst`: the test plan.
- `runs/runs.rst`: the layout runs and their records.
