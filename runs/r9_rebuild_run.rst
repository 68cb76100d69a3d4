Run r9 and sign-off run s5: run r8's flow rebuilt, shift models mended, sign-off fails on slew
==============================================================================================

Run r9 rebuilt the block from synthesis with the flow of run r8 on a new machine of the same kind
(15 cores, 48 GB), because run r8's build folder was gone. Sign-off run s5 then ran on its final
database and failed one check, ``electrical``: 38 ``scan_en`` pins over the slew limit at SS.
Release 1.2 is therefore not made.

Commands
--------

In the working checkout at commit ``ece3b19``, with ``build/`` linked to an empty folder::

    /usr/bin/time -v make gds THREADS=8            11:37 to 13:07, 1 h 29 min 47 s, peak 33.6 GB

Then, with the models' fix of commit ``f0ae547`` (which changes only ``flow/timing_model.tcl``,
``flow/views.tcl`` and ``flow/models.tcl``, so only the views ran)::

    make views VIEWS_RUN=r9 THREADS=8               2 min 50 s
    make handoff-check                              1 min 54 s
    make -k project-checks; make coverage-faults; make ir-sources; make handoff-check; make handoff-faults
    make check-coverage                             (again, after commit 1f70711; see below)
    signoff run signoff/irb.toml -D flow=build/flow/main -D final=build/irb/final -j 12 --record
                                                    15 min 19 s (run s5)

By stage: synthesis 1 min, floorplan to detailed placement 6 min, clock tree 6 min, global route and
repair 9 min, detailed route 33 min (5 passes: 21,916, 1,945, 797, 40, 0 violations), ECO 24 min
(detailed route 20 min, 5 passes: 1,700, 325, 231, 2, 0), trim 2 min, GDS 2 min.

Same database as run r8
-----------------------

Every stage summary line that the record of run r8 keeps came out the same in run r9 (for example
``cts_repaired: ss setup WNS 1.1 ps``, ``global_route_repaired: ss setup WNS -6.5 ps TNS -8.3 ps``,
``route: ss setup WNS -20.4 ps``, ``eco: 434 cells added, resized or moved, 864 nets changed, 13 cut
on their own pin``, ``final: ss setup WNS 11.1 ps``, ``shift_final: ff hold WNS 2.0 ps``). The views
that ``make views`` wrote equal the committed views of run r8 byte for byte below their header line,
apart from the four ``scan_en`` setup arcs against ``apb_pclk`` that the fix below changes, and the
layout picture of run r9 equals ``r8_final_cells.png`` byte for byte (``cmp``), so it is not
committed again. Run r8's own databases and logs were lost with its machine, so the stage databases
themselves could not be compared. Run r8's record gives 7 detailed-route passes; run r9 took 5,
with the same count after the first (21,916).

Shift models: one arc per clock for both of scan_en's checks
------------------------------------------------------------

On run r8's views the hand-off check failed ``scan_en``'s shift model at SS by 185.75 ps. The
views now keep, for each pin, clock, check and edge, the worst arc A and the worst slack S of each
kind (clocked, and bounded with ``-ignore_clock_latency``), and ``flow/models.tcl`` writes one arc
X = min(S + A) - min(S). From the views log of run r9::

    models: scan_en apb_pclk setup rise: one arc 368.68 ps for ignore_latency 368.68 ps at slack 1290.91, clocked 298.63 ps at slack 1588.34
    models: scan_en core_clk setup fall: one arc 391.71 ps for ignore_latency 658.35 ps at slack 1252.09, clocked 391.71 ps at slack 1245.43

The earlier version gave 596.06 ps for the first (the clocked arc plus the whole 297.43 ps difference
in slack). The hand-off check then passed (``HANDOFF PASS``); ``scan_en`` against the block, shift::

    shift,ss,scan_en,scan_in,setup,1245.43,1245.43,+0.00,yes
    shift,ss,scan_en,scan_in,hold,96.47,96.48,-0.01,yes
    shift,ff,scan_en,scan_in,setup,1461.43,1461.43,+0.00,no
    shift,ff,scan_en,scan_in,hold,61.18,61.19,-0.01,yes

Every port bit of both modes came within 0.01 ps of the block at SS and FF. ``make handoff-faults``
caught all five faults (``HANDOFF FAULTS CAUGHT``).

Coverage of the constraints (after)
-----------------------------------

``make check-coverage`` first failed on its own count: with each pin timed against both clocks, it
counted 24,772 path ends to the 12,386 SE pins for setup. Commit ``1f70711`` counts pins. Run again
on the same database::

    coverage: shift SS, registers clocked 12378 of 12378, memory macros 8 of 8, clock gates passing a clock 8 of 8
    coverage: shift SS, ports with a timed path 299 of 299 with a path (clock ports aside)
    coverage: shift SS, scan_en timed to 12386 of 12386 SE pins for setup (worst 1245.43 ps at u_project.u_requant.upper[1][18]$_DFF_P_/SE), 12386 for hold (worst 96.48 ps at u_load.write_data[111]$_DFF_P_/SE)
    coverage: shift SS, setup WNS 684.11 ps TNS 0.00 ps, hold WNS 18.87 ps TNS 0.00 ps
    coverage: shift FF, scan_en timed to 12386 of 12386 SE pins for setup (worst 1461.43 ps at u_project.out_even[31]$_DFFE_PP_/SE), 12386 for hold (worst 61.19 ps at u_load.write_data[111]$_DFF_P_/SE)
    coverage: shift FF, setup WNS 783.52 ps TNS 0.00 ps, hold WNS 2.04 ps TNS 0.00 ps
    PASS coverage shift SS / shift FF / func SS / func FF

``make coverage-faults`` failed the shift constraints of release 1.1 as it must (478 of 12,378
registers clocked, 0 of 8 gates, 88 ports untimed, ``scan_en`` timed to 0 SE pins). The other
project checks passed: insertion delay (registers 274.9 to 347.3 ps, stream port registers 322.4 to
347.3 ps, macros 300.9 to 309.2 ps), utilization 55.40%, SLVT 0.78%, scan shift on the final
netlist (16 chains, 0 bits wrong), four-state. ``make ir-sources`` left the feed points unchanged.

Sign-off run s5
---------------

``SIGNOFF FAIL``: 28 checks passed; ``electrical`` failed; N/A frozen, antenna, levels, faults,
record. Slack passed 36 of 36, with shift now timing every register: setup +11.1 ps (func SS),
+684.1 ps (shift SS), +783.5 ps (shift FF); hold +18.9 ps (SS), +12.2 ps (TT), +2.0 ps (FF) in both
modes. IR VDD 0.84%, VSS 1.00%; power 78.93 mW; port skew 33.5 ps at SS against 44.45; routing
0 violations, 551,224 um; 84,078 placed cells. The failure (``timing/func/SS/max_slew.rpt``,
the same 38 pins in shift)::

    u_project.init_push$_SDFF_PP0_/SE       0.320000    0.340912   -0.020912 (VIOLATED)
    u_project.u_init.entry[0][146]$_DFFE_PP_/SE    0.320000    0.340843   -0.020843 (VIOLATED)
    slew_eco17496/A                         0.320000    0.339649   -0.019649 (VIOLATED)
    ...
    u_result.u_queue.entry[1][31]$_DFFE_PP_/SE    0.320000    0.320076   -0.000076 (VIOLATED)

The pins are ``scan_en`` loads on leaves of the tree that placement builds (``flow/resize.tcl``,
142 leaves for 12,386 pins, about 87 a leaf). The routed ECO found 12 of those leaves with pins over
its 300 ps threshold and put one BUFx12 halfway towards the far pins (``eco: net11052, 123 pins over
300 ps, one buffer halfway``); that buffer's input (``slew_eco17496/A``) and the pins left on the far
side still read up to 341 ps at SS in sign-off. No stage of the flow checks data-pin slew after the
ECO, so the miss first showed in sign-off. The fix belongs where the leaves are sized: smaller
``scan_en`` leaf clusters at placement, so that each leaf meets the slew limit on routed wires, with
a slew check on the final database in the flow. That restarts the flow from placement and was not
started in this session.

``--record`` rewrote ``runs/signoff.csv`` with run s5's figures; since s5 failed, that file was put
back to run s4's figures and is not committed from this run.
