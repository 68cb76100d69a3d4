Run s3: whole sign-off run on the final database of run e2
===========================================================

``signoff run signoff/irb.toml -D flow=build/flow/main -D final=build/irb/final -j 8 --record --out build/signoff/s3``
on commit ``1e22f25``, alone on the machine, about 53 minutes. ``build/flow/main`` holds run r6, whose
stage inputs equal the committed files; ``build/irb/final`` holds the database, netlist and GDS that
``make trim gds`` writes from the committed scripts (run e2). It wrote ``runs/signoff.csv``.

The verdict::

    SIGNOFF OPEN irb (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both open checks fail only on rows of ``signoff/pending``.

================  ======  ========================================================================
Check             Result  Notes
================  ======  ========================================================================
lock              PASS
size              PASS
structure         PASS    5 constant outputs and 9 unread inputs, listed with their reasons
design            PASS
crossings         PASS
bench             PASS    16 of 16 items; 297 cycles per output pixel on the workload
coverage          PASS    100% of lines and branches, 6 of 556 points excluded with reasons
equiv             PASS    compared with ``scan_en`` at 0
placement         PASS    84,224 cells, 55.52% utilization
parasitics        PASS
electrical        OPEN    slew over 320 ps at 3 pins at every corner, worst 396.2 ps at FF
                          (393.6 ps at SS); port buffers pass
corners           PASS
slack             PASS    36 of 36 items; setup +7.4 ps at SS, hold +0.05 ps at FF, +12.2 ps
                          at TT, +20.4 ps at SS
lvs               PASS    metal and vias traced to the cells' pins; the macros are black boxes
grid              PASS
power             PASS    79.04 mW at SS on the workload, 2.12 mW of it leakage
macros            PASS
exceptions        PASS
constrained       PASS
clocks            OPEN    port skew at SS 46.5 ps against 44.45 ps (5 of 467 port registers);
                          clock-pin slew 45.9 ps at TT, at most 60
sdc               PASS
ir                PASS    VDD 5.25 mV (0.83%), VSS 4.38 mV (0.70%), at most 2%
gatesim           PASS    24 of 24 items, bench on the synthesized and the routed netlist
routing           PASS    0 violations, 546,838 um of wire on M2 to M7
drc               PASS    no marker outside the 15 rules that stock blocks break, on 90 of 450
                          windows
mutants           PASS    28 of 30 (93%), control 20 of 20; survivors irb_seq.sv:63 and
                          irb_project.sv:146
rtl               PASS    compared with ``scan_en`` at 0
goals             PASS    bench_cycles_per_pixel 297, at most 310
antenna           N/A     the kit has no antenna rules
frozen, rebuilt,  N/A     nothing of the kind is configured
levels, faults
record            N/A     15 figures written to ``runs/signoff.csv``
================  ======  ========================================================================

From the run::

    OPEN  electrical   7 of 13 items passed, 778 s
            fail slew/func/SS: 3 pins over; worst u_expand.u_requant.raised[7]$_SDFF_PP0_/D 0.3936 ns (at most 0.32), u_expand.u_requant.half_step[31]$_SDFF_PP0_/D 0.3724 ns (at most 0.32) [open: ...]
    OPEN  clocks       15 of 16 items passed, 1687 s
            fail port_skew/func/SS/core_clk: 0.046478 ns (at most 0.04445), u_load.write_data[1]$_DFF_P_/CLK at 0.3387, mean 0.2922; 5 of 467 port registers over [open: ...]
    figures: ... power_mw=79.043 period_ns=0.889 setup_slack_ns=0.007374 hold_slack_ns=5.1e-05 timed_endpoints=518

Diagnosis of the two misses
---------------------------

- Slew. ``raised[7]`` and ``half_step[31]`` of ``u_expand.u_requant`` are constant flops whose D pins
  sit on the one tie-low net of the design: synthesis maps constants with ``hilomap -singleton``
  and no stage splits the tie, so a TIELOx1 at (158, 11) um drives ten loads, from the APB read-data
  ports on the west edge to flops at (51, 73) um. The third pin is the scan-enable of ``u_load``'s
  clock gate, which a BUFx24 drives from about 120 um away. The ECO's slew repair
  (``repair_design``) buffered three other nets and left these.
- Port skew. The five stream registers behind the ECO's delay buffer on leaf 0
  (``stream_clock_eco16642``) lie at 337.2 to 338.7 ps at SS; the bound is the mean register arrival
  (292.2 ps) plus 44.45 ps. At TT and FF they are within it (39.9 and 38.0 ps).

Only a routed ECO can mend either; see the README.

Project checks on the same database (run e2): insertion delay, utilization, SLVT share, scan shift
on the final netlist and four-state on the synthesized netlist all pass.
