Run rel1: the release run, one command from a clean checkout
============================================================

One command in a fresh clone of commit ``7cdcacd`` (a clean checkout of main at its head, nothing
uncommitted) with ``build/`` linked to a new, empty folder, alone on the machine::

    /usr/bin/time -v make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=12

``make signoff`` builds the block from synthesis to the final database, its GDS and the hand-off
views, regenerates the IR feed points and holds them to the committed file, runs the project's
checks and the hand-off check, and ends with ``signoff run signoff/irb.toml -D flow=build/flow/main
-D final=build/irb/final -j 12 --release --out build/signoff/release``. ``RELEASE=1`` only adds the
release bars to that last step (commit ``7cdcacd``); without it the same target ends with the
ordinary whole run.

It ran from 17:06:23 to 21:52:08 on 2026-12-21: **4 h 45 min 44 s** of wall time, exit status 0,
with a peak resident set of 35.3 GB (33.7 GiB, ``/usr/bin/time -v``, the ECO's detailed router), and
ended with::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irb: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars passed with ``signoff/pending`` empty. Each stage database and the final database
that the run wrote is byte for byte that of run r7, the rebuilt views equal the committed ``views/`` byte for byte, and every
figure of the sign-off step equals that of run s4: no figure moved.

Commit ``7cdcacd`` differs from the scripts of run r7 (commit ``6303791``) and its views and feed
points (commit ``8ca7134``) only in documents, run records and the ``signoff`` target of the
``Makefile``. Between ``7cdcacd`` and commit ``fdd1109`` (release 1.0) only documents and run
records changed.

Wall time and memory by stage
-----------------------------

Times are the modification times of each stage's output in the build folder; memory is the largest
resident set of any process in that window, sampled every 30 seconds, and the peak that
``/usr/bin/time -v`` reported for the whole command.

==================================  ==========  =============  ============================
Stage                               Wall time   Peak, machine  Largest process
==================================  ==========  =============  ============================
Synthesis                           2.6 min     1.1 GiB        0.4 GiB (Yosys)
Floorplan, scan, placement          13.5 min    2.1 GiB        1.5 GiB (OpenROAD)
Clock tree                          15.1 min    2.7 GiB        2.1 GiB
Global route and its repair         23.5 min    3.5 GiB        2.9 GiB
Detailed route and extraction       105.8 min   31.5 GiB       30.8 GiB (router: 96.1 min)
Routed ECO                          67.5 min    34.1 GiB       33.4 GiB (router: 53.6 min)
Trim and final timing report        5.8 min     3.7 GiB        3.1 GiB
GDS                                 0.5 min     0.7 GiB        0.2 GiB (KLayout)
Views (LEF, SS and FF Liberty)      4.1 min     2.4 GiB        1.8 GiB
Feed points and project checks      7.9 min     2.3 GiB        1.7 GiB
Hand-off check                      7.0 min     2.9 GiB        2.1 GiB
``signoff run --release`` (-j 12)   32.5 min    20.6 GiB       11.5 GiB (a sign-off tool)
Whole command                       285.7 min                  35.3 GB (``time -v``)
==================================  ==========  =============  ============================

The detailed router reported its own peaks as 31,855 MB in the route and 34,490 MB in the ECO. The
two detailed routes took 96.1 and 53.6 minutes against 105.0 and 61.2 in run r7, with the same
passes and the same result; run r7 shared the machine with short checks, and this run was alone.
In the ECO's route the first two passes took 24.7 and 23.7 minutes (29 and 27 in run r7) and still
visit every worker.

Repeat of run r7
----------------

Every stage database that run r7 left in its own build folder was compared byte for byte with the
release run's (``cmp``), and the summary lines of every stage log (floorplan, scan, placement,
clock tree, global route and its repair, detailed route passes and wire length, ECO, trim) were
compared line by line, leaving out only the four lines of run r7's first route attempt that was
stopped during hold repair.

Byte for byte the same as run r7's: ``synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
``4_place_global.odb``, ``6_place_detail.odb``, ``7_cts.odb``, ``8_global_route.odb``,
``9_detail_route.odb``, ``10_route.odb``, ``11_eco.odb``, the final ``irb_top.odb``, and the views
``irb_top.lef``, ``irb_top_ss.lib`` and ``irb_top_ff.lib`` (which also equal the committed
``views/``; their headers name run r7 because ``flow/views.tcl`` takes the run's name from the
committed LEF when none is given). The route's SPEF differs only in its ``*DATE`` line. The 331 summary lines of run r7's
logs (its first, stopped route attempt left out) are all in the release log with the same text,
in the same order apart from the lines of the views, whose three sessions run side by side and
print in another order; the release log has 27 more, from the scan shift check, which run r7
logged apart. The layout picture below, drawn from the release database,
equals run r7's byte for byte.

So run r7, though it was built in stages in one checkout with its route stage started twice, is what
the committed scripts give from an empty build folder at 8 threads: nothing in it came from outside
the committed files.

Closing figures by stage
------------------------

From the release log (``make.log`` of the command above)::

    floorplan: die 245.322 x 175.230 um (42987.8 um2, 1.400:1), core 239.274 x 170.910 um, utilization 53.88%, channels 26.352 um
    scan: stitched 16 chains, lengths 820 (15 chains) and 78, 43 synchronizer first stages kept off chain ends
    place_detail: 77427 cells, LVT 76799, RVT 623, SLVT 5 (0.0%, cap 35%)
    cts: 1 root stages raise the register mean from 316.7 to 335.6 ps
    cts_repaired: ss setup WNS 2.1 ps TNS 0.0 ps, hold WNS 20.5 ps TNS 0.0 ps
    cts_repaired: ff setup WNS 193.1 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps
    global_route_repaired: ss setup WNS -1.7 ps TNS -1.7 ps, hold WNS 22.3 ps TNS 0.0 ps
    global_route_repaired: ff setup WNS 172.2 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    route: ss setup WNS 1.9 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps
    route: ff setup WNS 178.7 ps TNS 0.0 ps, hold WNS -1.9 ps TNS -3.7 ps
    [INFO RSZ-0032] Inserted 443 hold buffers.
    eco: 447 cells added, resized or moved, 892 nets changed, 10 cut on their own pin
    eco: ss setup WNS 1.4 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps
    eco: ff setup WNS 178.7 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps
    trim: 448 stream port registers at 322.2 to 348.0 ps at SS
    trim: ss setup WNS 1.4 ps TNS 0.0 ps, hold WNS 24.0 ps TNS 0.0 ps
    trim: ff setup WNS 162.7 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps
    insertion_delay: stream port registers       448 pins  min  322.2  mean  335.2  max  348.0 ps
    insertion_delay: macros                        8 pins  min  301.7  mean  306.3  max  310.8 ps
    PASS insertion_delay: every core_clk sink within 350 ps, stream port registers within 320 to 350 ps
    PASS utilization: 55.49%
    PASS slvt_share: 0.75%
    SCAN_SHIFT PASS
    FOURSTATE PASS
    PASS pin_table: the table in doc/integration.rst equals build/irb/views/irb_top.lef (run r7)
    HANDOFF PASS

Detailed routing ended after seven passes (20,809, 1,758, 799, 16, 5, 5, 0 violations) and the
ECO's incremental route after five (887, 180, 170, 1, 0), as in run r7. The ECO found no DRT-1231
stop. The IR feed points regenerated from the release database equal the committed
``signoff/irb.sources.toml`` (``git diff --exit-code`` in ``make ir-sources``).

Sign-off
--------

``signoff run signoff/irb.toml -D flow=build/flow/main -D final=build/irb/final -j 12 --release
--out build/signoff/release``, the last step of the command, 21:19:39 to 21:52:08::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 123 s
    PASS  lvs          7 of 7 items passed, 563 s
    PASS  electrical   13 of 13 items passed, 893 s
    PASS  slack        36 of 36 items passed, 909 s
    PASS  gatesim      24 of 24 items passed, 1210 s
    PASS  mutants      2 of 2 items passed, 1647 s
    PASS  drc          3 of 3 items passed, 1660 s
    PASS  ir           2 of 2 items passed, 1680 s
    PASS  clocks       16 of 16 items passed, 1709 s
    PASS  routing      6 of 6 items passed, 1800 s
    PASS  rtl          6 of 6 items passed, 1938 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irb: 30 passed; not applicable: frozen, antenna, levels, faults

The 30 checks that passed are those of run s4 and, new in a release run, ``record``, which holds
the run's figures to ``runs/signoff.csv`` of run s4. N/A: ``frozen`` (the configuration freezes
nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no hardened block among the
macros), ``faults`` (no fault list). DRC ran on 90 of the die's 450 windows, as in every run; the
``rtl`` check compared only with ``scan_en`` at 0.

Comparison with runs r7 and s4
------------------------------

=====================================  ==========================  ==========================
Figure                                 Runs r7 and s4              Run rel1
=====================================  ==========================  ==========================
Die, core                              245.322 x 175.230 um,       same
                                       239.274 x 170.910 um
Synthesized cells, registers           79,043, 12,378              same
Cells in the final database            84,212                      same
Utilization, floorplan and final       53.88%, 55.49%              same
SLVT share                             0.75%                       same
Setup at SS                            +1.4 ps                     +1.44 ps (same)
Hold at SS, TT, FF                     +14.1, +15.9, +3.4 ps       +14.1, +15.9, +3.4 ps
Port skew at SS                        35.5 ps                     35.45 ps (same)
Clock-pin slew at TT                   47.8 ps                     47.75 ps (same)
Worst slew at SS                       298.2 ps                    298.2 ps
Stream port registers at SS            322.2 to 348.0 ps           same
Macro clock pins at SS                 301.7 to 310.8 ps           same
Static IR drop, VDD and VSS            5.94 mV, 5.53 mV            5.94 mV (0.94%), 5.53 mV
                                                                   (0.88%)
Power at SS, workload                  78.92 mW                    78.92 mW
Wire                                   548,910 um                  548,910 um
Router violations, DRC                 0, clean                    0, clean
Bench, coverage                        16 of 16, 100% and 100%     same
Mutants                                28 of 30, 20 of 20          93.3%, 100% (same)
Gate-level bench                       24 of 24                    same
Hand-off check                         HANDOFF PASS                HANDOFF PASS
Wall time                              about 5 h in stages         4 h 45 min 44 s, one command
=====================================  ==========================  ==========================

``record`` compared the 17 figures of ``runs/signoff.csv`` with this run's and passed all 17.

The commit that was run, ``7cdcacd``, and commit ``fdd1109`` (release 1.0) differ only in documents
and run records (this record, its picture, ``runs/runs.csv``, the README and ``doc/``).

.. image:: rel1_final_cells.png
