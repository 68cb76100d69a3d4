Run b6: clock tree and routing of run r6
=======================================

Run b6 takes run r6's placed database through flow/cts.tcl and the global-routing half of
flow/route.tcl. The macros' clock pins are held off the tree builder and hung on the register tree
afterwards, and the stream port registers are delayed into the 320 to 350 ps window of the
stream-latency rule. Timing is repaired at SS and FF together. Global routing ends with no overflow.

Clock tree
----------

Arrivals at SS with placement parasitics, midway between the early and late derated arrival::

    cts: macros at 235.6 ps against registers at 316.1 ps, 4 stages to add
    cts: stream port registers at SS, 448 pins, min 286.8 mean 306.3 max 336.1 ps
    cts: round 0 added 31 stream delay buffers on 29 leaf nets
    cts: stream port registers at SS, 448 pins, min 324.5 mean 338.0 max 350.4 ps
    cts: core_clk registers at SS after repair, 12309 pins, min 270.8 mean 312.2 max 350.4 ps
    cts: macros at SS after repair, 8 pins, min 309.1 mean 312.8 max 316.5 ps

The macros first came out 80 ps before the registers. Four buffer stages on their branch moved
them to 313 ps, within 3 ps of the registers' mean. The highest arrival is 350.4 ps, which is 0.4 ps
over the 350 ps limit on placement parasitics. It is judged again on extracted parasitics of the
routed database by scripts/insertion_delay.tcl.

Timing
------

==============================  ============  ============  ============  ============
Stage                           SS setup      SS hold       FF setup      FF hold
==============================  ============  ============  ============  ============
Tree built, before repair       -92.4 ps      -69.2 ps      +190.6 ps     -59.9 ps
Tree repaired                   +4.9 ps       +13.0 ps      +195.9 ps     +9.9 ps
Global route, before repair     -22.2 ps      -1.3 ps       +190.8 ps     -12.2 ps
Global route repaired           +1.5 ps      +15.2 ps      +190.8 ps     +8.5 ps
==============================  ============  ============  ============  ============

Global routing, signals on M2 to M7::

    [INFO GRT-0096] Final congestion report:
    Total          5108837        940837           18.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 684614 um

Detailed routing
----------------

The detailed router took about 85 minutes on 8 threads and at its peak 32 GB. Its first pass left
20,888 violations, the next 1,975, and the repair passes ended with none::

    [INFO DRT-0199]   Number of violations = 1975.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

Filling first stopped with ``[ERROR DPL-0050] No fillers found for RVTN``, because the resizer had
placed 550 RVT cells and only LVT fillers were offered. flow/route.tcl now offers the fillers of
every flavour, and the fill, final database and extraction were run again from the saved
detailed route. On extracted parasitics::

    route: ss setup WNS 13.2 ps TNS 0.0 ps, hold WNS -13.3 ps TNS -26.9 ps
    route: ff setup WNS 206.7 ps TNS 0.0 ps, hold WNS -15.2 ps TNS -35.3 ps

The hold misses are on ``ld_data`` into ``u_load.write_data`` at FF (six paths, registers clocked
about 50 ps after the mean arrival that the input budget counts from) and on ``scan_in[4]`` and
``scan_in[5]`` into the first flops of their chains at SS. They are for an ECO on the routed
database.

Not checked in this record: the insertion-delay check on extracted parasitics and the full sign-off
run. On the clock-tree database signoff's structure, crossings, equiv,
gatesim, placement, macros and grid checks passed (runs with ``-D final=`` pointing at it).
