Bonette-IRB integration notes
=============================

Bonette-IRB is delivered as one flat ASAP7 hard macro, ``irb_top``, with its own clock trees, power
grid up to M7 and scan chains. You place four copies of it in the NPU as they are, feed their power
from the NPU's M8 and M9 grid, and connect their streams to the shared-buffer crossbar. This page
states what the block gives you and what it expects from the NPU. Its ports, registers and stream
formats are specified in the Bonette-IRB interface, and the derivations behind the figures here are
in the Bonette-IRB plan.

Hand-off views
--------------

``make views`` (rules in ``flow/backend.mk``) builds the hand-off views from the final database,
after the routed ECO, and writes them to ``build/irb/views/``. They are built, not committed.

================  ======================  ==================================================
View              File                    Contents
================  ======================  ==================================================
GDS               ``irb_top.gds``         Layout with the standard cells and macros merged
LEF               ``irb_top.lef``         Outline, signal and power pins, obstructions
Liberty, SS       ``irb_top_ss.lib``      Timing model at SS, 0.63 V, 100 C
Liberty, FF       ``irb_top_ff.lib``      Timing model at FF, 0.77 V, 0 C
Netlist           ``irb_top.v``           Final netlist with scan and clock trees
SPEF              ``irb_top.spef``        Extracted parasitics of the routed block
SDC               ``irb_top_func.sdc``,   Constraints of the ``func`` and ``shift`` modes
                  ``irb_top_shift.sdc``
================  ======================  ==================================================

The LEF is an abstract of the routed block, with every layer that the block uses obstructed apart
from the pins. The SPEF is the final extraction with the kit's rules and the cut resistances that
sign-off uses, and the netlist and both SDC files are
copies of the final netlist and of the block's own constraints. Each Liberty view is written in a
session that has only its own corner loaded, and from constraints without a driving cell on the
clock ports. Its clock-to-output and setup and hold arcs therefore include the block's own clock
insertion at that corner.

Placement
---------

The block is a 1.4:1 rectangle with its long side south. The RTL is frozen and so is this outline,
sized at 54% utilization from the scan netlist of the frozen RTL (run r6).

=========================  ======================
Figure (run r6)            Value
=========================  ======================
Die                        243.594 x 175.230 um (42,685.0 um2)
Core                       239.274 x 170.910 um (40,894.3 um2)
Core margin                2.16 um on every side
Utilization at floorplan   53.97%
=========================  ======================

The pin order below holds for a copy placed in R0. A copy placed MY has its south-edge order reversed and its APB, clock, reset and scan pins on
the east edge, so the crossbar's bit order must then be reversed with it.

The LEF obstructs M1 to M7 over the whole outline apart from the pin shapes, and leaves M8 and M9
free. It sets no keep-out outside the outline. Leave the NPU's own routing room in front of the
south and west edges, where the signal pins come out.

Pins
----

The block has 315 signal pins. The 196 stream pins are on the south edge in the order that the
Bonette-IRB interface gives in its section Pin order on the south edge, with the load stream in the
western part and the result stream in the eastern part. The other 119 pins are on the west edge
below the macro row, in the order of the Bonette-IRB plan, section Pins, with ``core_clk`` at the
north end. Exact positions are those of the LEF.

=======  ======  =====  ========================  ==============================================
Edge     Pins    Layer  Pitch (run r5)            Extent (run r5)
=======  ======  =====  ========================  ==============================================
South    196     M5     1.152 um                  Load stream from 2.0 um east of the south-west
                                                  corner, result stream ending 2.0 um from the
                                                  south-east corner
West     119     M4     0.672 um                  ``core_clk`` at 86.0 um above the south edge,
                                                  3 um below the macro row at 89.0 um
=======  ======  =====  ========================  ==============================================

Routing layers
--------------

Signals inside the block use M1 to M7, and the block has nothing on M8 or M9. Over the block, M8
and M9 are reserved for the NPU's power grid.

Power
-----

The block's power pins are vertical M7 straps of VDD and VSS that run the full height of the block.
You connect them with V7 vias where the NPU's M8 straps cross them.

===================  ==============================================
Figure               Value
===================  ==============================================
Layer                M7, vertical
Strap width          0.544 um
Pitch                10.8 um for each net, one VDD and one VSS strap
VDD to VSS           5.4 um, centre to centre
Length               Full die height
===================  ==============================================

The exact positions are those of the LEF.

Static IR drop is limited to 3% of the supply per rail, and the drop in the NPU grid adds to the drop
inside the block. The budget is split as follows:

==================================================  =========  ============
Part                                                Share      At 0.63 V
==================================================  =========  ============
Block, from its M7 pins to every cell               2%         12.6 mV
NPU grid, from the bumps down to the block's M7     1%         6.3 mV
pins
Total per rail                                      3%         18.9 mV
==================================================  =========  ============

The block's analysis feeds current only at the crossings of its M7 straps with the NPU's M8 straps,
and assumes this M8 grid over each copy:

- M8 straps run east-west, one VDD and one VSS strap every 24 um, 12 um apart.
- The first VDD strap is 6 um and the first VSS strap 18 um above the block's south edge.

A grid at another offset still feeds each M7 strap every 24 um and changes only the end segments.
A coarser M8 pitch is outside the block's analysis, and the block's 2% then no longer holds. The
analysis runs at SS with the sustained workload's activity, with 2.0 mW for each 256x128 macro and
1.0 mW for the 256x64 added. It needs the routed block and has not been run yet, so the block's 2%
is a budget today, not a result.

Clocks
------

================  ====================  ============================================================
Clock             Frequency             Requirement
================  ====================  ============================================================
``core_clk``      1.125 GHz (889 ps)    Stream ports and the whole engine
``apb_pclk``      200 MHz (5 ns)        Asynchronous to ``core_clk``, APB ports and ``irq``
Both, shift mode  250 MHz (4 ns)        ``scan_en`` at 1
================  ====================  ============================================================

Inside the block, ``core_clk`` reaches every register and macro clock pin within 350 ps of
insertion at SS. The streams meet the crossbar flop to flop, and the crossbar's clock tree must be
balanced to 350 ps at SS. The block's stream port registers are balanced to 320 to 350 ps at SS
(the Bonette-IRB plan, section Stream-latency rule). They are then clocked close to the crossbar's
flops, which keeps both the crossbar's hold and the load stream's setup.

The port budgets are referred to the block's mean clock arrival at its registers:

=========================================  ========================================
Ports                                      Delay outside the block
=========================================  ========================================
``ld_valid``, ``ld_data``, ``res_ready``   400 ps input delay
``ld_ready``, ``res_valid``, ``res_data``  355 ps output delay
APB ports and ``irq``                      2.0 ns each way, on ``apb_pclk``
=========================================  ========================================

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block. The full behaviour at
the ports is in the Bonette-IRB interface, section Resets. For integration:

- The clock of each domain must run while its reset is low. ``apb_pclk`` must also run during a
  core reset, because the bridge sees the core reset in its own domain.
- ``core_rst_n`` must stay low for at least three ``apb_pclk`` cycles.
- Allow six ``apb_pclk`` cycles after ``core_rst_n`` rises before an APB access, and retry an access
  that ends with ``apb_pslverr``.
- After every core reset the block discards load beats until ``CTRL.LD_EN`` is set. Before setting
  it, stop or drain the load source until its next beat is a header, because a core reset can cut a
  burst in two.
- ``apb_presetn`` resets only the APB side and ``irq``, and the engine runs on.

Scan
----

The block has 16 scan chains. Chain 15 holds the ``apb_pclk`` registers and chains 0 to 14 the
``core_clk`` registers, so no chain crosses a clock domain. Shift runs at 250 MHz on both clocks
with ``scan_en`` at 1. The scan flop has only an inverted output, so a chain can invert between
``scan_in`` and ``scan_out``. The netlist gives each chain's order.
