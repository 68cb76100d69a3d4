# Bonette-IRB

Bonette-IRB is a fused inverted-residual block engine for a phone NPU. It computes one
MobileNetV2-style block per pass (1x1 expand, ReLU6, 3x3 depthwise at stride 1 or 2, ReLU6, 1x1
project, residual) in int8 with int32 accumulation, streaming rows through three arrays of four
lanes and a four-slot line buffer. It is hardened as one flat ASAP7 macro, `irb_top`, with eight
SRAM macros, a 1.125 GHz core clock and a 200 MHz APB clock, so that an NPU can place four copies
untouched.

![Routed layout of run b6](doc/irb_layout.png)

The picture shows the cells of run b6 after routing and fill, with the fill left out (drawn by
`flow/picture.tcl` and `flow/picture.py`): the eight macros along the north edge in face-to-face
pairs, flops in orange, logic in blue and buffers in green in the band below them, the streams'
pins on the south edge and APB, clocks, resets and scan on the west edge.

**Status: not signed off.** The RTL is frozen and the block is routed (run b6). The first whole
sign-off run (s2), on the routed database before the ECO, had finished 26 of its checks when this
was committed: 23 pass, DRC, rtl and gatesim on the routed netlist among them, and slack, electrical and clocks fail on hold at 3 of 25,774 endpoints
(worst -13.0 ps at FF on `ld_data[121]`), slew on 5 data pins, 5 scan ports without a port buffer
and 14 register clock pins with slow edges. Mutants, goals and the record were still running, so
`runs/signoff.csv` is not written yet. CI passes mutants. The stream port registers also miss the 320 ps floor of the
stream-latency rule. Every miss stands in `signoff/pending`. The scripted ECO that repairs them
(`flow/eco.tcl`, `flow/trim.tcl`, run e1) reaches hold slack of +10 ps before routing, but its
detailed routing has not yet completed, so no hand-off views are built from a repaired database.

**RTL freeze.** The RTL is frozen at commit `ebf171e`. Later RTL changes need a reason from a
report, a review or a failing test. The outline, sized at 54% utilization from the scan netlist of
the frozen RTL (run r6), is a 1.4:1 rectangle with its long side south:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 243.594 um | 175.230 um | 42,685.0 um2 |
| Core | 239.274 um | 170.910 um | 40,894.3 um2 |

## Targets and results

Figures come from the RTL of commit `ebf171e` and the scripts of commit `dd7a9f2`, and each names
the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 310 cycles per output pixel | 297 (304,110 cycles for 1,024 pixels) | bench run `workload`, CI |
| Expanded-channel lanes | 2, 4 or 8 | 4 | bench run `workload` |
| Bench | every run passes, bit-exact | 12 of 12 runs pass | s2, CI |
| Coverage | 90% of lines and branches | 100% and 100% | s2, CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI |
| Gate-level bench | passes on the synthesized and final netlists | 24 of 24 items, routed netlist of b6 | s2 |
| Core clock at SS, setup | 889 ps, slack at least 0 | +13.2 ps routed and extracted, met in every mode and corner | b6, s2 |
| Hold at SS, TT and FF | slack at least 0 | -13.0 ps at FF, -7.9 ps at TT, -7.3 ps at SS, at up to 3 of 25,774 endpoints | s2 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 5 pins over the 320 ps slew limit, worst 400 ps | s1, s2 |
| Port buffers | a buffer at every port | 5 scan ports without one | s1, s2 |
| Clock-pin slew at TT | at most 60 ps | 14 of 12,387 pins over, worst 115.8 ps | s1, s2 |
| Port skew | within 5% of the period of the mean arrival | 44.2 ps against 44.4 ps | s1 |
| Core clock insertion at SS | at most 350 ps | 252.0 to 335.8 ps to registers, 282.7 to 291.3 ps to macros (extracted) | b6 |
| Stream port registers | 320 to 350 ps (stream-latency rule) | 300.7 to 335.8 ps, 164 of 448 under 320 ps | b6 |
| Cells | about 50,000 (estimate), at most 100,000 | 79,295 synthesized, 77,289 placed, 83,628 routed (fill and taps aside) | r6, b6 |
| Utilization | 54% at the floorplan | 53.97% at the floorplan, 55.41% routed | r6, b6 |
| SLVT share | at most 35% of cells | 0.78% | b6 |
| Routing | no violation, nothing above M7 | 0 violations, signals on M2 to M7 | b6, s2 |
| Static IR drop | 2% for the block | 5.25 mV (0.83%), sources at the M8 crossings | s1, s2 |
| Power at SS, workload | recorded | 79.0 mW, 2.1 mW of it leakage | s1, s2 |
| DRC, LVS, antennas | clean | DRC passes (90 of 450 windows drawn), LVS passes, the kit has no antenna rules | s1, s2 |
| Scan | 16 chains, every flop on a chain | 12,387 flops, shift simulation passes on the routed netlist | b6 (`scripts/scan_shift.sh`) |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | p1 |

## What is closed and what is open

Closed: the specification, reference model and cases; the RTL at full size, now frozen; the
testbench with all twelve runs, coverage and mutants; the constraints by mode; the flow from
synthesis through scan, placement, the clock tree, routing, fill and GDS; the CI flow and its
floorplan and scan check; the scan shift and four-state checks, each seen to fail on a bad input;
static IR drop at the M8 crossing points; DRC and LVS on the routed design.

Open:

- The misses in `signoff/pending`: hold at three input paths, slew on five data pins, five scan
  ports without a buffer, 14 slow clock edges and the stream registers under 320 ps.
- The routed ECO of run e1. Its placement change and repairs are scripted and deterministic, but
  detailed routing of the change stopped twice on a pin without an access point (DRT-1231) and
  once for lack of memory. The next attempt must run alone on the machine.
- The end of sign-off run s2 and its record, `runs/signoff.csv`.
- The hand-off views and a sign-off run on the ECO's database.
- Two mutants survive within the bars. One is equivalent: at stride 1 the changed constant makes
  `reach_rows` one larger, and it is never below the input rows either way, so `rows_used` is the
  same for every register value (a scratch script checked all 8,192). The other makes the project unit read
  the residual memory about every other cycle, which changes no port (every run matches the RTL
  cycle for cycle). Only a check inside the design would see it, which the bench rules out.
- A white-box probe saw the residual fetch read one word past a block's end when `pad_bottom` is
  0, from a slot that the load unit did not write for that block. The word is never used, but the read is not in the
  plan's count of memory accesses.
- The bench has the most runs that sign-off takes (12), so a new case must join an existing run.
- LANES stays at 4 although 2 would come nearer the 50,000-cell estimate, because 2 lanes would
  take about 594 cycles per pixel against the 310 limit (see the plan, section Lane count).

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
| `signoff/` | Sign-off configuration, locked limits, IR feed points and the pending list |
| `doc/` | Interface specification, plan, integration notes and design review |
| `runs/` | Table of runs, a record of each run that decided something, and the sign-off figures |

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
| `make cts`, `make route` | Clock tree, then routing and fill, into `build/flow/back/` |
| `make eco`, `make trim` | The ECO on the routed database, then the stream trim that writes `build/irb/final/` |
| `make gds`, `make views` | GDS and the hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make fourstate`, `make scan-shift`, `make back-checks` | The project's own checks |
| `make ci` | Everything that CI runs |
| `make signoff` | The whole flow to GDS, the project's checks and a full `signoff run` |

`build/` is not committed. Every stage restarts when the content of its inputs changes, so a new
checkout over a kept build folder rebuilds nothing that is current. The detailed router needs
about 33 GB, so it must not share a 48 GB machine with a sign-off run.

## Tools

The flow needs the installed OpenROAD, Yosys (with `read_slang`), OpenSTA, KLayout, Verilator and
Icarus, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7` with its fakeram macros, and the
`signoff` command, which is the project's sign-off and is used as installed.
