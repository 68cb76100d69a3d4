Run b6: checks of the routed block
==================================

Run b6 took run r6's placement through ``make route`` with the scripts as they stood before run b3's
changes, and is the first routed block. Its fill, final database, GDS, views and project checks were
run from its saved detailed route.

.. image:: b6_route.png

The routing itself is recorded in the run's own record (clock tree and routing of run r6). This
record covers the routed figures and the checks.

Results
-------

Timing on extracted parasitics, in ps:

===============  ================  ============  ============
Corner           Setup WNS / TNS   Hold WNS      Hold TNS
===============  ================  ============  ============
SS               +13.2 / 0         -13.3         -26.9
FF               +206.7 / 0        -15.2         -35.3
===============  ================  ============  ============

The hold misses at FF are the stream inputs (``ld_data`` into ``u_load.write_data``, six paths),
whose registers are clocked 50 ps after the mean arrival that the input budget counts from. Those at
SS are two scan inputs into the first flop of their chain (``scan_in[5]`` and ``scan_in[4]``).
Repair on global-route parasitics had left +8.5 ps at FF, which extraction did not keep.

``scripts/insertion_delay.tcl`` on the extracted block, at SS:

=======================  ======  ========================
Pins                     Count   Min / mean / max (ps)
=======================  ======  ========================
Registers                12,309  252.0 / 291.6 / 335.8
Stream port registers    448     300.7 / 321.5 / 335.8
Macros                   8       282.7 / 286.6 / 291.3
=======================  ======  ========================

Every sink is within 350 ps, but 164 of the 448 stream port registers lie under 320 ps, so the check
fails. Extracted arrivals are about 20 ps earlier than the M5 estimate that the clock-tree script
balanced with (stream registers 325 to 350 ps estimated), and about 35 ps earlier than the
global-route estimate of runs b2 and b3. Run b3 had therefore aimed the window the wrong way.
Aiming the clock-tree script 20 ps high on the estimate was considered and set aside. The ECO after
routing moves the stream registers on extracted parasitics instead (run e1).

=============================  =============================
Check                          Result
=============================  =============================
Utilization                    55.41% (cells 11,990 um2)
SLVT share                     0.78% (649 of 83,628 cells)
GDS                            1,591,992 instances, 26 s
Insertion delay                fails, stream window
=============================  =============================

Each check was also seen to fail: the insertion check on a placed database without a tree, on a
clock-tree database without routing, and with a limit of 100 ps; utilization over a 50% limit and on
a file that is no database; the SLVT share over a 0.5% limit; the GDS stream on a DEF without signal
vias.

Views were written into ``build/irb/b6views``: the LEF in 80 s, each Liberty in its own session in
about 2 minutes.

Sign-off's layout checks on the final database all passed (``--only placement,macros,grid,routing``,
45 minutes on 4 cores)::

    PASS  placement    4 of 4 items passed, 106 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  macros       11 of 11 items passed, 844 s
    PASS  routing      6 of 6 items passed, 1176 s

Unchecked
---------

DRC and LVS of the GDS, antennas, IR drop and timing sign-off were not run here.
