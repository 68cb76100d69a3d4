Run r7: one run from synthesis on the 1.4:1 die, each miss fixed at its cause
=============================================================================

``make route THREADS=8`` from an empty build folder, then ``make eco trim THREADS=8``, on the RTL of
commit ``ebf171e`` and the scripts of commit ``6303791`` (views and pending list of ``8ca7134``). It ran alone on the machine apart from the
short checks named below. Stage databases are in ``build/flow/main/`` and ``build/flow/back/``, the
final database, DEF, netlist and GDS in ``build/irb/final/``, and the views in ``build/irb/views/``.

What changed from runs e2 and e3
--------------------------------

=========================  ===================================================  ===========================
Miss in run e2 or s3       Fix, at the stage that causes it                     Result in run r7
=========================  ===================================================  ===========================
Die 243.594 um wide,       Core fixed at RTL freeze, margins of 3.024 um east   Die 245.322 x 175.230 um,
1.390:1                    and west and 2.16 um north and south                 1.400:1, 53.88% at the
                                                                                floorplan
One TIELOx1 driving ten    Synthesis removes constant flops (``opt_dff -sat``,  5 constant flops replaced by
loads, 393.6 ps slew       then tied-D flops replaced by their value) and maps  their value, 26 tie cells,
                           a tie cell per load                                  12,378 flops
Scan port wires straight   ``stitch_scan_chains`` is followed by a BUFx2 at     32 scan ports buffered
to flops                   every scan port
Scan-enable branch 120 um  ``repair_design -slew_margin 30`` at placement       Worst slew 298.2 ps at SS,
from its driver                                                                 none over 320 ps (run s4)
Stream registers 2.1 ps    Root stage raises the register mean, stream chains   322.2 to 348.0 ps, port skew
over the port-skew bound   aim at 355 ps on the estimate (335 ps extracted)     35.5 ps against 44.45 ps
580 hold buffers in the    Hold margin 10 ps, and 25 ps at the 446 registers    FF hold -1.9 ps after
routed ECO                 behind the stream inputs, before detailed routing    detailed routing, 443 hold
                                                                                buffers in the ECO
Full reroute in the ECO    Only changed nets, and nets cut on their own pin,    902 nets in 61 minutes, no
(100 minutes)              are routed again                                     DRT-1231
=========================  ===================================================  ===========================

Synthesis and placement
-----------------------

From the logs::

    floorplan: die 245.322 x 175.230 um (42987.8 um2, 1.400:1), core 239.274 x 170.910 um, utilization 53.88%, channels 26.352 um
    scan: stitched 16 chains, lengths 820 (15 chains) and 78, 43 synchronizer first stages kept off chain ends
    scan: 32 scan ports buffered
    place_detail: 77427 cells, LVT 76799, RVT 623, SLVT 5 (0.0%, cap 35%)

Synthesis gave 20,781 um2 with 12,378 flops. The five flops that were replaced by their tie value
are the top bit of each requantizer's ``raised`` word in ``u_expand`` and ``u_depthwise`` and bit
31 of ``half_step`` in all three requantizers. Detailed placement ended at +7.3 ps of SS setup and
+11.0 ps of hold.

Clock tree
----------

::

    cts: 1 root stages raise the register mean from 316.7 to 335.6 ps
    cts: 19 stream leaf nets delayed
    cts: core_clk registers at SS after repair, 12300 pins, min 302.9 mean 337.6 max 360.3 ps
    cts: macros at SS after repair, 8 pins, min 329.4 mean 333.1 max 336.9 ps
    cts_repaired: ss setup WNS 2.1 ps TNS 0.0 ps, hold WNS 20.5 ps TNS 0.0 ps
    cts_repaired: ff setup WNS 193.1 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps

These are placement estimates, which come out about 20 ps later than extraction.

Routing
-------

The first attempt repaired hold to 25 ps at every endpoint and was stopped during hold repair. A
count on the clock-tree database (placement parasitics, FF) found 13,184 endpoints under 25 ps of
hold, against 32 under 10 ps, so the wider margin was limited to the stream input registers, where
run b6 lost its hold slack in detailed routing. Global routing then ended with no overflow (18.31%
of the resources used)::

    global_route: ss setup WNS -22.8 ps TNS -479.5 ps, hold WNS 11.2 ps TNS 0.0 ps
    global_route: ff setup WNS 162.7 ps TNS 0.0 ps, hold WNS -14.7 ps TNS -249.9 ps
    route: 446 registers behind the stream inputs repaired to 25 ps of hold
    [INFO RSZ-0046] Found 1148 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1147 hold buffers.
    global_route_repaired: ss setup WNS -1.7 ps TNS -1.7 ps, hold WNS 22.3 ps TNS 0.0 ps
    global_route_repaired: ff setup WNS 172.2 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps

Detailed routing took seven passes and 105 minutes on 8 threads, at 32.2 GB peak, and ended with
no violation (20,809, 1,758, 799, 16, 5, 5 and 0). It left 548,747 um of wire on M2 to M7 and none
on M1, M8 or M9. On its own extraction::

    route: ss setup WNS 1.9 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps
    route: ff setup WNS 178.7 ps TNS 0.0 ps, hold WNS -1.9 ps TNS -3.7 ps

Routed ECO
----------

``flow/eco.tcl`` found no branch over 300 ps of slew. It put a buffer beside the slow clock pins of
two ``u_load`` leaves, gave the stream registers of leaves 10 and 11 (early or slow-edged, with no
delay buffer of their own) one each, and repaired hold to 10 ps at FF::

    eco_start: ss setup WNS 1.9 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps
    eco_start: ff setup WNS 178.7 ps TNS 0.0 ps, hold WNS -1.9 ps TNS -3.7 ps
    eco_start: 448 stream port registers at 315.9 to 345.2 ps at SS
    [INFO RSZ-0046] Found 435 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 443 hold buffers.
    eco: 447 cells added, resized or moved, 892 nets changed, 10 cut on their own pin

The 435 endpoints are those under the ECO's 10 ps margin at FF, not only the failing ones. Only the
892 changed nets and the 10 nets that the router had cut on one of their own pins lost their wires.
Detailed routing then took five passes and 61 minutes on 8 threads (887, 180, 170, 1 and 0
violations), at 33.4 GB peak, with no DRT-1231 stop. The first two passes still visit every worker
of the block (29 and 27 minutes), and the last three only those with violations (3 minutes each).
The full reroute of run e2 took 100 minutes.

Whether any of the 10 cut nets would have stopped the route is not known, since no run left them
out. They were found by reading each routed wire for a point where two of its pieces end on a pin
shape of the net with no extension and no via, which is where a worker's edge cuts a wire (10 of
84,846 routed nets in this run). Run e1's two DRT-1231 stops were on untouched pins in the third
pass, when the workers' offsets change, which fits that cause but does not prove it.

On the ECO's own extraction::

    eco: ss setup WNS 1.4 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps
    eco: ff setup WNS 178.7 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps
    eco: 448 stream port registers at 322.2 to 352.8 ps at SS

Trim
----

``flow/trim.tcl`` times both modes. It moved the one stream register still outside the window (the
new delay buffer of leaf 10, 4.8 ps late) by making that buffer SLVT, and swapped one flop to RVT
for the worst hold path, a scan shift path into ``u_load.entry[0][57]`` SI at FF::

    trim_start: ss setup WNS 1.4 ps TNS 0.0 ps, hold WNS 19.6 ps TNS 0.0 ps
    trim_start: ff setup WNS 162.7 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps
    trim_start: 448 stream port registers at 322.2 to 352.8 ps at SS
    trim: mean register arrival 312.6 ps at SS, 210.6 ps at FF
    trim: 448 stream port registers at 322.2 to 348.0 ps at SS
    trim: ss setup WNS 1.4 ps TNS 0.0 ps, hold WNS 24.0 ps TNS 0.0 ps
    trim: ff setup WNS 162.7 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps

The trim took 7.4 minutes, and ``make gds views`` about 4 minutes more.

Sign-off run s4
---------------

``signoff run signoff/irb.toml -D flow=build/flow/main -D final=build/irb/final -j 12 --record
--out build/signoff/s4`` on the final database, commit ``8ca7134``, with ``signoff/pending`` empty.
It took 33 minutes with the project's checks and the hand-off check running beside it::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS irb: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================  ===================================  ======================================
Item                               Run s3 (database of run e2)          Run s4 (database of run r7)
=================================  ===================================  ======================================
Die                                243.594 x 175.230 um, 1.390:1        245.322 x 175.230 um, 1.400:1
Slew, worst at SS                  393.6 ps, 3 pins over 320 ps         298.2 ps, none over
Port skew at SS                    46.5 ps over the mean (bound 44.45)  35.5 ps (``u_load.write_data[116]``
                                                                        at 348.0 ps, mean 312.6 ps)
Setup at SS                        +7.4 ps                              +1.4 ps (``u_load.residual_entry`` to
                                                                        ``u_res`` ``wd_in[3]``)
Hold at FF                         +0.05 ps                             +3.4 ps (a scan shift path into
                                                                        ``u_load.entry[1][185]`` SI)
Clock-pin slew at TT               45.9 ps                              47.8 ps
Static IR drop                     VDD 0.83%, VSS 0.70%                 VDD 5.94 mV (0.94%), VSS 5.53 mV
                                                                        (0.88%)
Power at SS, workload              79.04 mW                             78.92 mW
Wire                               546,838 um                           548,910 um
Cells in the final database        84,224                               84,212
Pending rows                       2                                    0
=================================  ===================================  ======================================

Sign-off's slack and the flow's agree to the 0.1 ps at both binding corners. DRC ran on 90 of the
die's 450 windows, as in every run. The goals check passed on ``die_area_um2`` (42,987.8 um2) and
``bench_cycles_per_pixel`` (297). ``runs/signoff.csv`` now holds the figures of run s4.

Project checks on the same database (``make -k project-checks``, ``make handoff-check``)::

    insertion_delay: registers                 12300 pins  min  275.5  mean  312.6  max  348.0 ps
    insertion_delay: stream port registers       448 pins  min  322.2  mean  335.2  max  348.0 ps
    insertion_delay: macros                        8 pins  min  301.7  mean  306.3  max  310.8 ps
    PASS utilization: 55.49%
    PASS slvt_share: 0.75%
    SCAN_SHIFT PASS
    FOURSTATE PASS
    HANDOFF PASS

What was not done
-----------------

The release run (``make signoff`` from a clean checkout and an empty build folder, alone on the
machine) was not made: run r7 was built in stages in one checkout, with the route stage started
twice. The hold margins are thin (+1.4 ps of setup at SS, +3.4 ps of hold at FF), and flat timing
at the NPU can read hold inside the block a few ps worse than the block alone.

.. image:: r7_final_cells.png
