Run b1: clock tree within 350 ps
================================

Run b1 built the clock trees on run r4's placed database (79,629 cells, setup slack +1.1 ps at SS
with ideal clocks) with ``flow/cts.tcl``, and repaired setup and hold at SS and FF together. The
figures below are at SS, midway between the early and late derated arrival, with clock wires
estimated on M5. They are estimates until the routed block is extracted.

.. image:: b1_cts.png

Tree structure
--------------

Five trial trees were built on an earlier placement (run r2's database, legalized without the
channel blockages) before the real run. The first kept the stock choices, LVT buffers and the
macros on the nearest leaf net:

================================================  ======================  ===============
Trial                                             Registers min/mean/max  Macros
================================================  ======================  ===============
LVT tree, macros on the nearest leaf              377 / 408 / 724         454 to 724
Buffer beside the clock pin                       332 / 361 / 440         434 to 487
SLVT clock buffers                                289 / 314 / 371         377 to 427
Clusters of 30 sinks within 60 um                 276 / 300 / 353         371 to 400
Macro branch and stream delays                    277 / 304 / 346         289 to 297
================================================  ======================  ===============

The clock port's BUFx2 driving cell saw the 30 fF wire to the tree root, which cost 110 ps at the
port and another 60 ps in the root buffer. A BUFx12 beside each clock pin now drives that wire.
Macros on a leaf net loaded it with up to 140 um of wire and their 25 fF clock pins, which delayed
the leaf's own registers by 100 ps. The macros now have a branch of their own from the pin buffer:
a trunk buffer at the top of the logic band, one buffer at the top of each shared channel for the
pair that faces it, and delay stages at the head until the macros meet the registers' mean arrival.

The tree builder balances the ungated registers against the eight clock gates and their subtrees.
The deepest gated subtree (``u_depthwise``, 3,776 sinks) sets the insertion, and the rest wait for it
through ten delay buffers. SLVT clock buffers and larger sink clusters took one level out of it.

The 448 stream port registers came out at 247 to 334 ps. Their leaf loads were delayed by 52
buffers beside them in three rounds, to 324 to 347 ps.

Results
-------

===========================================  ===============  ===============
Figure                                       After the tree   After repair
===========================================  ===============  ===============
Registers, min / mean / max (ps)             280 / 310 / 347  281 / 310 / 346
Macros (ps)                                  309 to 316       309 to 316
Stream port registers (ps)                   324 to 347
Setup WNS / TNS at SS                        -30.1 / -0.98 ns  -0.4 ps / -0.6 ps
Hold WNS at SS / FF                          -73.6 / -55.2 ps  +17.6 / +9.8 ps
===========================================  ===============  ===============

Hold repair inserted 4,487 buffers at a 10 ps margin, mostly on the stream inputs (clocked 20 ps
after the mean) and on the line-buffer write data, since the macros need about 50 ps of hold.
Setup repair inserted 73 buffers and changed the flavour of 164 cells. The run took 10 minutes on 8
threads.

Scan enable
-----------

Global routing of the first tree stalled in its overflow iterations with ``scan_en`` as one net of
11,954 pins (GRT-0281). Case analysis holds ``scan_en`` constant in both modes, so no repair step
had buffered it. The clock-tree script now lifts the case analysis for one ``repair_design`` when the
net still has more than 64 pins, which inserted 962 buffers in it, and the tree was built again with
the same figures. Placement buffers the scan enable itself from run r5 on, and the step then does
nothing.

Unchecked
---------

The stream register window rests on estimated wires, and its top (347 ps) leaves 3 ps to the
limit. The routed figures come from ``scripts/insertion_delay.tcl``.
