Run r4: setup closed at detailed placement
==========================================

Run r4 took the RTL after its pipelining changes through the whole flow with the current scripts:
LVT mapping, halo blockages, legalization at the end of global placement and no density limit at
the legalizer. Timing at SS (5% OCV on cells and nets, 10% on the memory macros, 27 ps setup
uncertainty, ideal clocks, wires estimated from placement) closes with 1.1 ps to spare.

.. image:: r4_place_detail.png

Outline
-------

=============================  ===================================
Figure                         Value
=============================  ===================================
Cells after synthesis          81,199 (10,307 um2, LVT mapping)
Scan netlist                   81,191 cells, 11,391.5 um2
Macros                         10,533.6 um2
Core                           239.274 x 170.910 um (40,894.3 um2)
Die                            243.594 x 175.230 um
Utilization at floorplan       53.95%
Macro channels                 26.38 um each (four)
Placed cells                   79,629, 0.03% SLVT (21 cells)
=============================  ===================================

Timing at SS
------------

==========================  ========  ========  ===========
Stage                       WNS (ps)  TNS (ns)  Hold (ps)
==========================  ========  ========  ===========
Global placement, legal     -46.4     -0.61
Resizer repair              +0.03     0.0
Detailed placement          +1.1      0.0       -2.8
==========================  ========  ========  ===========

Hold is shown for completeness. It is measured on ideal clocks and is repaired after the clock
tree. The worst path is an 8 by 8 multiply in the project array::

    Startpoint: u_project.slice2[28]$_DFF_P_
    Endpoint: u_project.product3[1][15]$_DFF_P_
    -23.8  838.2   library setup time
    837.0   data arrival time
      1.1   slack (MET)

Paths within 10 ps of failing, by register group:

=======================================================  =========  =========
Start and end registers                                  Worst (ps) Endpoints
=======================================================  =========  =========
u_project.slice2 to u_project.product3                   1.1        39
u_depthwise.window_c to u_depthwise.product_d            1.5        6
u_expand.pixel2 to u_expand.product3                     1.6        42
u_expand.first5 to u_expand.acc                          2.6        19
u_depthwise.first_f to u_depthwise.acc                   2.7        12
u_expand.u_requant.high_sum to rounded                   3.9        2
u_project.first5 to u_project.acc                        3.9        13
u_param.u_depth_tap.entry to u_depthwise.product_d       6.9        6
u_project.init_bias to u_project.u_init.entry            7.7        6
u_regs.cfg to u_project.row                              8.2        2
ld_valid to u_load.ready_q                               9.4        1
=======================================================  =========  =========

The worst line-buffer read (``u_lb3`` to ``u_depthwise.window_c[0][3]``) arrives at 536 ps with the
macro's derated 240 ps access, and has 276 ps of slack.

Times
-----

Synthesis about 4 min 30 s, floorplan 57 s, power grid 1 min 39 s, timing-driven global placement with
stitching and legalization 7 min 12 s, repair 1 min 16 s, detailed placement and reports 40 s.

Not checked
-----------

The clock tree, hold at FF, routing, DRC and IR drop are later stages. The margins above leave
almost nothing for clock skew or routed parasitics on the multiplier and accumulator stages.
