# Bonette-IRB

Bonette-IRB is a fused inverted-residual block engine for a phone NPU. It computes one
MobileNetV2-style block per pass (1x1 expand, ReLU6, 3x3 depthwise at stride 1 or 2, ReLU6, 1x1
project, residual) in int8 with int32 accumulation, streaming rows through three arrays of four
lanes and a four-slot line buffer. It is hardened as one flat ASAP7 macro, `irb_top`, with eight
SRAM macros, a 1.125 GHz core clock and a 200 MHz APB clock, so that an NPU can place four copies
untouched.

![Final layout of run e2](doc/irb_layout.png)

The picture shows the cells of the final database of run e2, with fill and decap left out (drawn by
`flow/picture.tcl` and `flow/picture.py`): the eight macros along the north edge in face-to-face
pairs, flops in orange, logic in blue and buffers in green in the band below them, the streams'
pins on the south edge and APB, clocks, resets and scan on the west edge.

**Status: not signed off.** The RTL is frozen and the block is routed, repaired by a routed ECO and
trimmed (run e2). The whole sign-off run s3 on that database ends SIGNOFF OPEN: every check passes
but two, and both of those misses are in `signoff/pending`. Three data pins are over the 320 ps slew
limit (worst 393.6 ps), and five stream port registers lie up to 2.1 ps beyond sign-off's port-skew
bound at SS. Setup, hold, clock-pin slew, port buffers, IR drop, DRC, LVS, equivalence and the
gate-level bench pass, and so do the project's checks, the stream-latency rule among them.

**RTL freeze.** The RTL is frozen at commit `ebf171e`. Later RTL changes need a reason from a
report, a review or a failing test. The outline, sized at 54% utilization from the scan netlist of
the frozen RTL (run r6), is a 1.4:1 rectangle with its long side south:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die | 243.594 um | 175.230 um | 42,685.0 um2 |
| Core | 239.274 um | 170.910 um | 40,894.3 um2 |

## Targets and results

Figures come from the RTL of commit `ebf171e` and the scripts of commit `1e22f25`, and each names
the run that made it. `flow/eco.tcl` has changed since (see the open items), so `make` now builds
the database of run e3, not that of run e2. Runs are recorded in `runs/`, and `runs/signoff.csv`
holds the figures of sign-off run s3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 310 cycles per output pixel | 297 (304,110 cycles for 1,024 pixels) | s3, CI |
| Expanded-channel lanes | 2, 4 or 8 | 4 | s3 |
| Bench | every run passes, bit-exact | 12 of 12 runs pass | s3, CI |
| Coverage | 90% of lines and branches | 100% and 100% | s3, CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | s3, CI |
| Gate-level bench | passes on the synthesized and final netlists | 24 of 24 items | s3 |
| Core clock at SS, setup | 889 ps, slack at least 0 | +7.4 ps, met in every mode and corner | s3 |
| Hold at SS, TT and FF | slack at least 0 | +20.4 ps at SS, +12.2 ps at TT, +0.05 ps at FF | s3 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 3 pins over the 320 ps slew limit, worst 393.6 ps at SS (open) | s3 |
| Port buffers | a buffer at every port that switches | met | s3 |
| Clock-pin slew at TT | at most 60 ps | 45.9 ps | s3 |
| Port skew | within 5% of the period of the mean arrival | 46.5 ps against 44.45 ps at SS (open); 39.9 ps at TT, 38.0 ps at FF | s3 |
| Core clock insertion at SS | at most 350 ps | 321.7 to 338.7 ps to stream registers, 282.2 to 290.7 ps to macros, every sink within 350 ps (extracted) | e2 |
| Stream port registers | 320 to 350 ps (stream-latency rule) | 321.7 to 338.7 ps | e2 |
| Cells | about 50,000 (estimate), at most 100,000 | 79,287 synthesized, 84,224 placed in the final database (sign-off's count) | s3 |
| Utilization | 54% at the floorplan | 53.97% at the floorplan, 55.52% final | r6, s3 |
| SLVT share | at most 35% of cells | 0.76% | e2 |
| Routing | no violation, nothing above M7 | 0 violations, 546,838 um of wire on M2 to M7 | e2, s3 |
| Static IR drop | 2% for the block | VDD 5.25 mV (0.83%), VSS 4.38 mV (0.70%), sources at the M8 crossings | s3 |
| Power at SS, workload | recorded | 79.04 mW, 2.12 mW of it leakage | s3 |
| DRC, LVS, antennas | clean | DRC passes (90 of 450 windows drawn), LVS passes, the kit has no antenna rules | s3 |
| Scan | 16 chains, every flop on a chain | 12,387 flops, shift simulation passes on the final netlist | e2 (`scripts/scan_shift.sh`) |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | e2 |

## What is closed and what is open

Closed: the specification, reference model and cases; the RTL at full size, now frozen; the
testbench with all twelve runs, coverage and mutants; the constraints by mode; the flow from
synthesis through scan, placement, the clock tree, routing, the routed ECO, the flavour trim, fill,
GDS and hand-off views; the CI flow and its floorplan and scan check; the scan shift and four-state
checks, each seen to fail on a bad input; static IR drop at the M8 crossing points; DRC and LVS;
setup and hold in every mode and corner; the stream-latency rule; clock-pin slew and port buffers.

Open:

- The two misses in `signoff/pending`:
  - Slew at three pins. Two are D pins of constant flops in two requantizers
    (`u_expand.u_requant.raised[7]`, `half_step[31]`): synthesis maps every constant to one tie
    cell (`hilomap -singleton`), and no later stage splits it, so one TIELO drives ten loads across
    the block over long wires. The third is the scan-enable pin of `u_load`'s clock gate, about
    120 um from the buffer that drives it. A flavour cannot mend a wire. Since run s3,
    `flow/eco.tcl` gives each constant load a tie cell of its own (`repair_tie_fanout`) and puts
    a buffer halfway along any branch whose far pins come over 300 ps. Run e3 of that ECO was stopped
    at the start of detailed routing, for lack of time, so its effect is not yet measured.
  - Port skew at SS: the five stream registers behind the ECO's delay buffer on clock leaf 0
    (`u_load.write_data[1]`, `[64]`, `[65]`, `[66]`, `[72]`) lie at 337.2 to 338.7 ps against a
    bound of 336.6 ps (the mean 292.2 ps plus 5% of the period). The buffer and the leaf driver
    above it are already SLVT. The next routed ECO moves these registers onto a nearby stream leaf
    that lies inside the window, or gives them a smaller delay buffer.
- Each routed ECO costs a full detailed route (about 100 minutes and 33 GB on 8 threads), so the
  router must run alone on a 48 GB machine.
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
| `make eco`, `make trim` | The ECO on the routed database, then the flavour trim that writes `build/irb/final/` |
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
