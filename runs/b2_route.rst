Run b2: first routed block
==========================

Run b2 routed run b1's clock tree database with ``flow/route.tcl``: global routing on M2 to M7 with
the clock on M4 to M7, repair on global-route parasitics at SS and FF, detailed routing, fill and the
final database. It aimed at one complete routed database and GDS, so that a full sign-off run can
list every miss.

Global routing
--------------

The first attempt, with ``scan_en`` still one net of 11,954 pins, was stopped after 12 minutes in
the fourth overflow iteration. With the scan enable buffered (run b1), global routing finished in
2 minutes with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              822862        336686           40.92%             0 /  0 /  0
    M3             1110911        334257           30.09%             0 /  0 /  0
    M4              853312        155826           18.26%             0 /  0 /  0
    Total          5111676        976426           19.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 711022 um

Pin access before it took 8 minutes. Repair then inserted 143 setup and 500 hold buffers and
changed 550 cells, and the changed nets were routed again without overflow.

=====================  ===============  ===============
Figure                 Global route     After repair
=====================  ===============  ===============
Setup WNS / TNS, SS    -54.6 / -6.6 ns  -5.5 / -0.008 ns
Hold WNS, SS / FF      +14.5 / -19.8    +22.2 / +7.2
=====================  ===============  ===============

All figures are in ps unless marked. The clock wires were estimated on M5 at the clock tree, so
the hold margin of 10 ps left there fell to -19.8 ps at FF on global-route parasitics.

Detailed routing
----------------

Detailed routing started from the saved global route. Pin access took 8 minutes again, and the
first iteration took 27 minutes on 8 threads and ended with 20,800 violations at 29 GB::

    [INFO DRT-0199]   Number of violations = 20800.

The run was stopped by hand in its second iteration. A second detailed route of the same scripts
(run b6, on run r6's placement) had started beside it, and the two would have needed more than the
47 GB of the machine. Run b6 carries the routed block of this session.

Insertion on global-route parasitics
------------------------------------

The clock tree was measured again on this run's global routes, at SS:

=============================  ======================  ======================
Pins                           M5 estimate (run b1)    Global route
=============================  ======================  ======================
Registers, min / mean / max    281 / 310 / 346         292 / 326 / 369
Stream port registers          324 to 347              335 to 361
=============================  ======================  ======================

On global-route parasitics the clock reads about 15 ps slower than the M5 estimate, and both the
350 ps limit and the stream window seemed missed. Extraction of the routed run b6 later showed the
clock 20 ps faster than the M5 estimate instead, so global-route parasitics are no guide to the
routed insertion here.

