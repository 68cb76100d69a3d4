Run rel2: the release run of release 1.1
========================================

One command in a fresh clone of commit ``aa63703`` (main at its head, nothing uncommitted), with
``build/`` linked to the build folder that the release run rel1 had left, and nothing else running
on the machine::

    /usr/bin/time -v make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=12

It ran from 01:46:20 to 02:34:39 on 2026-12-22: **48 min 19 s** of wall time, exit status 0, with a
peak resident set of 12.6 GB (``/usr/bin/time -v``, a sign-off tool), and ended with::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irb: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars passed with ``signoff/pending`` empty. ``rebuilt`` held the committed LEF, the eight
Liberty models and the four clock reports to those that the run had just built, and ``record`` held
the 17 figures of ``runs/signoff.csv`` (sign-off run s4) to this run's.

What ran
--------

Every stage restarts on the content of its inputs. Commit ``aa63703`` changes, against commit
``7cdcacd`` of run rel1, only the views' scripts and make rules (``flow/views.tcl``,
``flow/models.tcl``, ``flow/timing_model.tcl``, ``flow/backend.mk``), the hand-off check and its
scripts and rules, the views, the sign-off configuration's ``[[rebuilt]]`` entries, documents and
run records, so ``make`` printed ``views: inputs changed`` and restarted nothing before the views. The targets without a stamp (the feed points, the project's checks, the
hand-off check and the sign-off step) run every time.

==================================  ===========  =====================================================
Step                                Wall time    What it wrote
==================================  ===========  =====================================================
Views                               4.9 min      LEF, netlist, SPEF and SDC copies; for each mode and
                                                 corner the derived arcs, then the late and the early
                                                 model and the clock report, four side by side
Feed points and project checks      7.8 min      IR feed points (held to the committed file),
                                                 insertion delay, utilization, SLVT share, scan
                                                 shift, four-state
Hand-off check                      4.3 min      Layout, the block's own port slacks of each mode
                                                 and corner, the models' port slacks against them
``signoff run --release`` (-j 12)   31.3 min     The sign-off verdict
Whole command                       48.3 min     12.6 GB peak (``time -v``); 21.2 GB in use on the
                                                 machine at the most, sampled every 30 s
==================================  ===========  =====================================================

The databases are those of run rel1
-----------------------------------

Before the run, the checksum and modification time of every database, netlist, SPEF, DEF, GDS and
route guide in the build folder were taken, and again after it. Every stage database
(``2_floorplan`` to ``6_place_detail``, ``7_cts``, ``8_global_route``, ``9_detail_route``,
``10_route``, ``11_eco``), the final ``irb_top.odb``, DEF, GDS and netlist, ``synth.v``, the route
guide and every stage's SPEF kept both its checksum and its modification time: the run wrote none
of them. The final ``irb_top.odb`` also equals that of run r7 (``sha256sum``). The files that changed
are the views' own outputs, the hand-off check's outputs (its region database with the same
content), the stamp of the views, and the SPEF that the insertion-delay check extracts each time,
which equals run r7's apart from its ``*DATE`` line. The layout is therefore that of
``runs/rel1_final_cells.png``.

Two earlier starts of this run, from commits ``57952ac`` and ``5c00fe3``, were stopped during the
project's checks, because the scripts changed after them (the arcs referred to the pins, then the
common procedures moved into ``flow/timing_model.tcl``); they wrote only views and check outputs
into the build folder, and the checksums above were taken before the first of them.

Figures
-------

Every sign-off figure equals run s4's and run rel1's: setup +1.44 ps (SS); hold +14.1 ps (SS),
+15.9 ps (TT), +3.4 ps (FF); port skew 35.45 ps; clock-pin slew 47.75 ps; IR drop 5.94 mV
(0.94%); power 78.92 mW; wire 548,910 um; 84,212 cells; 51,832 timed endpoints. The project's checks
gave the same figures as run rel1: registers 275.5 to 348.0 ps and stream port registers 322.2 to
348.0 ps of insertion at SS, utilization 55.49%, SLVT 0.75%, ``SCAN_SHIFT PASS`` through 16 chains
and 12,378 flops with no bit wrong, and ``FOURSTATE PASS`` (224 samples, none unknown).

The hand-off check passed every item (``HANDOFF PASS``). The block and the models have a timed path
at the same 298 port bits in each mode and corner (296 for hold, as the resets have none), and the
models' slack at every bit is within 0.01 ps of the block's, in both modes at SS and FF:

=====  ======  =====  ====  ===============================================
Mode   Corner  Check  Bits  Model minus block, lowest and highest (at)
=====  ======  =====  ====  ===============================================
func   SS      setup  298   -0.01 ps (``apb_prdata[12]``), +0.01 ps (``scan_out[9]``)
func   SS      hold   296   -0.01 ps (``apb_prdata[11]``), +0.01 ps (``scan_in[1]``)
func   FF      setup  298   -0.01 ps (``apb_prdata[16]``), +0.01 ps (``scan_in[15]``), not judged
func   FF      hold   296   -0.01 ps (``apb_paddr[11]``), +0.01 ps (``scan_in[5]``)
shift  SS      setup  298   -0.01 ps (``apb_prdata[12]``), +0.01 ps (``scan_out[9]``)
shift  SS      hold   296   -0.01 ps (``apb_prdata[11]``), +0.01 ps (``scan_in[1]``)
shift  FF      setup  298   -0.01 ps (``apb_prdata[16]``), +0.01 ps (``scan_in[3]``), not judged
shift  FF      hold   296   -0.01 ps (``apb_paddr[11]``), +0.01 ps (``scan_in[5]``)
=====  ======  =====  ====  ===============================================

The port file of this run equals ``runs/m1_ports.csv`` line for line. The functional SS part of the
check's output::

    handoff: model SS func apb_in     setup   38 ports, model minus block +0.00 to +0.01 ps (mean +0.00), highest at apb_pwdata[12]
    handoff: model SS func apb_in     hold    38 ports, model minus block +0.00 to +0.01 ps (mean +0.00), highest at apb_pwdata[8]
    handoff: model SS func apb_out    setup   30 ports, model minus block -0.01 to +0.00 ps (mean -0.00), highest at apb_prdata[0]
    handoff: model SS func apb_out    hold    30 ports, model minus block -0.01 to +0.00 ps (mean -0.00), highest at apb_prdata[0]
    handoff: model SS func reset      setup    2 ports, model minus block +0.00 to +0.00 ps (mean +0.00), highest at apb_presetn
    handoff: model SS func stream_in  setup  130 ports, model minus block -0.01 to +0.00 ps (mean -0.00), highest at ld_data[0]
    handoff: model SS func stream_in  hold   130 ports, model minus block +0.00 to +0.01 ps (mean +0.00), highest at ld_data[22]
    handoff: model SS func stream_out setup   66 ports, model minus block +0.00 to +0.01 ps (mean +0.00), highest at res_data[5]
    handoff: model SS func stream_out hold    66 ports, model minus block -0.01 to +0.00 ps (mean -0.00), highest at ld_ready
    handoff: model SS func scan_in    setup   16 ports, model minus block -0.01 to +0.00 ps (mean -0.00), highest at scan_in[0]
    handoff: model SS func scan_in    hold    16 ports, model minus block +0.00 to +0.01 ps (mean +0.00), highest at scan_in[1]
    handoff: model SS func scan_out   setup   16 ports, model minus block +0.00 to +0.01 ps (mean +0.00), highest at scan_out[1]
    handoff: model SS func scan_out   hold    16 ports, model minus block -0.01 to +0.00 ps (mean -0.01), highest at scan_out[1]

The faulty views of ``make handoff-faults`` were not run again here; run m1 ran them on views equal
to these (``runs/m1_timing_models.rst``).
