Run r8: scan shift timed with scan_en free
==========================================

Run r8 rebuilt the block from placement with shift constraints that leave ``scan_en`` free, a
``scan_en`` tree built at placement, and shift timing in the flow. Run m2 is the count that led to
it, taken on the final database of release 1.1 (run r7, rebuilt byte for byte by run rel1).

What release 1.1 timed in shift (run m2)
----------------------------------------

The shift constraints of release 1.1 (``constraints/shift.sdc`` of commit ``aa63703``) held
``scan_en`` at 1 at the port. Two sessions read them with the final database and its extraction:

- Sign-off's own shift sessions of the release run rel2 (``build/signoff/release/timing/shift/SS``
  and ``FF``). Their constraints as read (``effective.sdc``) hold ``scan_en`` at 1
  (``set_case_analysis 1 [get_ports {scan_en}]``), and their timing facts (``sta.tsv``) list a
  clock arrival at all 12,378 flop clock pins (12,300 on ``core_clk``, 78 on ``apb_pclk``) and path
  ends from or to 298 ports (186 inputs, 112 outputs), the same counts as the functional mode's.
  Sign-off reads its own copy of the kit's sequential Liberty, in which the clock gate's clock arcs
  carry no ``when`` condition, so its shift figures did cover every register. ``scan_en`` itself was
  untimed there, as in the functional mode.
- An OpenSTA session with the kit's Liberty, as the flow, the models and the hand-off check read the
  constraints (``scripts/timing_coverage.tcl``, with the constraints of ``aa63703`` taken by ``git
  show``). OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the registers
  behind the eight clock gates had no clock.

The same session counted the functional constraints and the new shift constraints on the same
database:

====================================  ==============  ==============  ==============  ==============
Count (run m2, final database of r7)  func SS         func FF         shift, 1.1      shift, new
====================================  ==============  ==============  ==============  ==============
Flops with a clock (of 12,378)        12,378          12,378          478             12,378
Memory macros with a clock (of 8)     8               8               8               8
Clock gates passing a clock (of 8)    8               8               0               8
Ports with a timed path               298 of 298      298 of 298      210 of 298      299 of 299
SE pins timed from ``scan_en``        0 (held at 0)   0 (held at 0)   0               12,386
Core reference register, SS           ``buffer[443]``                 ``write_data``  ``buffer[443]``
                                                                      ``[98]``
====================================  ==============  ==============  ==============  ==============

``buffer[443]`` is ``u_depthwise.buffer[443]`` and ``write_data[98]`` is ``u_load.write_data[98]``.
The 88 untimed ports with the constraints of release 1.1 were ``res_ready``, ``res_data[63:0]``,
10 of the 16 ``scan_in`` and 13 of the 16 ``scan_out``. Five ``apb_prdata`` bits are tied low and
have no path in either mode; ``scan_en`` is held at 0 in the functional mode. The coverage check
fails on the constraints of release 1.1 (``make coverage-faults``)::

    FAIL coverage shift SS: 478 of 12378 registers clocked; 0 of 8 gates clocked; 88 ports untimed;
    scan_en timed to 0 (setup) and 0 (hold) of 12386 SE pins

With ``scan_en`` free, the release 1.1 database misses shift timing on ``scan_en`` alone:

==========================  ==================  ==================  ==================
Run m2, new constraints     Setup WNS / TNS     Hold WNS / TNS      ``scan_en`` worst
==========================  ==================  ==================  ==================
Shift SS                    -470.35 ps /        -8.80 ps /          setup -470.35 ps,
                            -559,976.8 ps       -60.92 ps           hold -8.80 ps
Shift FF                    +260.28 ps / 0      -17.39 ps /         hold -17.39 ps
                                                -151.74 ps
==========================  ==================  ==================  ==================

Cause
-----

The placement stage freed ``scan_en`` for ``repair_design`` so that its 12,386 loads would be
buffered, but no timing view asked for more than slew, so ``repair_design`` strung them on one chain
of 30 BUFx16f repeaters (``wire*`` and ``load_slew*``). At SS its last flop saw ``scan_en`` 2,344 ps
after the port (path from run m2, abridged)::

                     2000.0 2335.9 v input external delay
     1    1.4   12.1    3.9 2339.8 v scan_en (in)
    17   24.3   40.0   45.5 2385.3 v input171/Y (BUFx12_ASAP7_75t_R)
    40   56.0   55.7   51.4 2447.8 v wire11461/Y (BUFx16f_ASAP7_75t_R)
    27   39.0   44.8   66.7 2546.1 v load_slew11460/Y (BUFx16f_ASAP7_75t_R)
    ... 26 more repeaters of 40 to 49 loads ...
    33   39.7   46.3   64.6 4656.3 v load_slew11298/Y (BUFx16f_ASAP7_75t_R)
                81.7   23.3 4679.6 v u_depthwise.buffer[394]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                            4209.2   data required time
                            -470.3   slack (VIOLATED)

The flops on the port buffer's own net got ``scan_en`` 43 ps after the port at SS and missed hold
(``u_expand.product3[1][28]``, -17.4 ps at FF). In the APB domain the 78 flops' SE pins first came
under the 889 ps bound between the clocks (-1,972 ps), which the false paths through ``scan_en`` in
the new constraints remove (the plan, section Scan shift timing).

Fix
---

- ``constraints/shift.sdc``: ``scan_en`` free, an input delay against each clock's reference
  register, and a false path from each clock through ``scan_en`` to the other clock.
- ``flow/resize.tcl``: a ``scan_en`` tree of 142 leaf and 12 branch buffers before
  ``repair_design``.
- ``flow/shift.tcl``, ``flow/shift_stage.tcl``, ``flow/eco_shift.tcl``: shift timed and repaired
  after the clock tree, reported after routing, repaired ahead of the routed ECO, and checked on the
  final database.
- ``flow/timing_model.tcl``: each input arc counts from the input delay of its own launching clock.
  Counted from the earlier of ``scan_en``'s two delays, its hold arc came out 182.8 ps optimistic at
  SS on the release 1.1 database.

Run r8
------

Run r8 ran ``make route THREADS=8`` and then ``make views VIEWS_RUN=r8 THREADS=8`` in the working
checkout over the build folder of run r7. The resize and detailed placement stages ran with the
scripts of commit ``402aff8``, and the floorplan again with those of ``0a19f0a`` (byte for byte the
same database, so the power grid and global placement were kept). The clock tree, routing, ECO, trim
and views ran with the flow, constraints and stage scripts of ``0a19f0a``; later commits change only
the models' arc derivation (``ef43176``, before the views ran), the sign-off configuration, documents
and run records. Two earlier starts of the clock tree stage were stopped when a script changed: one
with ``402aff8`` during the clock tree, and one with ``3349efb`` at the start of detailed routing,
when sign-off's constrained check failed on the shift constraints' full false paths through
``scan_en`` (see Fix). While the ECO ran, a ``make check-coverage`` started by hand brought the ECO
stage up a second time; it ran the shift repair again on the same inputs, rewrote
``10_route_shift.odb`` after the first ECO had read it, and was stopped during its detailed route
before it wrote anything else. The ECO log file was shared by both; the figures below are from the
make output.

Closing figures by stage (functional and shift, worst over endpoints)::

    resize: scan_en reaches 12386 pins through 142 leaf and 12 branch buffers
    cts_repaired: ss setup WNS 1.1 ps TNS 0.0 ps, hold WNS 20.6 ps TNS 0.0 ps
    cts_repaired: ff setup WNS 193.0 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps
    shift_cts: ss scan_en worst setup 1224.3 ps at u_result.u_gate.u_icg/SE, hold 98.8 ps at u_load.write_data[73]$_DFF_P_/SE
    shift_cts: ff scan_en worst setup 1490.6 ps at u_result.u_gate.u_icg/SE, hold 54.2 ps at u_load.write_data[73]$_DFF_P_/SE
    [INFO RSZ-0032] Inserted 28 hold buffers.       (shift repair after the clock tree)
    shift_cts_legal: ff setup WNS 783.3 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    global_route_repaired: ss setup WNS -6.5 ps TNS -8.3 ps, hold WNS 22.3 ps TNS 0.0 ps
    route: ss setup WNS -20.4 ps TNS -20.4 ps, hold WNS 15.7 ps TNS 0.0 ps
    route: ff setup WNS 181.2 ps TNS 0.0 ps, hold WNS -2.7 ps TNS -5.3 ps
    shift_route: ss scan_en worst setup 1126.0 ps at u_result.u_queue.entry[1][29]$_DFFE_PP_/SE, hold 93.0 ps
    shift_route: ff scan_en worst setup 1298.0 ps at u_project.out_even[11]$_DFFE_PP_/SE, hold 55.6 ps
    [INFO RSZ-0032] Inserted 16 hold buffers.       (shift repair ahead of the ECO, 406 endpoints under 10 ps at FF)
    eco: 434 cells added, resized or moved, 864 nets changed, 13 cut on their own pin
    eco: detailed routing done after 1 tries
    final: ss setup WNS 11.1 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps
    final: ff setup WNS 164.1 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps
    shift_final: ss setup WNS 684.1 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps
    shift_final: ff setup WNS 783.5 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps
    shift_final: ss scan_en worst setup 1232.0 ps at u_project.u_requant.upper[1][18]$_DFF_P_/SE, hold 107.0 ps
    shift_final: ff scan_en worst setup 1451.4 ps at u_project.out_even[31]$_DFFE_PP_/SE, hold 69.3 ps

The worst path after routing (-20.4 ps at SS) ran from ``u_load.residual_entry`` into the residual
macro ``u_res.u_macro``; the ECO repaired it. Detailed routing took 7 passes to 0 violations
(21,916 after the first), and the make of the clock tree and routing 2 h 18 min with a peak of
33.0 GB; the ECO, trim, GDS and views took 1 h 21 min.

Before and after
----------------

================================  ===============================  ===============================
Figure                            Release 1.1 (r7, rel2)           Run r8 (flow's own timing)
================================  ===============================  ===============================
Flops clocked in shift (OpenSTA,  478 of 12,378                    12,378 of 12,378 (run r9, the
kit Liberty)                                                       same database rebuilt)
Ports timed in shift              210 of 298                       299 of 299 (run r9)
Shift setup WNS, SS               +685.1 ps (sign-off rel2)        +684.1 ps, TNS 0
Shift hold WNS, SS                +14.1 ps (sign-off rel2)         +24.2 ps, TNS 0
Shift setup WNS, FF               +785.3 ps (sign-off rel2)        +783.5 ps, TNS 0
Shift hold WNS, FF                +3.4 ps (sign-off rel2)          +2.0 ps, TNS 0
``scan_en`` worst slack           untimed (-470.35 ps setup at SS  setup +1,232.0 ps at SS, hold
                                  and -17.39 ps hold at FF once    +69.3 ps at FF
                                  freed, run m2)
Functional setup WNS, SS          +1.4 ps                          +11.1 ps
Functional hold WNS, FF           +3.4 ps                          +2.0 ps
================================  ===============================  ===============================

Cells added for shift: 154 ``scan_en`` tree buffers at placement (where ``repair_design`` then
inserted 229 buffers in 72 nets, against 481 in 56 nets before), 28 hold buffers after the clock
tree and 16 ahead of the ECO. The run's figures above are the flow's own timing on its extraction;
sign-off has not run on this database.

.. image:: r8_final_cells.png

What was not run
----------------

- Sign-off on run r8's database: a ``signoff run --record`` was started and stopped unfinished, so
  ``runs/signoff.csv`` still holds run s4's figures, and no release run was made.
- ``make check-coverage``, ``make coverage-faults`` and the other project checks were started side by
  side with two other ``make`` commands, and all of them stopped at once on a shared stamp file
  (``synth.sha.new``) before any check ran. They were not run again on run r8's database. The
  coverage counts above are run m2's, on the release 1.1 database.
- The hand-off check on run r8's views failed one item: ``scan_en``'s shift model at SS is 185.75 ps
  below the block's slack (``FAIL handoff model SS shift pessimism``). The arc widening of
  ``flow/timing_model.tcl`` matched the block within 0.01 ps on the release 1.1 database, where the
  bound bound hardest at the core flops; on r8 it binds hardest at the APB flops, where the launch
  clock's reference register is 250 ps later than the capture clock's, and widening the clocked arc
  by the whole difference also lowers the model's own bounded check. The other items of the check
  were not read beyond this failure and the pin table, whose only difference was the run's name in
  its header (regenerated).
- ``make handoff-faults`` did not run.


Run r9 (``runs/r9_rebuild_run.rst``) rebuilt the same database on a new machine and ran what is
listed above: the project's checks, ``make coverage-faults``, ``make handoff-faults`` and sign-off
(run s5, which fails on 38 ``scan_en`` pins over the slew limit at SS), with the models' fix.
