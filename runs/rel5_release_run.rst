Run rel5: the release run of release 1.4, from an empty build folder
====================================================================

Release 1.4 adds one bench check to release 1.3 and changes no RTL, constraint or flow script: the
``core_reset`` run holds the pace of every block run whole after a core reset to the pace of the
same block after the first reset (commit ``108b87a``). Run rel5 is the release run on that commit.
It rebuilt the block from synthesis, and every database figure, view and sign-off figure came out
equal to those of run r11 and its sign-off run s7.

Command
-------

In a fresh clone of commit ``108b87a`` (nothing uncommitted), with ``build/`` linked to a new,
empty folder, alone on the machine apart from one ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` in the first 5 minutes and three short bench runs::

    /usr/bin/time -v make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=12

It ran from 05:58:02 to 08:22:53 on 2026-12-24: **2 h 24 min 51 s** of wall time, exit status 0,
with a peak resident set of 33,895,968 kB (32.3 GiB, ``/usr/bin/time -v``). The detailed router
reported at most 32,644 MB. The verdict was::

    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irb: 30 passed; not applicable: frozen, antenna, levels, faults

with ``signoff/pending`` empty. Before it, in the same command: insertion delay, utilization
(55.51%), SLVT share (0.74%), timing coverage in all four views, the electrical check, scan shift,
four-state and the pin table, all PASS, and HANDOFF PASS.

Wall time by stage
------------------

From the modification times of each stage's output:

==================================  ==========
Stage                               Wall time
==================================  ==========
Synthesis                           1.2 min
Floorplan, power grid, placement    10.6 min
Clock tree                          8.3 min
Global route and its repair         11.1 min
Detailed route                      42.5 min
Fill, shift timing after routing    4.9 min
Routed ECO                          32.3 min
Trim and final timing               5.9 min
GDS                                 2.5 min
Views                               2.8 min
Feed points, project checks,
hand-off check                      8.9 min
``signoff run --release`` (-j 12)   14.0 min
Whole command                       144.9 min
==================================  ==========

Repeat of run r11
-----------------

Run r11's build folder was on another machine and is gone, so the databases could not be compared
byte for byte. What could be compared:

- The detailed route took the same five passes as run r11 (21,100, 1,921, 890, 17 and 0
  violations) and the ECO's incremental route the same four (1,011, 166, 158 and 0).
- The 13 rebuilt views (LEF, the eight timing models and four clock reports) equal the committed
  ``views/`` of run r11 byte for byte (``rebuilt`` 13 of 13, and ``cmp`` of each).
- The layout picture of the final database, drawn with ``flow/picture.tcl`` and
  ``flow/picture.py``, equals ``r11_final_cells.png`` byte for byte, which is why no new picture is
  committed.
- The 16 figures that ``signoff.csv`` holds from run s7 are equal (``record`` 17 of 17), and so
  is every other figure that run s7's record gives:
  setup +3.8 ps at SS; hold +12.5 / +14.4 / +7.1 ps at SS / TT / FF in both modes; clock-pin slew
  55.3 ps at TT; port skew 31.2 ps; IR drop VDD 5.27 mV (0.84%) and VSS 5.68 mV (0.90%); power
  78.87 mW; 84,139 cells; 549,231 um of wire; mutants 28 of 30 and 19 of 20; gate-level bench 24
  of 24.
- The insertion check gave registers 292.9 to 347.9 ps and stream registers 320.5 to 347.8 ps at
  SS, macros 301.7 to 309.9 ps, as in run r11.

The bench check of commit 108b87a
---------------------------------

The ``core_reset`` run first runs ``s1_nores`` and ``smallest_a`` whole after the first reset,
with ``res_ready`` high, and counts the core cycles from each block's first load beat to its last
result beat. Every later block of the run that is run whole after a core reset must take exactly
as many cycles, since a core reset resets every register of the engine. In run rel5's bench, and in
all eight gate-level runs of ``core_reset`` (synthesized and final netlists, three random starts
and all ones)::

    pace after the first reset: s1_nores 30563 cycles, smallest_a 585 cycles
    s1_nores after two cut blocks: 30563 cycles, as after the first reset
    smallest_a after an idle core reset: 585 cycles, as after the first reset
    smallest_a after core resets inside APB accesses: 585 cycles, as after the first reset

Faults tried on a scratch copy of the RTL (not committed), each with the bench of ``108b87a``:

================================================  =====================================================
Fault in ``rtl/irb_depthwise.sv``                 Bench
================================================  =====================================================
Line 194, ``tap_claimed <= 3'd0`` left out        FAIL in ``core_reset``: s1_nores after two cut blocks
                                                  takes 32,058 cycles against 30,563. Without the
                                                  check all 12 runs pass: the cut leaves a claim of 1,
                                                  and the later blocks wait for one tap word more and
                                                  stay bit-exact.
``scale_claimed <= 3'd0`` left out                FAIL in ``core_reset``: 43,411 cycles against 30,563
``bias_claimed <= 3'd0`` left out                 passes all 12 runs: no restart in any run meets a
                                                  bias claim in flight (a scratch print of
                                                  ``bias_claimed`` at every restart never fired)
================================================  =====================================================

The pace after an abort (a header error in a running block, ``regs_errors``) is not compared,
since that run has no block from the first reset with the same load sequence to compare with.

CI-style check on commit ``108b87a`` in the working checkout, ``signoff run signoff/irb.toml
--only lock,design,bench,coverage,mutants -j 4``: 5 passed in 4 min 40 s, bench 16 of 16, lines
and branches 100%, mutants 28 of 30 and 19 of 20, with the same three survivors as run s7.

CI: ``.ci/run`` with an empty ``HOME`` in a clean clone of commit ``7cfb508`` (the record's first
commit; ``108b87a`` plus documents and run records) passed in 5 min 38 s, exit 0: the model and
cases, lock, design, bench 16 of 16, coverage, mutants 28 of 30 and 19 of 20, the CI flow through
global placement, the early sign-off run (5 passed) and the floorplan and scan check.
