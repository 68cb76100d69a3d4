Run s1: first sign-off run on run b6
====================================

``signoff run signoff/irb.toml -D flow=build/flow/r6 -D final=build/irb/b6final -j 6`` was started
on run b6's routed database and its GDS. The checks below had finished when these results were
committed. The rest (routing, drc, power, ir, clocks, sdc, constrained, exceptions, gatesim,
mutants, rtl, goals, record) had not, so no verdict and no runs/signoff.csv exist from this run.

================  ======  ========================================================================
Check             Result  Notes
================  ======  ========================================================================
lock              PASS
size              PASS
structure         PASS    5 constant and 9 unread APB bits listed with their reasons
design            PASS
crossings         PASS    func mode; shift only shifts chains and was not searched
equiv             PASS    compared with scan_en at 0
coverage          PASS    100% of lines and branches, 6 of 556 points excluded with reasons
grid              PASS
lvs               PASS    metal and vias traced to the cells' pins; the macros are black boxes
bench             PASS    16 of 16 items
placement         PASS
parasitics        PASS
corners           PASS
electrical        FAIL    5 pins over the 320 ps slew limit at SS, worst 400 ps at
                          ``u_expand.u_requant.raised[7]``; 5 scan ports without a port buffer
slack             FAIL    setup met in every mode and corner; hold misses at 2 or 3 of 25,774
                          endpoints, worst -13.0 ps at FF on ``ld_data[121]`` to
                          ``u_load.write_data[121]``
================  ======  ========================================================================

From the run::

    FAIL  electrical   6 of 13 items passed, 884 s
            fail slew/func/SS: 5 pins over; worst u_expand.u_requant.raised[7]$_SDFF_PP0_/D 0.4001 ns (at most 0.32)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5], scan_out[15], scan_out[2], scan_out[3]
    FAIL  slack        30 of 36 items passed, 891 s
            fail hold/func/FF: -0.01302 ns (at least 0), ld_data[121] to u_load.write_data[121]$_DFF_P_/D; 3 of 25774 endpoints miss, by 0.02499 ns in all

The misses are the work of the next pass: a hold and slew ECO on the routed database (delay cells
on the few input paths, a resize on the slow nets) and port buffers on the scan ports that the
stitcher connected straight to flops.

Remaining checks
----------------

The checks that had not finished were run afterwards on the same database and GDS with
``signoff run signoff/irb.toml -D flow=build/flow/r6 -D final=build/irb/b6final --only
routing,antenna,drc,power,ir,clocks,sdc,constrained,exceptions,rtl,goals,macros -j 4``. Gatesim,
mutants and the record were left out, since gatesim had passed on the clock-tree database and
mutants run in CI. The goal errs only because that selection has no bench to measure it.

================  ======  ========================================================================
Check             Result  Notes
================  ======  ========================================================================
macros            PASS
power             PASS    79.0 mW at SS on the workload's activity, 2.1 mW of it leakage
constrained       PASS
exceptions        PASS
clocks            FAIL    14 of 12,387 register clock pins over 60 ps of slew at TT, worst
                          115.8 ps at ``u_expand.pixel1[15]``; port skew 44.2 ps
sdc               PASS
ir                PASS    5.25 mV (0.83%) worst static drop, sources at the M8 crossings
routing           PASS    0 violations
drc               PASS    no marker outside the rules that stock blocks break, on 90 of 450
                          windows
rtl               PASS    compared with ``scan_en`` at 0
goals             ERROR   no bench in the selection, so no cycles-per-pixel figure
================  ======  ========================================================================

From the run::

    FAIL  clocks       14 of 16 items passed, 1350 s
            fail slew/func/TT: 115.83 ps (at most 60), u_expand.pixel1[15]$_DFF_P_/CLK; 14 of 12387 pins over
    PASS  drc          3 of 3 items passed, 3096 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 36278 markers lie in 15 rules that stock blocks break too, and are not judged

The slow clock edges come from long leaf wires. ``u_expand.pixel1[15]`` hangs alone from a
level-three buffer of the ``u_expand`` gated tree through 38 ps of wire, eight ``u_load.write_data``
stream registers lie at the far end of ``clknet_leaf_20_core_clk_regs`` and five ``u_load.entry``
registers at the far end of a gated leaf. The port skew of 44.2 ps is within 0.3 ps of sign-off's
bound (5% of the period), which caps the stream registers at about 336 ps at SS.
