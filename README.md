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

The block is **not signed off**. The RTL, the reference model and the
layout flow through placement exist; routing, the full sign-off run and RTL
freeze are open. Figures below come from commit named in each row's run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, OCV | 1.25 ns | +49.4 ps WNS after placement repair, ideal clocks | `runs/place-03.rst` |
| Row clock | 1.00 ns | +266.7 ps WNS after placement repair | `runs/place-03.rst` |
| APB clock | 10.0 ns | +5,090 ps WNS after placement repair | `runs/place-03.rst` |
| Hold at FF | no violation | not run (placement timed at SS only) | |
| Sustained (pp\|pp) rate at two lanes | 900 cycles or less | not measured yet | |
| Cells (planned 51,000) | CONTRACTION_LANES 1 to 3, nearest 51,000 | 56,151 synthesized at one lane | `doc/specification.rst` section 10 |
| Outline | 2:1 at 52% start | 262.44 x 131.22 um, 51.8% at floorplan | `make place` |
| SLVT share | at most 35% of cells | 7.0% after placement repair | `runs/place-03.rst` |
| Static IR drop, both rails | at most 3% at 1.25 x peak | not run | |
| Sign-off, three modes | SIGNOFF PASS | not run | |

## Building and testing

The test command is

    .ci/run

which runs `make ci`: the model's accuracy check, the unit tests, the
sign-off checks `lock,design,bench` and the layout flow through placement
with its checks. Results go to `build/`, which may be a link to a scratch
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
| `make signoff-ci` | `signoff run` on the lock, design and bench checks |

## Documents

- `doc/specification.rst`: the block specification with its floorplan,
  clocking and power grid.
- `doc/interface.rst`: ports, formats, registers and sequences.
- `doc/microarchitecture.rst`: modules, internal interfaces and memory
  layouts.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/verification.rst`: the test plan.
- `runs/runs.rst`: the layout runs and their records.
