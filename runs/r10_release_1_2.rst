Run r10, sign-off run s6 and release run rel3: the scan_en tree sized for routed slew, release 1.2
==================================================================================================

Sign-off run s5 on run r9's database failed ``electrical``: 38 ``scan_en`` loads at up to 340.9 ps
against the kit's 320 ps at SS (``runs/r9_rebuild_run.rst``). Run r10 rebuilt the block with the
``scan_en`` tree sized from what each leaf drives, the routed ECO repairing slew to a guard with
``scan_en`` free, and a slew report and check after the ECO. Sign-off run s6 on its database ended
SIGNOFF PASS, and the release run rel3 repeated it under the release bars. The RTL and both modes'
constraints are those of release 1.1 and run r9.

Commands
--------

The machine was new (run r9's build was gone), so the flow ran from synthesis. In the working
checkout, ``build/`` linked to an empty folder, alone on the machine::

    make place-global THREADS=8     18:01 to 18:14  synthesis, floorplan, power grid, global placement
    make place THREADS=8            18:14 to 18:24  the new tree, repair, detailed placement
    make gds THREADS=8              18:25 to 21:47  3 h 22 min 43 s, peak 34.4 GB

``make gds`` ran the placement repair again, because ``flow/electrical.tcl``, one of its inputs, was
edited while ``make place`` ran; it wrote the same ``5_resize.odb`` (detailed placement did not run
again, since its input's checksum was unchanged). Then::

    make views VIEWS_RUN=r10 THREADS=8            5 min 49 s
    signoff run signoff/irb.toml -D flow=build/flow/main -D final=build/irb/final -j 10 --record
                                                  32 min 50 s (run s6), beside:
    make -k project-checks THREADS=4; make ir-sources
    make electrical-faults; make coverage-faults; make handoff-check; make handoff-faults

By stage: clock tree 14.5 min; global route and repair about 25 min; detailed route about 80 min
(7 passes: 20,797, 1,809, 948, 16, 4, 4, 0 violations); shift repair 3 min; ECO 58 min (detailed
route 5 passes: 804, 169, 163, 6, 0, with no DRT-1231 stop); trim 5 min; GDS 0.5 min. This machine
took about twice as long as run r9's for the same work.

The scan_en tree
----------------

``flow/resize.tcl`` now cuts the loads by recursive bisection across the longer side of their box
until each leaf has at most 40 loads and a box half-perimeter of at most 24 um; branches take at most
16 leaves within 60 um, trunks 6 branches within 120 um (the bounds and the numbers behind them: the
plan, section Scan shift timing)::

    resize: scan_enable_leaf, 373 buffers for 12386 loads, 1 to 40 loads each (mean 33.2), box half-perimeter up to 24.0 um
    resize: scan_enable_branch, 45 buffers for 373 loads, 1 to 16 loads each (mean 8.3), box half-perimeter up to 59.3 um
    resize: scan_enable_trunk, 9 buffers for 45 loads, 2 to 6 loads each (mean 5.0), box half-perimeter up to 116.8 um
    resize_tree: scan_en worst load slew 80.3 ps at u_seq.released[1]$_SDFFE_PP0P_/SE, driven by scan_enable_leaf11038/Y, over 12386 loads

==========================  ===============================  ===============================
                            Runs r8, r9 (16 x 12 grid)       Run r10 (bounded bisection)
==========================  ===============================  ===============================
Leaves                      142                              373
Loads per leaf              87 on average, unbounded         1 to 40, 33.2 on average
Branches, trunks            12, none                         45, 9
Tree buffers                154                              427
Routed ECO on scan_en       one halfway BUFx12 on 12 leaves  none needed
Worst scan_en load, SS      340.9 ps (sign-off s5)           134.4 ps (flow and sign-off s6)
Placed cells                84,078                           84,126 (+48)
Cell area                   11,984.8 um2                     12,026.5 um2 (+41.7)
==========================  ===============================  ===============================

The 273 more tree buffers came with 48 more cells in all; the difference was not broken down by
stage (run r9's logs are gone). Placement repair in run r10 inserted 193 buffers in 56 nets.

Slew in the flow and in sign-off
--------------------------------

The ECO and final stages now print the worst slew and capacitance with their pins and every pin over
the guard (296 ps, the kit's 320 ps less 24 ps; ``flow/electrical.tcl``)::

    eco_start: scan_en worst load slew 134.4 ps at u_project.u_gate.u_icg/SE, driven by scan_enable_leaf11201/Y, over 12386 loads
    eco_start: worst slew 308.6 ps at _131319_/B, limit 320.0 ps
    eco_start: 23 pins over the 296.0 ps slew guard (the kit's 320.0 ps less 24.0 ps), 0 over their capacitance limit
    final: scan_en worst load slew 134.4 ps at u_project.u_gate.u_icg/SE, driven by scan_enable_leaf11201/Y, over 12386 loads
    final: worst slew 281.7 ps at _133972_/A2, limit 320.0 ps
    final: worst capacitance 15.4 fF at _142980_/Y, limit 23.0 fF
    final: 0 pins over the 296.0 ps slew guard (the kit's 320.0 ps less 24.0 ps), 0 over their capacitance limit

The ECO's ``repair_design`` to the guard, with ``scan_en`` free, found one net over it on the routed
extraction (RSZ-0034, the 23 pins above) and inserted one buffer. Sign-off run s6 read
``_133972_/A2 0.281725 ns`` as its worst slew at SS (``timing/func/SS/max_slew.rpt``), the flow's
pin and figure. To set the two extractions side by side at every ``scan_en`` load,
``scripts/slew_at_pins.tcl`` read run r10's final database with the functional constraints at SS
once with the flow's ``final.spef`` and once with sign-off's ``parasitics/SS.spef``, for all 12,386
SE pins and ``_133972_/A2``: the two gave the same slew at every pin (largest difference 0.00 ps;
worst ``scan_en`` load 134.43 ps on both, at ``u_project.u_gate.u_icg/SE``). So the flow's
extraction predicts sign-off's, and the gap at run s5's pins was not an extraction gap: run r9's ECO
judged its halfway buffers before routing them, on nets that had no parasitics yet, and no stage read
data-pin slew after it. Run r9's own reading at those 38 pins after its ECO was not recorded, and its
database was lost with its machine, so it cannot be set beside run s5's now. The guard of 24 ps is
kept as room for what the ECO changes after ``repair_design`` has judged; run r10's ECO took the
worst pin from 308.6 ps to 281.7 ps.

``make check-electrical`` (in ``back-checks``) passed on run r10's final database::

    check: worst slew 281.7 ps at _133972_/A2, limit 320.0 ps
    PASS electrical: no pin over the 296.0 ps slew guard or its capacitance limit (SS)

``make electrical-faults`` swapped all 373 leaf buffers to BUFx2 and the check failed, as it must::

    FAIL electrical: 11139 pins over the slew guard, 0 over their capacitance limit (SS)

Stage figures
-------------

::

    place_detail: worst slack max 7.3, min 11.0
    cts_repaired: ss setup WNS 1.4 ps TNS 0.0 ps, hold WNS 20.7 ps TNS 0.0 ps
    global_route: 0 overflow (18.45%); repaired: ss setup WNS -0.0 ps, ff hold WNS 10.0 ps
    route: ss setup WNS -4.1 ps TNS -7.9 ps, hold WNS -3.9 ps TNS -3.9 ps
    route: ff setup WNS 164.9 ps TNS 0.0 ps, hold WNS -3.8 ps TNS -5.6 ps
    eco: 397 cells added, resized or moved, 791 nets changed, 8 cut on their own pin
    final: ss setup WNS 0.2 ps TNS 0.0 ps, hold WNS 20.6 ps TNS 0.0 ps
    final: ff setup WNS 164.9 ps TNS 0.0 ps, hold WNS 2.1 ps TNS 0.0 ps
    shift_final: ss setup WNS 686.7 ps TNS 0.0 ps, hold WNS 20.6 ps TNS 0.0 ps
    shift_final: ff setup WNS 786.0 ps TNS 0.0 ps, hold WNS 2.1 ps TNS 0.0 ps

Shift timing, before and after
------------------------------

"Before" is release 1.1's shift constraints on release 1.1's database (run m2, sign-off rel2,
``runs/r8_shift_timing.rst``); "r9" is sign-off run s5; "after" is run r10 and sign-off run s6.

=============================================  ===========================  ================  ================
Figure                                         Before (release 1.1)         r9 / s5           After (r10 / s6)
=============================================  ===========================  ================  ================
Registers clocked in shift (OpenSTA)           478 of 12,378                12,378            12,378
Clock gates passing a clock in shift           0 of 8                       8 of 8            8 of 8
Ports timed in shift                           210 of 298                   299 of 299        299 of 299
``scan_en`` SE pins timed                      0                            12,386            12,386
Shift setup WNS / TNS at SS                                                 +684.1 / 0        +686.7 ps / 0
Shift setup WNS / TNS at FF                                                 +783.5 / 0        +786.0 ps / 0
Shift hold WNS / TNS at SS                                                  +18.9 / 0         +11.2 ps / 0
Shift hold WNS / TNS at FF                     +3.4 ps (sign-off rel2)      +2.0 / 0          +2.1 ps / 0
Functional hold at FF                          +3.4 ps                      +2.0              +2.1 ps
``scan_en`` worst setup, SS                    untimed                      +1,245.4 ps       +1,292.4 ps
``scan_en`` worst hold, FF                     untimed                      +61.2 ps          +27.2 ps
``scan_en`` worst load slew, SS                untimed                      340.9 ps          134.4 ps
=============================================  ===========================  ================  ================

The ``scan_en`` slacks are those of ``make check-coverage`` (the block's sign-off shift constraints,
OpenSTA, final extraction); the flow's own shift report gives +1,280.1 ps setup at SS and +34.5 ps
hold at FF. FF hold stayed at +2.1 ps in both modes (against +2.0 ps in run s5), on
``u_expand.staging[1][8]`` to ``u_load.entry[1][185]`` SI.

Where the tree moved ``scan_en``: its worst setup moved from ``u_project.u_requant.upper[1][18]`` SE
(run r9) to ``u_apb.held_wdata[13]`` SE, with 47 ps more slack, and its worst hold at FF stayed near
the port buffer at ``u_load`` (``write_data[111]`` in run r9, ``write_data[73]`` now) with 34 ps less
slack, 27.2 ps, so ``scan_en`` now reaches those loads earlier than in run r9; their path
through the new tree was not broken down further. The shift hold figures of the block
(+11.2 ps at SS, +2.1 ps at FF) are on functional paths clocked in shift, not on ``scan_en``.

Worst paths of sign-off run s6:

- Setup, func SS, +0.22 ps: ``u_load.residual_entry`` to ``u_res.u_macro/wd_in[19]``.
- Hold, func and shift FF, +2.14 ps: ``u_expand.staging[1][8]`` to ``u_load.entry[1][185]`` SI.
- Hold, func SS, +11.18 ps: ``ld_data[20]`` to ``u_load.hdr_count[4]``.
- Setup, shift SS, +686.7 ps: ``u_apb.read_data[28]`` to ``u_apb.apb_prdata[28]``.

Checks on run r10
-----------------

- Insertion delay: registers 279.6 to 347.2 ps, stream port registers 322.8 to 347.2 ps, macros
  298.9 to 307.2 ps (PASS). Utilization 55.50%, SLVT 0.85% (PASS). Scan shift on the final netlist:
  16 chains (15 of 820 flops, one of 78), 0 bits wrong. Four-state: PASS. ``make ir-sources`` left
  the feed points unchanged.
- Coverage, all four views PASS: every register, macro and clock gate clocked; 298 of 298 ports
  (func) and 299 of 299 (shift) timed; ``scan_en`` held at 0 in func and timed to 12,386 of 12,386
  SE pins in shift.
- ``make coverage-faults`` failed release 1.1's shift constraints, as it must (478 of 12,378
  registers clocked, 0 of 8 gates, 88 ports untimed, ``scan_en`` timed to 0 SE pins).
- ``make handoff-check``: HANDOFF PASS, every port bit of both modes within 0.01 ps of the block at
  SS and FF (the table by group is in the integration notes, section Timing models). The shift
  models' one ``scan_en`` arc against ``apb_pclk`` is 68.3 ps (SS) and 47.5 ps (FF) over the clocked
  arc, the pessimism for a reader who leaves the bounds out.
- ``make handoff-faults``: HANDOFF FAULTS CAUGHT, every fault failed.

Sign-off run s6
---------------

``SIGNOFF PASS irb: 29 passed; not applicable: frozen, antenna, levels, faults, record``. Slack 36
of 36: setup +0.2 ps (func SS), +686.7 ps (shift SS); hold +11.2 ps (SS), +6.6 ps (TT), +2.1 ps (FF)
in both modes. Electrical 13 of 13: worst slew 281.7 ps at SS, 258.6 ps at TT, 266.1 ps at FF;
worst capacitance 15.4 fF against 23.0 fF. Clocks 16 of 16: clock-pin slew 53.0 ps at TT (at most
60), port skew 33.5 ps at SS, 25.0 ps at TT, 22.4 ps at FF (at most 44.45). IR VDD 6.18 mV (0.98%),
VSS 5.37 mV (0.85%); power 78.94 mW; routing 0 violations, 553,205 um; DRC and LVS pass; bench
16/16; coverage; mutants 28 of 30 and 20 of 20; gate-level bench 24 of 24; equivalence 6 of 6;
rebuilt 13 of 13. ``--record`` rewrote ``runs/signoff.csv``, committed in ``75eb00f``.

Release run rel3
----------------

``/usr/bin/time -v make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=12`` in a clean clone of commit
``75eb00f`` (nothing uncommitted), with ``build/`` linked to a copy (``cp -a``) of run r10's build
folder, 22:35:26 to 23:25:07: 49 min 41 s, exit 0, peak 12.8 GB. No stage reported "inputs
changed": synthesis, every stage of the flow, the GDS and the views kept their databases. Of the 83
databases, netlists, DEF, GDS, SPEF files and stamps under ``build/`` (sign-off's folder aside),
``sha256sum`` before and after differs only at ``flow/back/insertion_delay.spef``, which the
insertion check writes again and which differs only in its ``*DATE`` line; every other file whose
time changed is a check's own output (coverage, electrical, hand-off, four-state and scan-shift
folders). What ran: ``make ir-sources`` (feed points unchanged), the project's checks (all PASS,
with the figures of run r10 above, ``check-electrical`` included), ``make handoff-check``
(HANDOFF PASS) and ``signoff run --release`` (about 32 minutes at ``-j 12``).

Verdict: ``SIGNOFF PASS irb: 30 passed; not applicable: frozen, antenna, levels, faults``, with
``record`` 17 of 17 against ``runs/signoff.csv`` of run s6 and ``rebuilt`` 13 of 13, and
``signoff/pending`` empty. Every figure of ``report.json`` equals run s6's apart from
``rtl_simulation_s`` (a run time).

The layout picture is ``r10_final_cells.png``; it differs from run r8's (the placement changed).
