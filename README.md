# Bonette-IRB

Bonette-IRB is a fused inverted-residual block engine for a phone NPU. It computes one
MobileNetV2-style block per pass (1x1 expand, ReLU6, 3x3 depthwise at stride 1 or 2, ReLU6, 1x1
project, residual) in int8 with int32 accumulation, streaming rows through three arrays of four
lanes and a four-slot line buffer. It is hardened as one flat ASAP7 macro, `irb_top`, with eight
SRAM macros, a 1.125 GHz core clock and a 200 MHz APB clock, so that an NPU can place four copies
untouched.

![Final layout of the release runs rel1 and rel2](doc/irb_layout.png)

The picture shows the cells of the final database of the release run rel1, which the release run
rel2 reused unchanged, with fill and decap left out (drawn by `flow/picture.tcl` and
`flow/picture.py`): the eight macros along the north edge in face-to-face pairs, flops in orange,
logic in blue and buffers in green in the band below them, the streams' pins on the south edge and
APB, clocks, resets and scan on the west edge.

**Status: release 1.1, signed off; the scan-shift rework of main is built but fails sign-off.**
Release 1.1 (commit `c43a877`, release run rel2) is the signed-off release, and every figure below is
its. Main has since changed the scan-shift mode: `scan_en` is free in shift and timed against both
clocks, placement builds a `scan_en` tree, and the flow times shift after the clock tree, after
routing, ahead of the routed ECO and on the final database (the plan, section Scan shift timing;
`runs/r8_shift_timing.rst`). Run r9 rebuilt that database from synthesis (the same as run r8's) and
its views (committed in `views/`), and sign-off run s5 read it (`runs/r9_rebuild_run.rst`). With
the shift constraints of main, sign-off and OpenSTA clock all 12,378 registers, the 8 macros and the
8 clock gates in shift and time all 299 ports with a path, `scan_en` included, to all 12,386 SE
pins. Run s5 passes slack in both modes (setup +11.1 ps at SS, hold +2.0 ps at FF, shift hold
+2.0 ps at FF, `scan_en` +1,245.4 ps setup at SS and +61.2 ps hold at FF), the hand-off check passes
with every port bit of both modes within 0.01 ps, and the project's checks pass; but run s5 ends
SIGNOFF FAIL on `electrical`: 38 `scan_en` pins on the tree's leaves are over the 320 ps slew limit
at SS (worst 340.9 ps). Release 1.2 is not made, and `runs/signoff.csv` is still run s4's. The
layout picture of runs r8 and r9 is `runs/r8_final_cells.png`. Release 1.1 is commit `c43a877`, run
from `aa63703`; release 1.0 is commit `fdd1109`, run from `7cdcacd`. The repository carries no
release tags.

**RTL freeze.** The RTL is frozen at commit `ebf171e`. Later RTL changes need a reason from a
report, a review or a failing test. The outline was sized at RTL freeze at 54% utilization from the
scan netlist (run r6), and the die that the NPU places is a 1.4:1 rectangle with its long side
south:

| Outline | Width | Height | Area |
|---|---|---|---|
| Die (LEF SIZE) | 245.322 um | 175.230 um | 42,987.8 um2 |
| Core | 239.274 um | 170.910 um | 40,894.3 um2 |

## Targets and results

Figures come from the two release runs. The layout is that of the release run rel1: the RTL of
commit `ebf171e` and the scripts and feed points of commit `7cdcacd`, built from synthesis by one
`make signoff RELEASE=1`. The release run rel2 (commit `aa63703`) reused its databases unchanged,
rebuilt the views and ran the project's checks, the hand-off check and `signoff run --release`
again. Each figure names what made it: "rel1" for the flow, "rel2" for a project or hand-off check
of run rel2, and "rel2 sign-off" for its `signoff run --release`. Every figure of the block equals
that of run r7 (the flow) and sign-off run s4 (its sign-off) on the same database. Runs are recorded
in `runs/`, and `runs/signoff.csv` holds the figures of run s4, which the release bars compared with
run rel2's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 310 cycles per output pixel | 297 (304,110 cycles for 1,024 pixels) | rel2 sign-off, CI |
| Expanded-channel lanes | 2, 4 or 8 | 4 | rel2 sign-off |
| Outline | 1.4:1, long side south, 42,980 to 42,995 um2 | 245.322 x 175.230 um, 42,987.8 um2, 1.400:1 | rel1, rel2 sign-off |
| Bench | every run passes, bit-exact | 12 of 12 runs pass | rel2 sign-off, CI |
| Coverage | 90% of lines and branches | 100% and 100% | rel2 sign-off, CI |
| Mutants | 85% caught (26 of 30), 70% in control (14 of 20) | 28 of 30, 20 of 20 | rel2 sign-off, CI |
| Gate-level bench | passes on the synthesized and final netlists | 24 of 24 items | rel2 sign-off |
| Equivalence | final netlist equal to the synthesized netlist and the RTL | 12,378 registers and 101 outputs proved | rel2 sign-off |
| Core clock at SS, setup | 889 ps, slack at least 0 | +1.4 ps, met in every mode and corner | rel2 sign-off |
| Hold at SS, TT and FF | slack at least 0 | +14.1 ps at SS, +15.9 ps at TT, +3.4 ps at FF | rel2 sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | worst slew 298.2 ps against 320 ps, no pin over | rel2 sign-off |
| Clock-pin slew at TT | at most 60 ps | 47.8 ps | rel2 sign-off |
| Port skew | within 5% of the period of the mean arrival | 35.5 ps at SS, 26.6 ps at TT, 23.3 ps at FF, against 44.45 ps | rel2 sign-off |
| Core clock insertion at SS | at most 350 ps | registers 275.5 to 348.0 ps, macros 301.7 to 310.8 ps (extracted) | rel2 (`scripts/insertion_delay.tcl`) |
| Stream port registers | 320 to 350 ps (stream-latency rule) | 322.2 to 348.0 ps | rel2 (`scripts/insertion_delay.tcl`) |
| Cells | about 50,000 (estimate), at most 100,000 | 79,043 synthesized, 84,212 in the final database (73,357 without buffers and ties) | rel2 sign-off |
| Utilization | 54% at the floorplan | 53.88% at the floorplan, 55.49% final | rel1, rel2 |
| SLVT share | at most 35% of cells | 0.75% | rel2 |
| Routing | no violation, nothing above M7 | 0 violations, 548,910 um of wire on M2 to M7 | rel1, rel2 sign-off |
| Static IR drop | 2% for the block | VDD 5.94 mV (0.94%), VSS 5.53 mV (0.88%), sources at the M8 crossings (estimate, typical-only SRAM power) | rel2 sign-off |
| Power at SS, workload | recorded | 78.92 mW (estimate, typical-only SRAM power) | rel2 sign-off |
| DRC, LVS, antennas | clean | DRC passes (90 of 450 windows drawn), LVS passes, the kit has no antenna rules | rel2 sign-off |
| Scan | 16 chains, every flop on a chain | 12,378 flops, shift simulation passes on the final netlist | rel2 (`scripts/scan_shift.sh`) |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | rel2 (`scripts/fourstate.sh`) |
| Hand-off views | LEF and Liberty models that four copies can be placed and timed from untouched | `make handoff-check` passes on the views of run rel2, which equal the committed `views/` | rel2, rel2 sign-off |
| Timing models | every port bit within 2 ps above and 15 ps below the block's own slack, setup at SS, hold at SS and FF, functional and shift | within 0.01 ps (-0.01 to +0.01 ps) at every bit in both modes at SS and FF | rel2, m1 |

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
release bars; timing models of the functional and the scan-shift mode at SS and FF that carry the
block's own timing, and a hand-off check that holds every port bit of them to the block and was seen
to fail on five faulty sets of views (`make handoff-faults`, run m1); the release run rel2 of
release 1.1, ending SIGNOFF PASS with the release bars.

Open:

- Main's database (runs r8 and r9) fails sign-off on slew: 38 `scan_en` pins on leaves of the tree
  that placement builds read up to 340.9 ps at SS against 320 ps (run s5). The routed ECO's one
  buffer halfway along a slow leaf was not enough, and no stage of the flow checks data-pin slew
  after the ECO. The fix (smaller `scan_en` leaves at placement and a slew check on the final
  database) restarts the flow from placement; release 1.2 needs it, sign-off with `--record`, and
  a release run.
- On release 1.1's database, freed `scan_en` missed the shift budget by 470.35 ps (SS setup) and
  17.39 ps (FF hold); release 1.1's shift constraints held it at 1, so neither sign-off nor the
  models timed it (run m2). Sign-off's own shift sessions clocked every flop; the flow's, the
  models' and the hand-off check's sessions clocked 478 of 12,378.
- Slack is thin at the corners that bind: SS setup +1.4 ps and FF hold +3.4 ps (runs s4 and
  rel1). Both are within sign-off's bars, but flat timing at the NPU can read hold inside a block a few ps worse
  than the block alone, so the NPU's flat timing must confirm FF hold at the block's scan and
  input paths.
- The timing models were read only by OpenSTA, one corner a session, as the hand-off check reads
  them; another timer, several corners in one session and the copies in the NPU's own netlist were
  not tried. Their setup and hold arcs are scalars measured with the specification's BUFx2 edge at
  each pin, and their output tables are exact at 4 fF and follow `write_timing_model`'s slope at
  other loads (the Bonette-IRB integration notes, section What was checked).
- The flow times the shift mode in sessions of its own after the clock tree, after routing, ahead
  of the routed ECO and on the final database, but the repair after global routing, which runs in
  the same session as detailed routing, times the functional mode alone (the plan, section Scan
  shift timing).
- `scan_en` is timed against each clock, and its pairing with the other clock's registers is
  bounded to one shift period. Liberty carries one setup arc for each clock, so the shift models
  give `scan_en` one arc per clock, chosen so that the worse of the clocked and the bounded check
  gives the block's worst slack: exact for a reader who applies the block's delays and bounds, and
  up to 70.1 ps (SS) and 49.3 ps (FF) pessimistic at `apb_pclk` for one who leaves the bounds out
  (run r9's models).
- `make handoff-faults` takes the models of release 1.0 from the repository's history (commit
  `fdd1109`), and `make coverage-faults` the shift constraints of release 1.1 (commit `aa63703`),
  so neither can run in a checkout without history.
- The port budgets count from a reference register's arrival (`at_mean_arrival`), and OpenSTA takes
  that arrival on the data path's side: late for a `-max` delay and early for a `-min` delay. At
  the inputs that is the pessimistic side of the launch, but at the outputs it puts the NPU's
  capture as late as possible for setup and as early as possible for hold, 46.3 ps (SS) and
  29.2 ps (FF) more lenient than taking the other side. The block's constraints and the hand-off
  check's NPU context both count so, which is why the models match the block; the models'
  clock-to-output arcs themselves are late and early as they should be, and the stream outputs keep
  223.2 ps of setup and 115.8 ps of hold slack at SS in that context (run rel2). Left as it stands,
  since the constraints are frozen.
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

## Release 1.1

Release 1.1 is commit `c43a877`. Its views and figures come from the release run rel2:
`make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=12` in a clean clone of commit `aa63703`, with
`build/` linked to the build folder that the release run rel1 had left. Because every stage restarts
on the content of its inputs, only the views, the IR feed points, the project's checks, the hand-off
check and the sign-off step ran; every stage database up to the final one is that of run rel1, byte
for byte and untouched, in 48 min 19 s of wall time with a peak of 12.6 GB. `signoff run signoff/irb.toml --release` ended at SIGNOFF PASS
with `signoff/pending` empty, with every figure of sign-off run s4 (the record check) and the
rebuilt views equal to the committed `views/`. Between commit `aa63703` and commit `c43a877` only
documents and run records changed; the later commits that name `c43a877` here, add to its open
items and add a by-hand trial to the record of run m1 changed only this README and that record. The run record is `runs/rel2_release_run.rst`, and the change is
recorded in `runs/m1_timing_models.rst`.

What changed from release 1.0: the Liberty models. `write_timing_model` had left out the block's 5%
variation (10% on the macros), so the models of release 1.0 showed 4.2 to 92.6 ps more slack than
the block at every port, read as the hand-off check now reads them (run m1). Release 1.1 has a late
and an early model (`read_liberty -max` and `-min`) of the functional and the scan-shift mode at SS
and FF, whose arcs are read off the block's own derated paths and referred to the pins
(`flow/views.tcl`, `flow/models.tcl`, derived in the plan, section Timing models), with a clock
report beside each pair. The hand-off check times the block and the models port by port in both
modes and fails a port bit more than 2 ps above or 15 ps below the block's own slack, a bit timed on
one side only, or missing block figures; every bit came within 0.01 ps in runs m1 and rel2.
`make handoff-faults` shows it failing on the models of release 1.0, on a port made 20 ps
pessimistic, on a port without arcs, and on the two faults of release 1.0. The integration notes
say how to read the models and which derates to apply, and give the port table.

Open in release 1.1, each listed under "What is closed and what is open" above: slack is thin at SS
setup (+1.4 ps) and FF hold (+3.4 ps); the first two passes of the ECO's incremental route still
visit every worker; two mutants survive; the RTL assertion on the sustained shape fires on legal
one-column shapes; the residual fetch reads one word past a block's end when `pad_bottom` is 0; the
models were read only by OpenSTA, one corner a session; and the output budgets take the reference
register's arrival on the lenient side of the NPU's capture.

## Release 1.0

Release 1.0 is commit `fdd1109`. Its layout, views and figures come from the release run
rel1: `make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=12` in a clean clone of commit `7cdcacd` with
an empty build folder, alone on the machine, in 4 h 45 min 44 s of wall time with a peak of
35.3 GB (the ECO's detailed route). That one command built the block from synthesis to GDS and the
hand-off views, ran the project's checks and the hand-off check, and ended with
`signoff run signoff/irb.toml --release`, whose verdict was SIGNOFF PASS with `signoff/pending`
empty. Every stage database is byte for byte that of run r7, the rebuilt views equal the committed
`views/` of that commit, and no figure differs from sign-off run s4 (the release bars' record check
passed 17 of 17). Between commit `7cdcacd` and commit `fdd1109` only documents and run records
changed. The run record is `runs/rel1_release_run.rst`.

Signed off by run rel1: the function (bench, coverage, mutants, gate-level bench, equivalence with
the RTL), setup and hold in both modes at SS, TT and FF, the electrical limits, clock-pin slew and
port skew, routing, DRC (on 90 of the die's 450 windows, as sign-off draws them) and LVS, static IR
drop at the M8 crossings, power, the outline and the goals, and the rebuilt views. The kit has no
antenna rules, so no antenna check ran.

Open in release 1.0: the Liberty models left out the on-chip variation, which release 1.1 mends;
slack is thin at SS setup (+1.4 ps) and FF hold (+3.4 ps); the first two passes of the ECO's
incremental route still visit every worker; two mutants survive; the RTL assertion on the sustained
shape fires on legal one-column shapes; and the residual fetch reads one word past a block's end
when `pad_bottom` is 0.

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
| `views/` | Hand-off LEF, late and early Liberty models of the functional and shift modes at SS and FF, and their clock reports, written by `make views` |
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
| `make gds`, `make views` | GDS and the hand-off views (LEF, late and early Liberty models of both modes at SS and FF with their clock reports, netlist, SPEF, SDC) |
| `make fourstate`, `make scan-shift`, `make back-checks` | The project's own checks; `back-checks` includes `make check-coverage`, which counts what each mode's constraints time on the final database |
| `make coverage-faults` | The coverage check on the shift constraints of release 1.1, which must fail it |
| `make handoff-check` | The hand-off check of the views, the timing models held to the block port by port |
| `make handoff-faults` | The hand-off check on five faulty sets of views, each of which must fail it |
| `make ci` | Everything that CI runs |
| `make signoff` | The whole flow to GDS and views, the project's checks, the hand-off check and a full `signoff run` |
| `make signoff RELEASE=1` | The same with the release bars on the sign-off run (`--release`, into `build/signoff/release/`): the release run |

`build/` is not committed. Every stage restarts when the content of its inputs changes, so a new
checkout over a kept build folder rebuilds nothing that is current. The detailed router needs
about 33 GB, so it must not share a 48 GB machine with a sign-off run. From an empty build folder,
`make signoff` took 4 h 46 min on 8 threads in the release run rel1 (alone on the machine), 2 h 30
min of it in the two detailed routes, and its sign-off step 32.5 minutes at `SIGNOFF_JOBS=12`. Over
the build folder of run rel1, with only the views' scripts changed, `make signoff RELEASE=1` took
48 min 19 s in the release run rel2: views 4.9 min, feed points and project checks 7.8 min, the
hand-off check 4.3 min and the sign-off step 31.3 min.

## Tools

The flow needs the installed OpenROAD, Yosys (with `read_slang`), OpenSTA, KLayout, Verilator and
Icarus, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7` with its fakeram macros, and the
`signoff` command, which is the project's sign-off and is used as installed.
