Run r5: one round of ABC, and a buffered scan enable
====================================================

Two changes went into r5. ABC now runs one round of the platform's delay script instead of five, and
the scan enable gets a port buffer and a buffer tree. The RTL had also gained 400 flops since r4, so
the placed figures are not a clean comparison of the script alone.

ABC script
----------

Both scripts were run on one RTL snapshot and timed at SS on the netlist without wires:

===============================  ==============  ==============
Figure                           Five rounds     One round
===============================  ==============  ==============
Cells                            81,199          78,236
Cell area                        10,307 um2      10,092 um2
Worst slack, no wires            +42.5 ps        +120.2 ps
Synthesis time                   4 min 23 s      2 min 24 s
===============================  ==============  ==============

Scan enable
-----------

In r4 the scan enable drove all 11,953 SE pins from its port on one net. buffer_ports passes over an
input under case analysis, and the resizer leaves a constant net alone, so shift mode would have met
an unbuffered net of that size. The flow now lifts the case analysis on ``scan_en`` while it buffers
the ports and while it runs repair_design, and sets it again afterwards. In r5 the port buffer drives
a tree 26 buffers deep, with at most 76 loads on a net. Its depth has not been timed in shift mode.

Results at SS
-------------

.. image:: r5_place_detail.png

==========================  ========  ========  ===========
Stage                       WNS (ps)  TNS (ns)  Hold (ps)
==========================  ========  ========  ===========
Global placement, legal     -108.9    -0.48
Resizer repair              +0.85     0.0
Detailed placement          +2.5      0.0       +1.5
==========================  ========  ========  ===========

The scan netlist has 79,389 cells (11,401 um2, 12,342 scan flops), the placed design 77,507 cells
and 1 SLVT cell. The outline is unchanged from r4: core 239.274 x 170.910 um, die 243.594 x 175.230
um, channels 26.38 um. Only five register groups lie within 40 ps of failing::

    2.5 ps   u_expand.first5 -> u_expand.acc          (6 endpoints)
    6.2 ps   ld_valid -> u_load.ready_q
    7.7 ps   u_project.first5 -> u_project.acc        (3 endpoints)
   26.1 ps   u_regs.cfg -> u_res.u_macro
   34.1 ps   u_depthwise.first_f -> u_depthwise.acc   (2 endpoints)

The worst path is the expand accumulator loop. The ``first5`` flag drives 9 loads and then an INVx8
with 20, which takes 210 ps before the 32-bit add starts. The worst line-buffer read
(``u_lb2`` to ``u_depthwise.window_c[0][71]``) arrives at 535 ps and has 279 ps of slack.

Times
-----

Synthesis 2 min 24 s, floorplan 27 s, power grid 1 min 56 s, global placement with stitching and
legalization 7 min 42 s, repair 1 min 19 s, detailed placement and reports 55 s, 14 min 20 s in all
with 8 threads.

Shift mode
----------

The placed r5 database was also timed with the shift constraints (ideal clocks). Setup first failed
on the reset inputs, whose 2 ns shift budget does not fit the 889 ps bound that the functional
constraints use::

    u_core_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  848.4 2061.5 -1213.1 (VIOLATED)

The shift constraints now bound the resets to one shift period (4 ns). Shift setup then has 685.6 ps
of slack and hold 1.5 ps. OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
so the registers behind the gates are not timed in this mode by the flow. The sign-off early check
passed on this database with both modes' constraints.

Not checked
-----------

The clock tree, hold at FF, routing and IR drop.
