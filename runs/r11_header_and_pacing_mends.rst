Run r11, sign-off run s7 and release run rel4: the header-sum and pacing mends, release 1.3
===========================================================================================

Two faults were found in the RTL of release 1.2 by simulation at the ports. A weight or parameter
header whose ``START + COUNT`` was 512 or more was taken as a good burst, because the load unit
added the 8-bit ``START`` and the 9-bit ``COUNT`` in 9 bits (``rtl/irb_load.sv``); and the pacing
assertion in ``irb_top`` failed on legal 32-128-32 blocks, because depthwise marked a pixel as
lacking rows only while it also had its parameters and a free result half
(``rtl/irb_depthwise.sv``). The first changes the netlist, so the block was laid out again. The
machine was new and the build folder of run r10 was gone, so run r11 is a new build from synthesis
with both mends (commit ``0288c16``), and with two changes to the routed ECO that this run's tree
needed (commits ``4b8fb45`` and ``8938722``). Sign-off run s7 on its final database ended
SIGNOFF PASS, and the release run rel4 repeated it under the release bars.

The RTL mends and their tests
-----------------------------

- ``hdr_fits`` takes the sum and the compare in 10 bits. The rest of the load unit's header, count
  and address arithmetic was read for sums taken too narrow: the beat count counts down in 9 bits
  from ``COUNT``, the write address advances only within a burst that fits, and the residual index
  and row sums are wide enough for their largest operands.
- ``row_short`` marks the first pixel of a row whose rows are not ready, whatever else it waits
  for, and feeds ``half_starved``; ``row_wait``, which the row-latency assertion reads, is
  unchanged. Synthesis keeps neither: ``synth.v`` of run r11 has no ``row_waited``, ``half_late``
  or ``row_short``.

Tests added to existing bench runs (the bench stays at twelve runs):

- ``header_errors``: one header of each weight kind while idle, ``START + COUNT`` of 42 + 494,
  255 + 257 and 1 + 511, each with its payload at full rate. ``STATUS`` must read 0 halfway through
  the beats, ``HDR_ERR`` must be set, and a block on the words loaded before must be bit-exact. On
  the RTL of release 1.2 it failed at the first: ``STATUS: register 00c reads 00000008, expected
  00000000`` (``BURST_OPEN``).
- ``s1_nores``: case ``pace`` (``model/gen_cases.py``, seed 1013), 32-128-32 at 4 x 3 input pixels
  with every pad and no residual, with the assertions on. On the RTL of release 1.2 the pacing
  assertion failed (``irb_top.sv:572``).

Both pass on the mended RTL, with the other runs unchanged (``signoff run --only
lock,design,bench``: 16 of 16 items, 297 cycles per pixel). A scratch copy of the bench (not
committed) ran 18 more 32-128-32 blocks with the assertions on, each a whole block checked
bit-exact: 1 x 6 with every pad, 2 x 13 with ``pad_left`` and ``pad_top``, 2 x 14 with
``pad_left``, ``pad_top`` and ``pad_bottom``, 1 x 11 with ``pad_left``, ``pad_right`` and
``pad_top``, 4 x 3 and 16 x 7 with every pad, 10 x 3 with ``pad_right`` and ``pad_top`` and 3 x 5
without pads, each with and without the residual, and 12 x 8 at stride 2 with ``pad_right`` and
``pad_top`` and 5 x 9 at stride 2 with ``pad_left`` and ``pad_bottom``. All passed on the mended
RTL; on the RTL of release 1.2 the pacing assertion failed on the first of them.

Mutants: the RTL change changed sign-off's draw. 28 of 30 are caught, with the two survivors of
release 1.2, and 19 of 20 in control logic. The new survivor (control, number 91) holds
``valid4`` at 1 in the expand unit's zeroing of ``sum5``, so that the partial sum of an idle cycle
is added to the accumulator. No test at the ports can see it: the accumulator is loaded with the
bias at each group's first input (``first5``) and read at its last (``done6``), and the pipeline
has no idle cycle between the two, since ``issue`` needs only a landed pixel inside a group. A
scratch copy of the RTL with two assertions of that (``valid4`` does not fall inside a group, and
``valid3`` has no gap after a group's first input) held in all twelve bench runs and the 18 blocks
above; the same assertion with the group's end in place of its inside failed at once, so it was
checked. That is a simulation, not a proof. The mutant is listed in the README.

Commands
--------

In the working checkout, ``build/`` linked to an empty folder, alone on the machine apart from short
bench runs and probes::

    make signoff THREADS=8 SIGNOFF_JOBS=12   05:00 to 07:05  synthesis to the views, stopped in the project checks
    make views VIEWS_RUN=r11 THREADS=8       07:07 to 07:46  ECO again (4b8fb45), trim, GDS, views
    make views VIEWS_RUN=r11 THREADS=8       08:17 to 08:54  ECO again (8938722), trim, GDS, views; 36 min 36 s, peak 33.3 GB

By stage in the first command: synthesis 1 min, floorplan and power grid 2 min, global placement
3 min, the ``scan_en`` tree and detailed placement 4 min, clock tree 7.5 min, global route and
repair 10 min, detailed route 40 min (5 passes: 21,100, 1,921, 890, 17, 0 violations). This
machine took about half the time of run r10's. Then::

    signoff run signoff/irb.toml -D flow=build/flow/main -D final=build/irb/final -j 10 --record
                                              16 min 50 s (run s7), beside:
    make -k project-checks THREADS=4; make ir-sources; make handoff-check
    make electrical-faults; make coverage-faults; make handoff-faults

The first ECO and why it was run twice more
-------------------------------------------

Run r11's tree came out of routing with some leaves longer than run r10's. The first ECO (the
scripts of release 1.2) wrote a final database with SS setup +3.8 ps and FF hold +2.2 ps, but::

    final: 448 stream port registers at 318.4 to 365.1 ps at SS
    FAIL insertion_delay: 18 pins over 350 ps, 0 of 448 stream port registers outside 320 to 350 ps

(the stream line is the flow's; the insertion check, on the second ECO's database, found 18
registers of ``u_load.entry`` at up to 375.0 ps.) A probe of the routed database before the ECO
(``10_route.odb`` with its extraction) showed the causes:

- The ECO gave a register clock pin over 55 ps of edge at SS a buffer beside it, and a stream
  register over 55 ps a delay buffer of its own. The buffer adds about 22 to 30 ps. On registers
  already late it pushed them out: 5 stream registers from 335 to 365 ps and 3 from 345 to about
  363 ps, a mixed group of 10 from 321-333 to 347-353 ps, and 3 registers of ``u_load`` from 335
  to 357 ps.
- One leaf of ``u_load.gclk`` (``clknet_leaf_10_u_load.gclk``, a BUFx12 in SLVT driving 30 loads)
  came out of routing at 339.1 to 351.5 ps, its far 15 registers at 350.0 to 351.5 ps with 62 to
  65 ps edges, already over the 350 ps rule; the buffer beside them took them to 375 ps.
- Sign-off holds clock pins to 60 ps at TT. At TT the same pins had 0.82 to 0.96 of their SS
  slew: 46.8 ps for 57.2, 55.3 for 61.8, 52.2 to 56.1 for 61.8 to 65.1, and 70.4 for 73.0 on a
  leaf of ``u_expand.gclk``.

The second ECO (commit ``4b8fb45``) left stream registers' edges to their leaf up to 65 ps at SS;
the stream registers then came to 320.5 to 347.8 ps, but the ``u_load`` leaf stayed over 350 ps.
The third (commit ``8938722``, the one recorded here):

- upsizes a BUFx12 of the tree to a BUFx16f of its flavour where it drives registers over 348 ps
  or over 55 ps of edge, and the parent of a leaf still within 2 ps of 348 ps, unless a stream
  register hangs below it (5 buffers in run r11: the leaves of ``u_expand.gclk`` 29, ``u_load.gclk``
  10, 15 and 0, and their parent ``clkbuf_1_1_0_u_load.gclk``);
- gives a slow edge a buffer beside it only where the buffer keeps the register under 348 ps, and
  leaves a later edge on its leaf up to 62 ps at SS (59.5 ps at TT at the largest ratio seen), the
  same bound for stream registers.

On the routed database before it, a probe of these steps alone took that leaf to 326.6 to 338.7 ps
with 58.5 ps edges, and the latest register of the block to 347.5 ps::

    eco: 5 clock buffers upsized
    eco: clknet_leaf_29_u_expand.gclk, 11 register clock pins over 55 ps, one buffer
    eco: clknet_leaf_10_u_load.gclk, 14 register clock pins at up to 338.7 ps with edges up to 58.5 ps, left on their leaf

Stage figures
-------------

::

    place_detail: worst slack max 9.0, min 11.0
    resize: scan_enable_leaf, 370 buffers for 12386 loads, 1 to 40 loads each (mean 33.5), box half-perimeter up to 23.9 um
    cts_repaired: ss setup WNS 2.8 ps TNS 0.0 ps, hold WNS 16.1 ps TNS 0.0 ps
    cts_repaired: ff setup WNS 194.8 ps TNS 0.0 ps, hold WNS 9.8 ps TNS 0.0 ps
    global_route: 0 overflow (18.32%); repaired: ss setup WNS 0.1 ps, ff hold WNS 10.0 ps
    route: ss setup WNS 4.0 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps
    route: ff setup WNS 182.4 ps TNS 0.0 ps, hold WNS -6.9 ps TNS -11.2 ps
    eco_start: worst slew 312.7 ps at _133527_/B, 28 pins over the 296.0 ps slew guard
    eco: 369 cells added, resized or moved, 729 nets changed, 9 cut on their own pin
    eco route: 4 passes (1,011, 166, 158, 0 violations), no DRT-1231 stop
    final: ss setup WNS 3.8 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
    final: ff setup WNS 182.3 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
    final: 448 stream port registers at 320.5 to 347.8 ps at SS
    final: 14 register clock pins over 55 ps, stream registers aside
    final: 9 stream register clock pins over 55 ps, the slowest at 61.8 ps
    final: scan_en worst load slew 139.0 ps at u_project.u_gate.u_icg/SE
    final: worst slew 295.1 ps at _127818_/B, limit 320.0 ps
    final: 0 pins over the 296.0 ps slew guard (the kit's 320.0 ps less 24.0 ps), 0 over their capacitance limit
    shift_final: ss setup WNS 703.4 ps, hold WNS 5.4 ps; ff setup WNS 794.3 ps, hold WNS 5.6 ps
    shift_final: ss scan_en worst setup 1258.0 ps at u_result.u_gate.u_icg/SE
    shift_final: ff scan_en worst hold 37.1 ps at u_load.entry[0][66]$_DFFE_PP_/SE

The ``scan_en`` tree: 370 leaves (1 to 40 loads, 33.5 on average), 42 branches and 9 trunks, against
373, 45 and 9 in run r10.

Checks on run r11
-----------------

- Insertion delay: registers 292.9 to 347.9 ps (mean 316.8 ps), stream port registers 320.5 to
  347.8 ps, macros 301.7 to 309.9 ps (PASS). Utilization 55.51%, SLVT 0.74% (PASS). Scan shift on
  the final netlist: 16 chains (15 of 820 flops, one of 78), 0 bits wrong. Four-state: PASS.
  ``make ir-sources`` left the feed points unchanged.
- Coverage, all four views PASS: every register, macro and clock gate clocked, every port with a
  path timed; ``scan_en`` held at 0 in func and timed to 12,386 of 12,386 SE pins in shift, worst
  +1,249.3 ps setup at SS (``u_result.u_gate.u_icg/SE``) and +41.3 ps hold at FF
  (``u_load.entry[0][66]`` SE).
- ``make check-electrical``: PASS, no pin over the 296 ps guard or its capacitance limit at SS.
  ``make electrical-faults`` (every ``scan_en`` leaf swapped to BUFx2) failed, as it must: 11,018
  pins over the guard.
- ``make coverage-faults`` failed release 1.1's shift constraints, as it must (478 of 12,378
  registers clocked, 0 of 8 gates, 91 ports untimed, ``scan_en`` timed to 0 SE pins).
- ``make handoff-check``: HANDOFF PASS, every port bit of both modes within 0.01 ps of the block at
  SS and FF (the table by group is in the integration notes, section Timing models). The shift
  models' one ``scan_en`` arc against ``apb_pclk`` is 70.0 ps (SS) and 48.8 ps (FF) over the
  clocked arc, the pessimism for a reader who leaves the bounds out.
- ``make handoff-faults``: HANDOFF FAULTS CAUGHT, every fault failed.
- Not made on run r11: the side-by-side reading of the flow's and sign-off's extraction at every
  ``scan_en`` load (``scripts/slew_at_pins.tcl``), which run r10 made. Sign-off's worst slew at SS
  is 293.7 ps at ``_110342_/A``; the flow's final line gives the worst over its two corners,
  295.1 ps at ``_127818_/B``, which is sign-off's FF figure at the same pin.

Sign-off run s7
---------------

``SIGNOFF PASS irb: 29 passed; not applicable: frozen, antenna, levels, faults, record``. Slack 36
of 36: setup +3.8 ps (func SS, ``u_regs.cfg[22]`` to the chip enable of ``u_res``), +703.4 ps
(shift SS); hold +12.5 ps (SS, ``ld_data[18]`` to ``u_load.write_data[18]``), +14.4 ps (TT),
+7.1 ps (FF, ``u_expand.u_requant.raised[2]`` to ``u_load.write_addr[5]`` SI) in both modes.
Electrical 13 of 13: worst slew 293.7 ps at SS, 285.4 ps at TT, 295.1 ps at FF; worst capacitance
11.9 fF against 23.0 fF. Clocks 16 of 16: clock-pin slew 55.3 ps at TT at
``u_load.write_data[112]`` (at most 60); port skew 31.0 ps at SS, 28.6 ps at TT, 29.9 ps at FF in
func (471 port registers) and 31.2 ps at SS in shift (at most 44.45). IR VDD 5.27 mV (0.84%), VSS
5.68 mV (0.90%); power 78.87 mW; routing 0 violations, 549,231 um; DRC and LVS pass; bench 16/16;
coverage 100% and 100%; mutants 28 of 30 and 19 of 20; gate-level bench 24 of 24; equivalence 6 of
6 (12,378 registers, 101 outputs); rebuilt 13 of 13. Cells 84,139 placed (79,249 synthesized),
12,032.1 um2. ``--record`` rewrote ``runs/signoff.csv``, committed in ``e28c490``.

=============================  ===================  ===================
Figure                         Run r10 / s6         Run r11 / s7
=============================  ===================  ===================
Setup, SS                      +0.2 ps              +3.8 ps
Hold, SS / TT / FF             +11.2 / +6.6 / +2.1  +12.5 / +14.4 / +7.1
Clock-pin slew, TT             53.0 ps              55.3 ps
Port skew, SS                  33.5 ps              31.2 ps
Registers, insertion at SS     279.6 to 347.2 ps    292.9 to 347.9 ps
Stream port registers          322.8 to 347.2 ps    320.5 to 347.8 ps
IR drop VDD / VSS              0.98% / 0.85%        0.84% / 0.90%
Power                          78.94 mW             78.87 mW
Cells, placed                  84,126               84,139
Wire                           553,205 um           549,231 um
=============================  ===================  ===================

Release run rel4
----------------

``/usr/bin/time -v make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=12`` in a clean clone of commit
``e28c490`` (nothing uncommitted), with ``build/`` linked to a copy (``cp -a``) of run r11's build
folder, 09:18:55 to 09:39:03: 20 min 7 s, exit 0, peak 12.9 GB. No stage reported "inputs
changed": synthesis, every stage of the flow, the GDS and the views kept their databases. Of the 97
databases, netlists, DEF, LEF, Liberty, GDS, SPEF files and stamps under ``build/`` (sign-off's
folder aside), ``sha256sum`` before and after differs only at ``flow/back/insertion_delay.spef``,
which the insertion check writes again and which differs only in its ``*DATE`` line. What ran:
``make ir-sources`` (feed points unchanged), the project's checks (all PASS, with the figures of
run r11 above), ``make handoff-check`` (HANDOFF PASS) and ``signoff run --release``.

Verdict: ``SIGNOFF PASS irb: 30 passed; not applicable: frozen, antenna, levels, faults``, with
``record`` 17 of 17 against ``runs/signoff.csv`` of run s7 and ``rebuilt`` 13 of 13, and
``signoff/pending`` empty. Every figure of ``report.json`` equals run s7's apart from
``rtl_simulation_s`` (a run time).

The layout picture is ``r11_final_cells.png`` (``flow/picture.tcl`` and ``flow/picture.py``).
