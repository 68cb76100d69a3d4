Run r6: pipelined RTL through detailed placement
================================================

Run r6 takes the RTL after the requantizer, reduction and initial-value pipelining and the
per-unit reset copies through the flow of run r5, with the scan stitcher that renames the tie net
left on ``scan_out[0]``. Setup and hold close at SS with ideal clocks and placement-estimated wires.

.. image:: r6_place_detail.png

=============================  ===================================
Figure                         Value
=============================  ===================================
Cells after synthesis          79,295 (20,815.6 um2 with macros)
Scan netlist                   11,399.0 um2 of cells, 79,287 instances
Core                           239.274 x 170.910 um (40,894.3 um2)
Die                            243.594 x 175.230 um
Utilization at floorplan       53.97%
Macro channels                 26.379 um each
Placed cells                   77,289 (LVT 76,739, RVT 550, SLVT 0)
Worst setup slack at SS        +12.1 ps, TNS 0
Worst hold slack (ideal)       +3.9 ps
Scan chains                    15 core chains of 817 to 818 flops, chain 15 with 78 APB flops
=============================  ===================================

From the detailed placement log::

    place_detail: 0 failing register groups
    worst slack max 12.1
    worst slack min 3.9
    place_detail: 77289 cells, LVT 76739, RVT 550, SLVT 0 (0.0%, cap 35%)

No register group has negative slack. The worst line-buffer read (``u_lb2`` to
``u_depthwise.window_c``) arrives at 537 ps and keeps 279 ps.

The scan shift check (scripts/scan_shift.sh) on run r5's placed netlist failed on chain 0 alone:
its output read 0 where the pattern had a 1 and unknown where it had a 0. ``scan_out[0]`` was still
the name of the single tie net that synthesis shares among constant bits, so the netlist writer
merged the chain's end with the tie. With the rename in flow/scan.tcl the check was run again on
run r6's placed netlist.

Not checked here: the clock tree, hold at FF with a built tree, routing, IR drop.
