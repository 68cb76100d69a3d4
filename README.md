# Bonette-IRB

Bonette-IRB is a fused inverted-residual block engine for a phone NPU. It computes one
MobileNetV2-style block per pass (1x1 expand, ReLU6, 3x3 depthwise at stride 1 or 2, ReLU6, 1x1
project, residual) in int8 with int32 accumulation, streaming rows through three arrays of four
lanes and a four-slot line buffer. It is hardened as one flat ASAP7 macro, `irb_top`, with eight
SRAM macros, a 1.125 GHz core clock and a 200 MHz APB clock, so that an NPU can place four copies
untouched.

![Final layout of run r11, releases 1.3 and 1.4](doc/irb_layout.png)

The picture shows the cells of the final database of run r11, which the release run rel5 rebuilt
from synthesis to the same picture byte for byte, with fill and decap left out (drawn by
`flow/picture.tcl` and `flow/picture.py`): the eight macros along the north edge in face-to-face pairs, flops in orange, logic in blue and buffers
in green in the band below them, the streams' pins on the south edge and APB, clocks, resets and
scan on the west edge.

**Status: release 1.4, signed off.** Release 1.4 is the commit that records the release run rel5
(`runs/rel5_release_run.rst`), which ran `make signoff RELEASE=1` on commit `108b87a` from an empty
build folder and ended SIGNOFF PASS under the release bars with `signoff/pending` empty. Release 1.4
changes no RTL, constraint or flow script: its bench holds every block run whole after a core reset
to the pace, in core cycles, of the same block after the first reset, a check that fails on a
depthwise unit whose tap claim count survives a restart. Every figure below is that of run r11 (the
flow, rebuilt from synthesis), sign-off run s7 on its database (`signoff run --record`, SIGNOFF
PASS, whose figures `runs/signoff.csv` holds) and the release run rel5, which rebuilt the block and
repeated them. Release 1.3 is commit `80d6701`, run from `e28c490`. Release 1.3 mends two
faults of the RTL: a weight or parameter header whose `START + COUNT` is 512 or more sets
`HDR_ERR` and is discarded (the sum is taken in 10 bits), and the pacing assertion in `irb_top`
holds for every legal block. Its routed ECO holds every register clock pin under 350 ps as well as
under sign-off's slew bound. Release 1.2 is commit `bb45538`, run from `75eb00f`; release 1.1 is
commit `c43a877`, run from `aa63703`; release 1.0 is commit `fdd1109`, run from `7cdcacd`. The
repository carries no release tags.

**RTL freeze.** The RTL is frozen at commit `0288c16`. Later RTL changes need a reason from a
report, a review or a failing test. The outline was sized at RTL freeze at 54% utilization from the
scan netlist (run r6), and the die that the NPU places is a 1.4:1 rectangle with its long side
south:

| Outline | 1.4:1, long side south, 42,980 to 42,995 um2 | 245.322 x 175.230 um, 42,987.8 um2, 1.400:1 | r11, s7 |
|---|---|---|---|
| Die (LEF SIZE) | 245.322 um | 175.230 um | 42,987.8 um2 |
| Core | 239.274 um | 170.910 um | 40,894.3 um2 |

## Targets and results

Figures come from run r11 (the flow: the RTL of commit `0288c16` and the scripts of commit
`8938722`, built from synthesis), from sign-off run s7 on its final database and from the release
run rel5 on commit `108b87a`, which rebuilt the block from synthesis with the same scripts and ran
the project's checks, the hand-off check and `signoff run --release` with the bench of that commit,
with the same figures. Each figure names what made it: "r11" for the flow or a project check of run
r11, "s7" for its sign-off run. Runs are recorded in `runs/`, and `runs/signoff.csv` holds the
figures of run s7, which the release bars compared with run rel5's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 310 cycles per output pixel | 297 (304,110 cycles for 1,024 pixels) | s7, rel5, CI |
| Expanded-channel lanes | 2, 4 or 8 | 4 | s7 |
| Outline | 1.4:1, long side south, 42,980 to 42,995 um2 | 245.322 x 175.230 um, 42,987.8 um2, 1.400:1 | r11, s7 |
| Bench | every run passes, bit-exact | 12 of 12 runs pass | s7, rel5, CI |
| Coverage | 90% of lines and branches | 100% and 100% | s7, rel5, CI |
| Mutants | 85% caught (26 of 30), 70% in control (14 of 20) | 28 of 30, 19 of 20 | s7, rel5, CI |
| Gate-level bench | passes on the synthesized and final netlists | 24 of 24 items | s7, rel5 |
| Equivalence | final netlist equal to the synthesized netlist and the RTL | 12,378 registers and 101 outputs proved | s7 |
| Core clock at SS, setup | 889 ps, slack at least 0 | +3.8 ps (func SS, the chip enable of `u_res`), met in every mode and corner; shift +703.4 ps at SS | s7 |
| Hold at SS, TT and FF | slack at least 0 | +12.5 ps at SS, +14.4 ps at TT, +7.1 ps at FF, in both modes | s7 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | worst slew 295.1 ps (FF) against 320 ps, worst `scan_en` load 139.0 ps (flow, SS), no pin over | s7; `make check-electrical` on r11 |
| Clock-pin slew at TT | at most 60 ps | 55.3 ps | s7 |
| Port skew | within 5% of the period of the mean arrival | 31.0 ps at SS, 28.6 ps at TT, 29.9 ps at FF (functional port registers), against 44.45 ps | s7 |
| Core clock insertion at SS | at most 350 ps | registers 292.9 to 347.9 ps, macros 301.7 to 309.9 ps (extracted) | r11 (`scripts/insertion_delay.tcl`) |
| Stream port registers | 320 to 350 ps (stream-latency rule) | 320.5 to 347.8 ps | r11 (`scripts/insertion_delay.tcl`) |
| Cells | about 50,000 (estimate), at most 100,000 | 79,249 synthesized, 84,139 in the final database (73,586 without buffers and ties) | s7 |
| Utilization | 54% at the floorplan | 53.94% at the floorplan, 55.51% final | r11 |
| SLVT share | at most 35% of cells | 0.74% | r11 |
| Routing | no violation, nothing above M7 | 0 violations, 549,231 um of wire on M2 to M7 | r11, s7 |
| Static IR drop | 2% for the block | VDD 5.27 mV (0.84%), VSS 5.68 mV (0.90%), sources at the M8 crossings (estimate, typical-only SRAM power) | s7 |
| Power at SS, workload | recorded | 78.87 mW (estimate, typical-only SRAM power) | s7 |
| DRC, LVS, antennas | clean | DRC passes (90 of 450 windows drawn), LVS passes, the kit has no antenna rules | s7 |
| Scan | 16 chains, every flop on a chain | 12,378 flops, shift simulation passes on the final netlist | r11 (`scripts/scan_shift.sh`) |
| Shift timing | every register clocked and every port and `scan_en` timed in shift | 12,378 of 12,378 registers, 8 of 8 macros and 8 of 8 clock gates clocked, 299 of 299 ports timed, `scan_en` timed to 12,386 of 12,386 SE pins (worst +1,249.3 ps setup at SS, +41.3 ps hold at FF) | r11 (`make check-coverage`) |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | r11 (`scripts/fourstate.sh`) |
| Hand-off views | LEF and Liberty models that four copies can be placed and timed from untouched | `make handoff-check` passes on the views of run r11, which equal the committed `views/` | r11, s7 |
| Timing models | every port bit within 2 ps above and 15 ps below the block's own slack, setup at SS, hold at SS and FF, functional and shift | within 0.01 ps (-0.01 to +0.01 ps) at every bit in both modes at SS and FF | r11 |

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
release 1.1, ending SIGNOFF PASS with the release bars; the scan-shift mode timed in full
(`scan_en` free and timed against both clocks, every register and clock gate clocked, a coverage
check of what each mode's constraints time, seen to fail on release 1.1's shift constraints); a
`scan_en` tree sized for routed slew, with the routed ECO repairing slew to a guard under the limit
and a slew check on the final database (`make check-electrical`, seen to fail with weak leaves);
the release run rel3 of release 1.2, ending SIGNOFF PASS with the release bars; the load unit's
header check for a `START + COUNT` of 512 or more and the pacing assertion's rule, each with a
bench test that failed on the RTL of release 1.2; a routed ECO that holds every register clock pin
under the 350 ps insertion rule as well as under sign-off's slew bound; the release run rel4 of
release 1.3, ending SIGNOFF PASS with the release bars; the pace after a core reset, held by a bench
check that fails on a depthwise tap claim count that a restart does not clear; the release run rel5
of release 1.4 from an empty build folder, ending SIGNOFF PASS with the release bars.

Open:

- Slack is thin at the corners that bind: SS setup +3.8 ps and FF hold +7.1 ps (run s7). Both are
  within sign-off's bars, but flat timing at the NPU can read hold inside a block a few ps worse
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
  up to 70.0 ps (SS) and 48.8 ps (FF) pessimistic at `apb_pclk` for one who leaves the bounds out
  (run r11's models).
- The slew guard of the routed ECO (24 ps under the kit's 320 ps) is set for the ECO's own changes,
  which it reads only on its own extraction; the flow's extraction and sign-off's gave the same
  slew at every `scan_en` load and at the worst pin of run r10; that comparison was not made
  again on run r11. Run r9's flow figures at the 38 pins that sign-off run s5 failed were not
  recorded and can no longer be read (its database was lost with its machine). Some `scan_en`
  leaves drive only a few loads, where the span bound cut a register group's edge (370 leaves, 1
  to 40 loads, in run r11).
- The routed ECO leaves a register's slow clock edge on its leaf up to 62 ps at SS where a buffer
  beside it would take the register past 350 ps, relying on TT slew being at most 0.96 of SS slew
  (measured on run r11's routed leaves only) to stay under sign-off's 60 ps at TT. Run s7 read
  55.3 ps at TT at the slowest pin (`u_load.write_data[112]`); 23 register clock pins are over
  55 ps at SS in run r11. The margin of that ratio was not measured on any other run.
- `make handoff-faults` takes the models of release 1.0 from the repository's history (commit
  `fdd1109`), and `make coverage-faults` the shift constraints of release 1.1 (commit `aa63703`),
  so neither can run in a checkout without history.
- The port budgets count from a reference register's arrival (`at_mean_arrival`), and OpenSTA takes
  that arrival on the data path's side: late for a `-max` delay and early for a `-min` delay. At
  the inputs that is the pessimistic side of the launch, but at the outputs it puts the NPU's
  capture as late as possible for setup and as early as possible for hold, 46.5 ps (SS) and
  29.8 ps (FF) more lenient than taking the other side. The block's constraints and the hand-off
  check's NPU context both count so, which is why the models match the block; the models'
  clock-to-output arcs themselves are late and early as they should be, and the stream outputs keep
  234.9 ps of setup and 100.9 ps of hold slack at SS in that context (run r11). Left as it stands,
  since the constraints are frozen.
- The incremental route of the ECO still visits every worker in its first two passes (29 and 27
  minutes of its 61 in run r7, 25 and 24 of its 54 in run rel1, with the same result). The cause
  given for the DRT-1231 stops of run e1 (a wire cut on its own pin at a worker's edge) fits what
  was seen but is not proven, because no run left the 10 such nets of runs r7 and rel1 out.
- Three mutants survive within the bars, two of 30 and one of 20 in control logic. One is equivalent: at stride 1 the changed constant makes
  `reach_rows` one larger, and it is never below the input rows either way, so `rows_used` is the
  same for every register value (a scratch script checked all 8,192). The other holds the residual
  fetch condition at `rtl/irb_project.sv:146` at 1, so that the project unit reads the residual
  memory about every other cycle even with the residual off (4,096 reads against 84,047 on the
  workload). It changes nothing that the interface constrains: results, `res_valid`, `irq`, APB,
  throughput (297 cycles per pixel, 304,110 cycles on both) and block completion are identical over
  1,015 pairs of runs (the 12 bench runs, 432 residual shapes and 567 one-column shapes under 27
  traffic patterns). Only `ld_ready` edges move, by 1 or 2 cycles, in 79 of the one-column residual
  blocks held back by `res_ready`, and the interface leaves `ld_ready` timing free. No test from the
  specification can see it. The third (control) holds `valid4` at 1 where the expand unit zeroes
  `sum5` between groups, so that idle cycles add their partial sums into the accumulator. The
  accumulator is loaded with the bias at a group's first input and read at its last, and no idle
  cycle falls between the two, so no result changes; two assertions of that held in a scratch copy
  over the twelve bench runs and 18 more 32-128-32 blocks (run r11's record), which is a simulation
  and not a proof.
- The bench compares the pace of a block after a core reset with the pace after the first reset,
  but not the pace after an abort (a header error in a running block, in `regs_errors`), which has
  no block from the first reset with the same load sequence to compare with. No restart in any run
  meets a depthwise bias claim in flight, so a bias claim count left without its restart (on a
  scratch copy) passes all twelve runs (run rel5's record); the scale claim count, left the same
  way, fails the pace check.
- A white-box probe saw the residual fetch read one word past a block's end when `pad_bottom` is
  0, from a slot that the load unit did not write for that block. The word is never used, but the
  read is not in the plan's count of memory accesses.
- The bench has the most runs that sign-off takes (12), so a new case must join an existing run.
- LANES stays at 4 although 2 would come nearer the 50,000-cell estimate, because 2 lanes would
  take about 594 cycles per pixel against the 310 limit (see the plan, section Lane count).

## Release 1.4

Release 1.4 is the commit that records the release run rel5. Its database, views and figures are
those of run r11 and its sign-off run s7, rebuilt by rel5: `make signoff RELEASE=1 THREADS=8
SIGNOFF_JOBS=12` in a clean clone of commit `108b87a` with an empty build folder, 2 h 24 min 51 s,
ending SIGNOFF PASS under the release bars with `signoff/pending` empty (30 passed, `record` 17 of
17, `rebuilt` 13 of 13). The rebuilt views equal the committed `views/` byte for byte, and so does
the layout picture. Between commit `108b87a` and release 1.4 only the README, `doc/` and `runs/`
changed. The run record is `runs/rel5_release_run.rst`.

What changed from release 1.3:

- Bench (commit `108b87a`): the `core_reset` run runs `s1_nores` and `smallest_a` whole after the
  first reset and holds each block run whole after a later core reset to the same count of core
  cycles from its first load beat to its last result beat (30,563 and 585 cycles in run rel5, at RTL
  and in all eight gate-level runs). The check fails on a depthwise unit whose tap claim count keeps
  its value through a restart (32,058 cycles against 30,563), which the rest of the bench passes
  with bit-exact results.
- No RTL, constraint, flow script or view changed.

Open in release 1.4: what was open in release 1.3 (below), and the pace after an abort and a
depthwise bias claim count that no restart of the bench meets in flight, both listed under "What is
closed and what is open" above.

## Release 1.3

Release 1.3 is the commit that records the release run rel4. Its database, views and figures are
those of run r11 and its sign-off run s7; the release run rel4 ran `make signoff RELEASE=1
THREADS=8 SIGNOFF_JOBS=12` in a clean clone of commit `e28c490` over a copy of run r11's build
folder, and ended SIGNOFF PASS under the release bars with `signoff/pending` empty. Between commit
`e28c490` and release 1.3 only the README, `doc/` and `runs/` changed. The run record is
`runs/r11_header_and_pacing_mends.rst`.

What changed from release 1.2:

- RTL (commit `0288c16`): the load unit takes a weight or parameter header's `START + COUNT` in
  10 bits, so that a sum of 512 or more sets `HDR_ERR` and its beats are discarded, where it had
  wrapped and written the memory. Depthwise counts a pixel as lacking rows whatever else it also
  waits for, so that the pacing assertion in `irb_top` holds for every legal block. The second
  change is read only by assertions and leaves the netlist as it was; the first changes it.
- Bench: `header_errors` sends one oversized header of each weight kind, and `s1_nores` runs a
  32-128-32 block of 4 x 3 pixels with every pad and no residual; both failed on the RTL of
  release 1.2.
- Routed ECO (commits `4b8fb45` and `8938722`): tree buffers above late or slow registers are
  upsized, and a slow register edge gets a buffer beside it only where that keeps the register
  under 350 ps; a later edge stays on its leaf up to 62 ps at SS.
- Documents: the interface states the APB reset window as the bridge has it, and eleven points of
  behaviour that it had left to guess; the integration notes give `scan_en`'s shift exceptions as
  bounds and hold false paths.

Open in release 1.3, each listed under "What is closed and what is open" above: slack is thin at
SS setup (+3.8 ps) and FF hold (+7.1 ps); the first two passes of the ECO's incremental route still
visit every worker; three mutants survive; the residual fetch reads one word past a block's end
when `pad_bottom` is 0; slow clock edges left on their leaf rely on a TT-to-SS slew ratio measured
on one run; the models were read only by OpenSTA, one corner a session; the output budgets take the
reference register's arrival on the lenient side of the NPU's capture; and `scan_en`'s one arc per
clock is pessimistic for a reader who leaves out the block's bounds.

## Release 1.2

Release 1.2 is the commit that records the release run rel3. Its database, views and figures are
those of run r10 and its sign-off run s6; the release run rel3 ran `make signoff RELEASE=1
THREADS=8 SIGNOFF_JOBS=12` in a clean clone of commit `75eb00f` over a copy of run r10's build
folder, and ended SIGNOFF PASS under the release bars with `signoff/pending` empty. The run record
is `runs/r10_release_1_2.rst`.

What changed from release 1.1:

- Shift constraints: `scan_en` is free in shift and timed against both clocks, with each pairing
  with the other clock bounded to one shift period. Every register, macro and clock gate is clocked
  in shift (478 of 12,378 registers and 0 of 8 gates before), and 299 of 299 ports are timed (210
  of 298 before).
- The `scan_en` tree: placement builds leaf, branch and trunk buffers, each leaf bounded to 40
  loads and a 24 um box half-perimeter (373 leaves, 45 branches, 9 trunks in run r10). The routed
  ECO repairs slew to a 296 ps guard with `scan_en` free, and the ECO and final stages print the
  worst slew and capacitance with their pins. Worst `scan_en` load slew 134.4 ps at SS in both the
  flow and sign-off, against 340.9 ps in sign-off run s5 of the grid-cut tree.
- Models: the shift models carry `scan_en`'s arcs against both clocks, one arc per clock chosen so
  that the worse of the clocked and the bounded check gives the block's worst slack.
- Checks: `make check-coverage` counts what each mode's constraints time and fails on anything left
  out (`make coverage-faults` fails release 1.1's shift constraints); `make check-electrical`
  holds every pin to the slew guard (`make electrical-faults` fails weak leaves).

Open in release 1.2, each listed under "What is closed and what is open" above: slack is thin at SS
setup (+0.2 ps) and FF hold (+2.1 ps); the first two passes of the ECO's incremental route still
visit every worker; two mutants survive; the RTL assertion on the sustained shape fires on legal
one-column shapes; the residual fetch reads one word past a block's end when `pad_bottom` is 0; the
models were read only by OpenSTA, one corner a session; the output budgets take the reference
register's arrival on the lenient side of the NPU's capture; and `scan_en`'s one arc per clock is
pessimistic for a reader who leaves out the block's bounds.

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
| `make check-electrical`, `make electrical-faults` | Slew and capacitance of every pin of the final database at SS against the flow's slew guard (in `back-checks`); the same with every `scan_en` leaf swapped to BUFx2, which must fail it |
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
hand-off check 4.3 min and the sign-off step 31.3 min. Machines of the same kind differ in speed: on
the machine of run r10, `make gds THREADS=8` from the placement stage took 3 h 23 min (detailed
routes 80 and 40 minutes) and a whole sign-off run 33 minutes at `-j 10`, against 1 h 30 min to GDS
from synthesis for run r9 on another. On the machine of run r11, synthesis to the end of detailed
routing took 67 minutes (detailed route 40), the ECO, trim, GDS and views 37 minutes (peak 33.3 GB),
a whole sign-off run 16 min 50 s at `-j 10`, and the release run rel4 over a copy of that build
folder 20 min 7 s (peak 12.9 GB). On the machine of the release run rel5, `make signoff RELEASE=1`
from an empty build folder took 2 h 24 min 51 s (detailed route 42.5 min, routed ECO 32.3 min,
sign-off step 14.0 min at `SIGNOFF_JOBS=12`, peak 33.9 GB).

## Tools

The flow needs the installed OpenROAD, Yosys (with `read_slang`), OpenSTA, KLayout, Verilator and
Icarus, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7` with its fakeram macros, and the
`signoff` command, which is the project's sign-off and is used as installed.
