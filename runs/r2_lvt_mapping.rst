Run r2: LVT mapping, repair, and a stalled legalizer
====================================================

Run r2 took a later RTL through the flow with ABC mapping in LVT alone. The cell count fell to
82,594 and the cell area to 10,909 um2 (scan flops counted), mostly from RTL changes between the
runs. The core shrank to 236.628 x 169.020 um (die 240.948 x 173.340 um), and each macro channel to
25.72 um.

.. image:: r2_place_global.png

Timing at SS
------------

========================  ===========  ==========  ====================
Stage                     WNS (ps)     TNS (ns)    Failing endpoints
========================  ===========  ==========  ====================
Global placement          -508.6       -178.3      1,106
Resizer repair            -216.1       -68.6       899
========================  ===========  ==========  ====================

From the resizer log::

    [INFO RSZ-0045] Inserted 336 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 3654 instances: 479 up, 0 up match, 0 down, 3175 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | ... | -216.107 | -74114.3 | -68608.3 | 899 | u_project.u_init.entry\[0\]\[223\]$_DFFE_PP_/D

The remaining paths are RTL depth: the project unit's initial-value precompute (residual shift and
32-bit add from a configuration register across the die) and the requantizers' 32 by 9 bit partial
products. Repair changed 3,175 cells to a faster flavour and added 0.2% of area.

Stalled legalizer
-----------------

Detailed placement ran for more than 14 minutes without output. The same database legalized in 3 s
once the four channel blockages with a density limit were removed::

    Total cells:                   87369
    Total Placement Failures:          0

The legalizer searches without end around partial blockages. The flow now removes them after global
placement, which is the only step that honours them, and legalizes right after placement so that
the CI check sees legal cells against the macro halos. A hard blockage now covers each macro with its
halo, because global placement left 35 cells inside the halos without it.

Times
-----

Synthesis 6 min 38 s, floorplan 28 s, power grid 2 min, timing-driven global placement 8 min 30 s,
repair 7 min 45 s.
