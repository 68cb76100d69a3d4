Run s2: whole sign-off run on run b6
====================================

``signoff run signoff/irb.toml -D flow=build/flow/main -D final=build/irb/b6final -j 2 --record``
was started on commit ``dd7a9f2`` on run b6's routed database, netlist and GDS. That database is
what ``make route`` writes (``10_route.odb``) from the committed scripts, before the ECO stages.
``build/flow/main`` holds run r6, whose stage inputs equal the committed files. On two jobs it had
not finished when these results were committed: mutants, goals and the record were still to come. So ``runs/signoff.csv`` is not written yet.
Every miss found stands in ``signoff/pending``.

================  ======  ========================================================================
Check             Result  Notes
================  ======  ========================================================================
lock              PASS
design            PASS
size              PASS
structure         PASS    5 constant and 9 unread APB bits listed with their reasons
equiv             PASS    compared with ``scan_en`` at 0
placement         PASS
crossings         PASS
grid              PASS
lvs               PASS    metal and vias traced to the cells' pins; the macros are black boxes
power             PASS
parasitics        PASS
corners           PASS
coverage          PASS    100% of lines and branches, 6 of 556 points excluded with reasons
macros            PASS
bench             PASS    16 of 16 items
ir                PASS
exceptions        PASS
constrained       PASS
sdc               PASS
routing           PASS
gatesim           PASS    24 of 24 items, bench on the synthesized and the routed netlist
rtl               PASS    compared with ``scan_en`` at 0
drc               PASS    no marker outside the rules that stock blocks break, on 90 of 450
                          windows
electrical        FAIL    slew over 320 ps at 5 pins at SS (3 at TT and FF), worst 400.1 ps;
                          5 scan ports without a port buffer
slack             FAIL    setup met everywhere; hold misses at FF, TT and SS in both modes
clocks            FAIL    14 of 12,387 register clock pins over 60 ps at TT, worst 115.8 ps
================  ======  ========================================================================

From the run::

    FAIL  slack        30 of 36 items passed, 3430 s
            fail hold/func/SS: -0.007339 ns (at least 0), scan_in[5] to u_depthwise.u_requant.middle_part[28]$_DFF_P_/SI; 2 of 25774 endpoints miss, by 0.01006 ns in all
            fail hold/func/TT: -0.007888 ns (at least 0), ld_data[121] to u_load.write_data[121]$_DFF_P_/D; 1 of 25774 endpoints miss, by 0.007888 ns in all
            fail hold/func/FF: -0.01302 ns (at least 0), ld_data[121] to u_load.write_data[121]$_DFF_P_/D; 3 of 25774 endpoints miss, by 0.02499 ns in all
    FAIL  electrical   6 of 13 items passed, 3419 s
            fail slew/func/SS: 5 pins over; worst u_expand.u_requant.raised[7]$_SDFF_PP0_/D 0.4001 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 4822 s
            fail slew/func/TT: 115.83 ps (at most 60), u_expand.pixel1[15]$_DFF_P_/CLK; 14 of 12387 pins over

The hold misses are the three input paths and the two scan inputs that run b6 already showed. The
slew and port-buffer misses and the slow clock edges are those of run s1. Each is repaired by the
routed ECO (run e1), which had not produced a routed database when this run was recorded.

Project checks on the same database
-----------------------------------

=============================  ===========================================================
Check                          Result
=============================  ===========================================================
scripts/scan_shift.sh          PASS on the routed netlist: 16 chains (15 of 820 or 821
                               flops, one of 78), 12,387 scan flops, no wrong bit
scripts/fourstate.sh           PASS on the synthesized netlist (run p1)
scripts/insertion_delay.tcl    FAIL: every sink within 350 ps, 164 of 448 stream port
                               registers under 320 ps (run b6)
scripts/utilization.tcl        PASS, 55.41% (run b6)
scripts/slvt_share.tcl         PASS, 0.78% of cells (run b6)
=============================  ===========================================================
