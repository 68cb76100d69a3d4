# Bonette-IRB

Bonette-IRB is a fused inverted-residual block engine for a phone NPU. It computes one
MobileNetV2-style block per pass (1x1 expand, ReLU6, 3x3 depthwise at stride 1 or 2, ReLU6, 1x1
project, residual) in int8 with int32 accumulation, streaming rows through three arrays of four
lanes and a four-slot line buffer. It is hardened as one flat ASAP7 macro, `irb_top`, with eight
SRAM macros, a 1.125 GHz core clock and a 200 MHz APB clock, so that an NPU can place four copies
untouched.

![Placed layout of run r6](doc/irb_layout.png)

The picture shows run r6 after detailed placement (drawn by `flow/picture.py`): the eight macros
along the north edge in face-to-face pairs, the logic band below them, the streams' pins on the
south edge and APB, clocks, resets and scan on the west edge.

**Status: not signed off.** Run b6 takes the design through placement, the clock tree and detailed
routing with no router violations. On extracted parasitics setup is met at SS (+13.2 ps) and hold
misses by 15.2 ps at FF on a few `ld_data` and `scan_in` input paths, which are left for an ECO. The first full
sign-off run on this database had not finished when these results were committed.

## Targets and results

Figures come from the RTL of commit `ebf171e`, which later commits leave unchanged, and each names
the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 310 cycles per output pixel | 297 (304,110 cycles for 1,024 pixels) | bench run `workload` |
| Expanded-channel lanes | 2, 4 or 8 | 4 | bench run `workload` |
| Bench | every run passes, bit-exact | 12 of 12 runs pass | `make bench`, CI |
| Coverage | 90% of lines and branches | 100% and 100% | CI (`signoff --only coverage`) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI (`signoff --only mutants`) |
| Core clock at SS, setup | 889 ps, slack at least 0 | +12.1 ps placed (ideal clock), +1.5 ps after global routing, +13.2 ps routed and extracted | r6, b6 |
| Hold at SS and FF | slack at least 0 | routed and extracted: SS -13.3 ps, FF -15.2 ps (flow, on `ld_data` and `scan_in` inputs); sign-off: worst -13.0 ps at FF, 3 of 25,774 endpoints | b6, s1 |
| Slew | Liberty's limit | 5 pins over, worst 400 ps against 320 ps | s1 |
| Core clock insertion at SS | at most 350 ps | 270.8 to 350.4 ps to registers, 309 to 317 ps to macros (placement parasitics) | b6 |
| Stream port registers | 320 to 350 ps (stream-latency rule) | 324.5 to 350.4 ps, mean 338.0 ps | b6 |
| Cells | about 50,000 (estimate), at most 100,000 | 79,295 synthesized, 77,289 placed | r6 |
| Utilization at the floorplan | 54% | 53.97% | r6 |
| Outline | 1.4:1, long side south | core 239.274 x 170.910 um, die 243.594 x 175.230 um | r6 |
| SLVT share | at most 35% of cells | 0% (LVT 76,739, RVT 550) | r6 |
| Global routing overflow | none | 0 | b6 |
| Detailed routing | no violations | 0 after the router's repair passes | b6 |
| Static IR drop | 2% for the block | not yet analysed | |
| DRC, LVS, antennas | clean | LVS passes; DRC had not finished; the kit has no antenna rules | s1 |
| Sign-off checks run so far | | on the routed database: lock, size, structure, design, crossings, equiv, coverage, grid, lvs, bench, placement, parasitics and corners pass; electrical and slack fail as above; the rest had not finished | s1 |

## What is closed and what is open

Closed: the specification, reference model and cases; the RTL at full size; the testbench with
all twelve runs, coverage and mutants; the constraints by mode; the flow through detailed placement
with setup and hold met at SS; 16 scan chains stitched by placement; the clock tree with the macros
on the register tree and the stream registers balanced; global routing without overflow; the CI
flow and its floorplan and scan check; the scan shift and four-state checks on placed and
synthesized netlists, each seen to fail on a bad input; detailed routing without violations.

Open: the hold ECO on the routed database; GDS and the hand-off views from `make gds views`; the
first full `signoff run`, with `runs/signoff.csv` and the pending list it gives; static IR drop at the M8 crossing points; the
insertion-delay check on extracted parasitics; RTL freeze and the outline in the limits. Two
mutants survive (a constant in `irb_seq` that no legal configuration reaches, by reasoning, and an extra residual
read in `irb_project` that no run detects); both are within the bars and still want a test. LANES stays at 4 although 2 would come nearer the 50,000-cell estimate,
because 2 lanes would take about 594 cycles per pixel against the 310 limit (see the plan,
section Lane count).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `irb_top`, package `irb_pkg` |
| `sim/` | Simulation models of the two fakeram macros (a write replaces the word) and of the clock gate |
| `tb/` | Self-checking testbench `irb_tb`, twelve runs |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | Stimulus and expected result beats, generated by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | Project checks that `signoff` does not make |
| `signoff/` | Sign-off configuration, locked limits and IR feed points |
| `doc/` | Interface specification, plan, integration notes and design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The test command is `.ci/run`. It installs what it needs and runs `make ci`: the model's
self-check and a comparison of the committed cases with the model, then side by side
`signoff run signoff/irb.toml --only lock,design,bench,coverage,mutants` and the flow through global
placement, followed by `signoff run --early` on the placed database and the floorplan and scan
check. It takes about 20 minutes.

| Target | What it does |
|---|---|
| `make cases` | Writes `tests/cases/` from the model |
| `make check-cases`, `make model-check` | Holds the committed cases to the model, runs the model's self-check |
| `make bench` | The testbench through `signoff` |
| `make synth`, `make floorplan`, `make place` | The flow by stage, into `build/flow/main/` |
| `make cts`, `make route`, `make gds`, `make views` | Clock tree, routing, GDS and hand-off views into `build/irb/` |
| `make fourstate`, `make scan-shift`, `make back-checks` | The project's own checks |
| `make ci` | Everything that CI runs |
| `make signoff` | The whole flow to GDS, the project's checks and a full `signoff run` |

`build/` is not committed. Every stage restarts when the content of its inputs changes, so a new
checkout over a kept build folder rebuilds nothing that is current.

## Tools

The flow needs the installed OpenROAD, Yosys (with `read_slang`), OpenSTA, KLayout, Verilator and
Icarus, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7` with its fakeram macros, and the
`signoff` command, which is the project's sign-off and is used as installed.
