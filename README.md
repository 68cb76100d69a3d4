# Bonette-IRB

Bonette-IRB is a fused inverted-residual block engine for a phone NPU. It computes one
MobileNetV2-style block per pass (1x1 expand, ReLU6, 3x3 depthwise at stride 1 or 2, ReLU6, 1x1
project, residual) in int8 with int32 accumulation, streaming rows through three arrays of four
lanes and a four-slot line buffer. It is hardened as one flat ASAP7 macro, `irb_top`, with eight
SRAM macros, a 1.125 GHz core clock and a 200 MHz APB clock, so that an NPU can place four copies
untouched.

![Final layout of the release run rel1](doc/irb_layout.png)

The picture shows the cells of the final database of the release run rel1, with fill and decap
left out (drawn by `flow/picture.tcl` and `flow/picture.py`): the eight macros along the north edge
in face-to-face pairs, flops in orange, logic in blue and buffers in green in the band below them,
the streams' pins on the south edge and APB, clocks, resets and scan on the west edge.

**Status: release 1.0, signed off.** The release run rel1, one `make signoff RELEASE=1` from a
clean checkout of commit `7cdcacd` with an empty build folder, built the block from synthesis to GDS
and views and ended with `signoff run signoff/irb.toml --release` at SIGNOFF PASS, with
`signoff/pending` empty; the project's checks and the hand-off check passed in the same run. It
repeated run r7 exactly: every stage database is byte for byte that of run r7, and every figure of
sign-off run s4 came out the same (see the section Release 1.0 below). The commit is tagged `v1.0`.

**RTL freeze.** The RTL is frozen at commit `ebf171e`. Later RTL changes need a reason from a
report, a review or a failing test. The outline was sized at RTL freeze at 54% utilization from the
scan netlist (run r6), and the die that the NPU places is a 1.4:1 rectangle with its long side
south:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die (LEF SIZE) | 245.322 um | 175.230 um | 42,987.8 um2 |
| Core | 239.274 um | 170.910 um | 40,894.3 um2 |

## Targets and results

Figures come from the release run rel1: the RTL of commit `ebf171e` and the scripts, views and
feed points of commit `7cdcacd`, built by one `make signoff RELEASE=1`. Each names the part of the
run that made it: "rel1" for the flow and the project's checks, "rel1 sign-off" for its
`signoff run --release`. Every figure equals that of run r7 (the flow) and sign-off run s4 (its
sign-off) on the same scripts. Runs are recorded in `runs/`, and `runs/signoff.csv` holds the
figures of run s4, which the release bars compared with run rel1's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 310 cycles per output pixel | 297 (304,110 cycles for 1,024 pixels) | rel1 sign-off, CI |
| Expanded-channel lanes | 2, 4 or 8 | 4 | rel1 sign-off |
| Outline | 1.4:1, long side south, 42,980 to 42,995 um2 | 245.322 x 175.230 um, 42,987.8 um2, 1.400:1 | rel1, rel1 sign-off |
| Bench | every run passes, bit-exact | 12 of 12 runs pass | rel1 sign-off, CI |
| Coverage | 90% of lines and branches | 100% and 100% | rel1 sign-off, CI |
| Mutants | 85% caught (26 of 30), 70% in control (14 of 20) | 28 of 30, 20 of 20 | rel1 sign-off, CI |
| Gate-level bench | passes on the synthesized and final netlists | 24 of 24 items | rel1 sign-off |
| Equivalence | final netlist equal to the synthesized netlist and the RTL | 12,378 registers and 101 outputs proved | rel1 sign-off |
| Core clock at SS, setup | 889 ps, slack at least 0 | +1.4 ps, met in every mode and corner | rel1 sign-off |
| Hold at SS, TT and FF | slack at least 0 | +14.1 ps at SS, +15.9 ps at TT, +3.4 ps at FF | rel1 sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | worst slew 298.2 ps against 320 ps, no pin over | rel1 sign-off |
| Clock-pin slew at TT | at most 60 ps | 47.8 ps | rel1 sign-off |
| Port skew | within 5% of the period of the mean arrival | 35.5 ps at SS, 26.6 ps at TT, 23.3 ps at FF, against 44.45 ps | rel1 sign-off |
| Core clock insertion at SS | at most 350 ps | registers 275.5 to 348.0 ps, macros 301.7 to 310.8 ps (extracted) | rel1 (`scripts/insertion_delay.tcl`) |
| Stream port registers | 320 to 350 ps (stream-latency rule) | 322.2 to 348.0 ps | rel1 (`scripts/insertion_delay.tcl`) |
| Cells | about 50,000 (estimate), at most 100,000 | 79,043 synthesized, 84,212 in the final database (73,357 without buffers and ties) | rel1 sign-off |
| Utilization | 54% at the floorplan | 53.88% at the floorplan, 55.49% final | rel1 |
| SLVT share | at most 35% of cells | 0.75% | rel1 |
| Routing | no violation, nothing above M7 | 0 violations, 548,910 um of wire on M2 to M7 | rel1, rel1 sign-off |
| Static IR drop | 2% for the block | VDD 5.94 mV (0.94%), VSS 5.53 mV (0.88%), sources at the M8 crossings (estimate, typical-only SRAM power) | rel1 sign-off |
| Power at SS, workload | recorded | 78.92 mW (estimate, typical-only SRAM power) | rel1 sign-off |
| DRC, LVS, antennas | clean | DRC passes (90 of 450 windows drawn), LVS passes, the kit has no antenna rules | rel1 sign-off |
| Scan | 16 chains, every flop on a chain | 12,378 flops, shift simulation passes on the final netlist | rel1 (`scripts/scan_shift.sh`) |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | rel1 (`scripts/fourstate.sh`) |
| Hand-off views | LEF, SS and FF Liberty that four copies can be placed from untouched | `scripts/handoff_check.tcl` passes on the views of run rel1, which match the committed `views/` | rel1 |

## What is closed and what is open

Closed: the specification, reference model and cases; the RTL at full size, now frozen; the
testbench with all twelve runs, coverage and mutants; the constraints by mode; the flow from
synthesis through scan, placement, the clock tree, routing, the routed ECO with incremental routing,
the flavour trim, fill, GDS and hand-off views; the CI flow and its floorplan and scan check; the
scan shift, four-state and hand-off checks, each seen to fail on a bad input; the 1.4:1 die; every
miss of run e2 fixed at the stage that causes it (tie cells and constant flops at synthesis, scan
port buffers at stitching, slew margin at placement, the stream window in the clock tree, hold
margin before routing); static IR drop at the M8 crossing points; DRC and LVS; setup and hold in
every mode and corner; the stream-latency rule, clock-pin slew, port buffers and port skew; the
release run rel1, one `make signoff RELEASE=1` from a clean checkout, ending SIGNOFF PASS with the
release bars.

Open:

- Slack is thin at the corners that bind: SS setup +1.4 ps and FF hold +3.4 ps (runs s4 and
  rel1). Both are within sign-off's bars, but flat timing at the NPU can read hold inside a block a few ps worse
  than the block alone, so the NPU's flat timing must confirm FF hold at the block's scan and
  input paths.
- The Liberty models in `views/` leave out the on-chip variation that the block's own timing
  carries, so they show +3.3 to +62.4 ps more slack than the block has, most at the stream inputs
  at SS (hand-off check on the views of run r7, which run rel1 rebuilt byte for byte,
  `runs/h1_handoff_check.rst`). An NPU that times the block from them must keep that margin
  itself or time the block flat.
- The incremental route of the ECO still visits every worker in its first two passes (29 and 27
  minutes of its 61 in run r7, 25 and 24 of its 54 in run rel1, with the same result). The cause
  given for the DRT-1231 stops of run e1 (a wire cut on its own pin at a worker's edge) fits what
  was seen but is not proven, because no run left the 10 such nets of runs r7 and rel1 out.
- Two mutants survive within the bars. One is equivalent: at stride 1 the changed constant makes
  `reach_rows` one larger, and it is never below the input rows either way, so `rows_used` is the
  same for every register value (a scratch script checked all 8,192). The other holds the residual
  fetch condition at `rtl/irb_project.sv:146` at 1, so that the project unit reads the residual
  memory about every other cycle even with the residual off (4,096 reads against 84,047 on the
  workload). It changes nothing that the interface constrains: results, `res_valid`, `irq`, APB,
  throughput (297 cycles per pixel, 304,110 cycles on both) and block completion are identical over
  1,015 pairs of runs (the 12 bench runs, 432 residual shapes and 567 one-column shapes under 27
  traffic patterns). Only `ld_ready` edges move, by 1 or 2 cycles, in 79 of the one-column residual
  blocks held back by `res_ready`, and the interface leaves `ld_ready` timing free. No test from the
  specification can see it.
- The RTL assertion in `rtl/irb_top.sv` that in the sustained shape project waits for depthwise
  only on a pixel that depthwise could not start for lack of rows fires on the frozen RTL for legal
  32-128-32 blocks with one output column (2x13 with `pad_left` and `pad_top`, 2x14 with
  `pad_left`, `pad_top` and `pad_bottom`, 1x11 with `pad_left`, `pad_right` and `pad_top`), at about
  1,110 ns. Results are correct; the assertion states a performance property that those shapes do
  not have, and the bench does not run them.
- A white-box probe saw the residual fetch read one word past a block's end when `pad_bottom` is
  0, from a slot that the load unit did not write for that block. The word is never used, but the
  read is not in the plan's count of memory accesses.
- The bench has the most runs that sign-off takes (12), so a new case must join an existing run.
- LANES stays at 4 although 2 would come nearer the 50,000-cell estimate, because 2 lanes would
  take about 594 cycles per pixel against the 310 limit (see the plan, section Lane count).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout, views and figures come from the release run
rel1: `make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=12` in a clean clone of commit `7cdcacd` with
an empty build folder, alone on the machine, in 4 h 45 min 44 s of wall time with a peak of
35.3 GB (the ECO's detailed route). That one command built the block from synthesis to GDS and the
hand-off views, ran the project's checks and the hand-off check, and ended with
`signoff run signoff/irb.toml --release`, whose verdict was SIGNOFF PASS with `signoff/pending`
empty. Every stage database is byte for byte that of run r7, the rebuilt views equal the committed
`views/`, and no figure differs from sign-off run s4 (the release bars' record check passed 17 of
17). Between commit `7cdcacd` and the tagged commit only documents and run records changed. The run
record is `runs/rel1_release_run.rst`.

Signed off by run rel1: the function (bench, coverage, mutants, gate-level bench, equivalence with
the RTL), setup and hold in both modes at SS, TT and FF, the electrical limits, clock-pin slew and
port skew, routing, DRC (on 90 of the die's 450 windows, as sign-off draws them) and LVS, static IR
drop at the M8 crossings, power, the outline and the goals, and the rebuilt views. The kit has no
antenna rules, so no antenna check ran.

Open in release 1.0, each listed under "What is closed and what is open" above: the Liberty models
leave out the on-chip variation (+3.3 to +62.4 ps against the block's own timing); slack is thin at
SS setup (+1.4 ps) and FF hold (+3.4 ps); the first two passes of the ECO's incremental route still
visit every worker; two mutants survive; the RTL assertion on the sustained shape fires on legal
one-column shapes; and the residual fetch reads one word past a block's end when `pad_bottom` is 0.
None of these is fixed in release 1.0.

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
| `scripts/` | Project checks that `signoff` does not make, and the hand-off check |
| `signoff/` | Sign-off configuration, locked limits, IR feed points and the pending list |
| `views/` | Hand-off LEF and SS and FF Liberty of the final database, written by `make views` |
| `doc/` | Interface specification, plan, integration notes and design review |
| `runs/` | Table of runs, a record of each run that decided something, and the sign-off figures |

## Building and testing

The test command is `.ci/run`. It installs what it needs and runs `make ci`: the model's
self-check and a comparison of the committed cases with the model, then side by side
`signoff run signoff/irb.toml --only lock,design,bench,coverage,mutants` and the flow through global
placement, followed by `signoff run --early` on the placed database and the floorplan and scan
check. It takes about 12 minutes.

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
| `make handoff-check` | The hand-off check of the views |
| `make ci` | Everything that CI runs |
| `make signoff` | The whole flow to GDS and views, the project's checks, the hand-off check and a full `signoff run` |
| `make signoff RELEASE=1` | The same with the release bars on the sign-off run (`--release`, into `build/signoff/release/`): the release run |

`build/` is not committed. Every stage restarts when the content of its inputs changes, so a new
checkout over a kept build folder rebuilds nothing that is current. The detailed router needs
about 33 GB, so it must not share a 48 GB machine with a sign-off run. From an empty build folder,
`make signoff` took 4 h 46 min on 8 threads in the release run rel1 (alone on the machine), 2 h 30
min of it in the two detailed routes, and its sign-off step 32.5 minutes at `SIGNOFF_JOBS=12`.

## Tools

The flow needs the installed OpenROAD, Yosys (with `read_slang`), OpenSTA, KLayout, Verilator and
Icarus, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7` with its fakeram macros, and the
`signoff` command, which is the project's sign-off and is used as installed.
