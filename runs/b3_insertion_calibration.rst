Run b3: clock tree aimed at routed arrivals
===========================================

Run b2 showed that the routed clock arrives about 15 ps later than the M5 estimate that the
clock-tree script balances with, so the stream port registers (324 to 347 ps estimated) came out at
335 to 361 ps on global routes. Run b3 changed ``flow/cts.tcl`` in three ways and built the tree on
run r6's placement, the same database as run b6:

- the stream window is aimed 15 ps low, at 307 to 331 ps estimated, and a leaf's stream loads get
  only as many delay stages as keep its latest register under the top of that window;
- the clock gates are upsized from ICGx1 to ICGx4, because the gated subtrees set the insertion;
- the buffer of any leaf with a register above the window is swapped for a BUFx24.

Results at SS
-------------

=================================  =================  =================  ====================
Pins                               b6, M5 estimate    b3, M5 estimate    b3, global route
=================================  =================  =================  ====================
Registers, min / mean / max        271 / 312 / 350    262 / 303 / 334    278 / 321 / 354
Stream port registers              325 to 350         309 to 334         319 to 354
Macros                             309 to 317         290 to 297
=================================  =================  =================  ====================

After repair at both corners, setup slack was +0.7 ps at SS and hold slack +12.7 ps at SS and
+9.8 ps at FF, on the M5 estimate. The step took 8 minutes 37 seconds on 4 threads. The global-route
column was taken without repair, on global routes of the repaired tree, and is not a routed figure.

Diagnosis
---------

The offset between the estimate and global routing is 10 to 19 ps and not the same for every leaf,
and the stream registers alone spread over 25 ps before routing. The window of 30 ps is narrower
than that spread plus the error of the estimate, so balancing on the estimate cannot hold it. The
tree itself ends at 354 ps on global routes, 4 ps over the limit, at leaves of ``u_expand`` and
``u_depthwise`` under their clock gates.

Extraction of the routed run b6 then showed that the routed clock arrives about 20 ps earlier than
the M5 estimate, not later, so the 15 ps correction of this run went the wrong way. The script now
aims the window 20 ps high (``routing_offset`` of -20 ps) and keeps the clock-gate and leaf
upsizing. Since the offset varies by 10 ps between leaves, a robust fix balances the stream loads on
extracted parasitics after routing.
