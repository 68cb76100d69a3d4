Run e2: routed ECO with every wire routed again, then the flavour trim
=====================================================================

``make eco trim THREADS=8`` from run b6's routed database (``10_route.odb`` with its extraction), the
ECO of commit ``c4a9679`` (``flow/eco.tcl``) and the trim of the commit that this record comes with
(``flow/trim.tcl``, ``flow/flavour.tcl``). It ran alone on the machine. Outputs: ``11_eco.odb`` and
``11_eco.spef`` in ``build/flow/back/``, and the final database, DEF, netlist, GDS and views in
``build/irb/final/`` and ``build/irb/views/``.

What changed from run e1
------------------------

Run e1's detailed routing rerouted only the changed nets, then every net within 2 um of a change
(12,831 nets). It stopped twice on DRT-1231 at pins of flops that it had not touched, and every pass
walked the whole block anyway (20 to 25 minutes a pass). Run e2 destroys the wires of every signal
and clock net after the incremental global route and routes them all again on the kept guides, as
run b6 did from scratch. The ECO's placement and repair are those of e1, unchanged.

ECO before routing (same as e1)
-------------------------------

From the log::

    eco_start: ss setup WNS 13.2 ps TNS 0.0 ps, hold WNS -13.3 ps TNS -26.9 ps
    eco_start: ff setup WNS 206.7 ps TNS 0.0 ps, hold WNS -15.2 ps TNS -35.3 ps
    eco: 5 scan ports buffered
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 580 hold buffers.
    eco_repaired: ss setup WNS 13.2 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps
    eco_repaired: ff setup WNS 195.3 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    eco: 596 cells added, resized or moved, 85317 nets to route again

Four clock nets got a buffer beside their slow clock pins, 13 stream delay buffers changed flavour,
and the stream registers on leaves 0 and 20 (5 and 16 registers) got delay buffers of their own.

Detailed routing
----------------

Six passes, 99.9 minutes on 8 threads, 32.8 GB at the peak, ending with no violation::

    violations by pass: 21,122  2,063  959  13  1  0
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 12:24:59, elapsed time = 01:39:52, memory = 29149.96 (MB), peak = 32801.33 (MB)

Wire length 546,837 um: M2 167,154, M3 192,706, M4 103,549, M5 23,199, M6 58,634, M7 1,592, none on
M1, M8 or M9.

On its own extraction the routed ECO came out as::

    eco: ss setup WNS -26.9 ps TNS -26.9 ps, hold WNS 14.1 ps TNS 0.0 ps
    eco: ff setup WNS 176.9 ps TNS 0.0 ps, hold WNS -6.4 ps TNS -20.7 ps
    eco: 448 stream port registers at 317.3 to 345.3 ps at SS

The setup miss is one endpoint, the clock enable of the residual memory (``u_res.u_macro/ce_in``),
behind two of the new hold buffers, whose routed wires were longer than the estimate. The hold misses
are input and scan paths at FF, within 6.4 ps.

Trim
----

The trim (no new wire: each swap keeps the footprint) first moves stream leaves into the window by
their own delay buffer's flavour, then by the flavour of the clock buffer above it, and then mends
hold and setup by flavour on each missing path (``flow/flavour.tcl``: registers on the path may
change, clock cells and macros not; the hold target is +2 ps). Three versions ran on the same
``11_eco.odb``:

=====  ==========================================================  =========  =========  =============
Trim   Change                                                      SS setup   FF hold    Stream at SS
=====  ==========================================================  =========  =========  =============
v1     stream buffers, then flavour repair of missing paths only   +7.4 ps    -1.6 ps    317.3 - 338.9
v2     also the clock buffers above stream leaves, registers may   +7.4 ps    0.0 ps     321.7 - 338.7
       change
v3     the hold target of +2 ps read in the timer's unit (v2 gave  +7.4 ps    +0.1 ps    321.7 - 338.7
       it in seconds, so only missing paths were taken)
=====  ==========================================================  =========  =========  =============

From the log of v3::

    trim: clkbuf_leaf_3_core_clk_regs above net10898, SL to L, summed stream miss 9.4 ps before and 4.6 after
    trim: 3 clock buffers above stream leaves swapped
    trim: hold16661 R to SL for u_res.u_macro/ce_in, -26.9 to -6.3 ps
    trim: hold16660 R to SL for u_res.u_macro/ce_in, -6.3 to 12.4 ps
    trim: 10 flavour swaps, worst hold 0.1 ps, worst setup 7.4 ps
    final: ss setup WNS 7.4 ps TNS 0.0 ps, hold WNS 14.1 ps TNS 0.0 ps
    final: ff setup WNS 176.9 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps
    final: 448 stream port registers at 321.7 to 338.7 ps at SS
    final: 0 register clock pins over 55 ps

What is left
------------

- Slew: the trim's own report still shows three pins over 320 ps (396 ps at
  ``u_expand.u_requant.raised[7]`` D, 375 ps at ``half_step[31]`` D, 365 ps at the scan-enable pin of
  ``u_load``'s clock gate, on a net whose driver sits about 120 um from it). A flavour swap cannot
  mend a wire's resistance; these need buffers, and so another routed ECO.
- Port skew: the five stream registers behind the ECO's delay buffer on leaf 0
  (``stream_clock_eco16642``) came out at 337.2 to 338.7 ps at SS, where the estimate before routing
  put them inside the window. Sign-off's bound is 44.45 ps above the mean register arrival
  (292.2 ps), so they are about 2 ps late; the buffer is already SLVT and the leaf driver above it
  too.
- The stream-latency rule now holds: every stream port register at 321.7 to 338.7 ps at SS.

Sign-off preview on the v2 trim
-------------------------------

``signoff run signoff/irb.toml -D final=build/irb/t2 --only clocks,slack,electrical -j 4`` on a copy
of the v2 trim's database (before v3), with the pending list of run s2::

    FAIL  electrical   7 of 14 items passed, 663 s
            fail pending/port_buffers: nothing fails under the pending row irb:electrical:port_buffers: remove the row
            fail slew/func/SS: 3 pins over; worst u_expand.u_requant.raised[7]$_SDFF_PP0_/D 0.3936 ns (at most 0.32), ...
    FAIL  slack        36 of 37 items passed, 666 s
            fail pending/hold/*: nothing fails under the pending row irb:slack:hold/*: remove the row
    FAIL  clocks       15 of 17 items passed, 1213 s
            fail port_skew/func/SS/core_clk: 0.046498 ns (at most 0.04445), u_load.write_data[1]$_DFF_P_/CLK at 0.3387, mean 0.2922; 5 of 467 port registers over
            fail pending/slew/*: nothing fails under the pending row irb:clocks:slew/*: remove the row
    figures: period_ns=0.889 setup_slack_ns=0.007374 hold_slack_ns=4.5e-05

So hold, the scan port buffers and the clock-pin slew now pass, and their pending rows are gone; the
slew row is narrowed to three pins and a port-skew row is added.

Project checks on the v3 database
---------------------------------

=============================  ===========================================================
Check                          Result
=============================  ===========================================================
scripts/insertion_delay.tcl    PASS: stream port registers 321.7 to 338.7 ps, macros 282.2
                               to 290.7 ps, every sink within 350 ps
scripts/utilization.tcl        PASS, 55.52%
scripts/slvt_share.tcl         PASS, 641 of 84,224 cells (0.76%)
scripts/fourstate.sh           PASS on the synthesized netlist
=============================  ===========================================================

Picture
-------

.. image:: e2_final_cells.png

Cells of the final database (fill and decap left out): flops orange, logic blue, buffers green,
macros purple.
