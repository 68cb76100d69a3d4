Run r1: first synthesis and global placement
============================================

The first synthesis of the whole RTL mapped over all three threshold flavours, as the platform does
with three entries in its flavour list. It gave far more cells than the plan's estimate, and the
placed design missed the clock by more than half a period.

Synthesis
---------

========================  =========
Figure                    Value
========================  =========
Cells (macros excluded)   118,468
Cell area                 14,228 um2
Flops (DFFHQNx1)          11,421
Macro area                10,534 um2
Cells by flavour          RVT 91,604, LVT 13,268, SLVT 13,596
Synthesis time            9 min 18 s (ABC 477 s)
========================  =========

The cell count is 2.4 times the 50,000 estimate and above the ceiling of 100,000 cells in the
specification's limits. ABC picked RVT for most gates, although LVT has the same area.

Floorplan and placement
-----------------------

The scan netlist (every DFFHQN swapped to SDFH) has 15,275 um2 of cells. At 54% the core is
259.686 x 185.490 um (die 264.006 x 189.810 um), and each of the four macro channels is 31.48 um
wide. Timing-driven global placement took 11 min 20 s and grew the cell area by 12%.

.. image:: r1_place_global.png

From the placement log and the timing report at SS (estimated wires, ideal clocks)::

    [INFO GPL-1013] Total timing-driven delta area: 4179.40 (+21.38%)
    worst slack max -495.03
    tns max -505831.34
    Startpoint: u_regs.cfg[0]$_SDFFE_PN0P_
    Endpoint: u_project.u_init.entry[0][158]$_DFFE_PP_
    -495.0   slack (VIOLATED)

The worst path runs from a configuration register through a buffer tree across the die into the
project unit's initial-value precompute, whose 32-bit add ABC had mapped as a ripple of MAJ cells
(37 cells deep). The requantizer's scale multiplier and the accumulator enables followed at -460 ps
and -340 ps.

Decision
--------

A later RTL snapshot was synthesized both ways. Mapping in LVT alone gave the same area (9,969 against
9,968 um2 of cells, 82,602 against 82,525 cells) and a worst slack of -175 ps against -414 ps on the
netlist without wires. The flow now maps in LVT only and leaves SLVT to the resizer's threshold swap.
Resizing and detailed placement were not run on r1.
