Bonette-IRB plan
================

Bonette-IRB computes one MobileNetV2 inverted-residual block per pass. Input rows enter on the
128-bit load stream and pass through a 1x1 expand array, a circular line buffer of four row slots, a
3x3 depthwise array and a 1x1 project array. They leave as int8 pixels on the 64-bit result stream.
The block is hardened as one flat ASAP7 macro, the level ``irb`` with top module ``irb_top``, and
the NPU places four copies of it. What you see at the ports and registers is specified in the
Bonette-IRB interface. This page gives the design behind it and derives its sizes, budgets and
floorplan.

The split into three arrays and the channel-first storage follow An Efficient and Scalable
MobileNet Accelerator Based on FPGA, sections 3.2 and 3.3. The number format here is int8 with
int32 accumulation.

Data path
---------

Figures in this section are at ``irb_pkg::LANES`` = 4, and a group is four channels. The loop
counts are for the largest block, 32 input, 128 expanded and 32 output channels.

=================  ===============================  =====================  ===========================
Unit               Work per cycle                   Loop per output pixel  Memory reads
=================  ===============================  =====================  ===========================
``irb_expand``     4 expanded by 4 input channels   32 x 8 groups, 256     One expand weight word a
                                                    cycles                 cycle
``irb_depthwise``  4 channels, one kernel column    32 groups x 3          Three line-buffer banks a
                   of 3 rows                        columns, 96 cycles     cycle, five parameter
                                                                           words a group
``irb_project``    4 output by 4 expanded channels  8 x 32 groups, 256     One project weight word a
                                                    cycles                 cycle, one residual word
                                                                           for two output groups
``irb_requant``    Scale, round, shift and clamp    One group of 4         None
(three)            of one lane                      results in 4 cycles
=================  ===============================  =====================  ===========================

Expand does 128 x 32 = 4,096 multiplies a pixel at 16 a cycle, depthwise 128 x 9 = 1,152 at 12 a
cycle, and project 4,096 at 16 a cycle.

Each array multiplies, reduces and accumulates in separate register stages. The products are
registered, then summed in pairs, then the pair sums are added (at depthwise, one pair and the third
product). Between groups the last reduction register is loaded with zero instead of holding its
value, so the accumulator needs no enable. Its loop is therefore only the accumulator register, a
2:1 select between the accumulator and the initial value, and a 32-bit parallel-prefix adder back
into the register. Every macro output is registered before it reaches arithmetic.

The initial value is taken into its own register one cycle before a group's first accumulation.
The select is driven by a first-of-group flag that is registered 16 times in each array, once for
each byte of each lane's accumulator. The copies are kept in synthesis, so that no select net spans
the array and no buffer tree sits in the loop.

At expand and depthwise the initial value is the bias word. Project builds its initial value one
output group ahead in three register steps, and queues up to two of them:

=====  =====================================================================================
Step   Register contents
=====  =====================================================================================
Shift  The bias, and the residual input shifted left by the residual shift (zero without the
       residual)
Add    Their 32-bit sum
Push   The sum written into the two-entry initial-value queue
=====  =====================================================================================

The residual flag and shift are read from local copies inside project, which are loaded every cycle
from the configuration registers. The configuration is stable during a block, and the copies keep
the configuration nets out of the add.

Expand collects 16 expanded channels of one pixel in a 128-bit staging register and writes the
line-buffer word whole, because the macros have no write mask. Depthwise reads the same address in
the three banks that hold rows r-1, r and r+1, selects the 32-bit slice of its group, and masks
padded rows and columns to zero instead of storing them. A padded row occupies no bank, and the chip
enable of the bank it would use stays low. Depthwise results fill one half of a 2 x 1024-bit buffer
while project reads the other half for its whole 256-cycle pixel. Project packs eight results into
a 64-bit beat and pushes it into the result FIFO.

Each requantizer takes one group of four accumulators with their scale word, holds them, and feeds
one lane a cycle into a nine-stage pipeline. The lane's 32-bit accumulator and 16-bit scale form a
48-bit product.

=====  =====================================================================================
Stage  Work
=====  =====================================================================================
1      Sixteen partial products, reduced to four rows by four levels of carry-save adders
2      The four rows and the rounding half (``1 << (shift - 1)``, nothing at shift 0) reduced
       to two rows
3      Low 16 bits of the 48-bit add, carry registered
4      Middle 16 bits, carry registered
5      High 16 bits
6      Arithmetic right shift by 0 to 31
7      Saturation to int8
8      Lower bound of the channel
9      Upper bound of the channel, and the lane collected into the group's 32-bit result
=====  =====================================================================================

At expand and depthwise a negative lower bound is raised to zero in hardware, and no parameter can
switch ReLU6 off.

The requantizers were serialized to save area, after the first synthesis (run r1) came out far
above the cell estimate (see Lane count). One lane a cycle is enough wherever a group takes at least
four cycles. Project takes ``Cexp / 4`` cycles a group (at least 4), and depthwise needs five reads
of the parameter port a group. Expand takes ``Cin / 4`` cycles a group, so the serialized requantizer costs throughput only
when Cin is 12 or less. Expand then spaces its groups four cycles apart. The sustained workload
(Cin = 32) is not affected.

Sequencing
~~~~~~~~~~

``irb_seq`` keeps the row and column counters, the stride and padding state, and one held flag for
each row slot. Expand fills a slot only after depthwise has released it. Depthwise starts an output
row only when the last input row of its window is complete, and a padded row counts as complete
without holding a slot. With the residual enabled, the load unit fills a residual slot only after
project has finished the output row that used it. No line-buffer bank is read and written in the
same cycle. From the last write into a row slot to the first depthwise read of that row takes at
most 5 cycles when depthwise is waiting for it.

Stalls travel upstream one stage at a time. A full result FIFO stops project, a full depthwise
buffer stops depthwise, held slots stop expand, and a full expand pixel buffer (two 256-bit
entries) drops ``ld_ready``. Stride 2 reads every other row and column with the same four slots.
Expand then waits for free slots, which costs throughput only.

``irb_load`` parses the load stream as the Bonette-IRB interface, section Load stream, describes.
Weight and parameter payloads are written straight into their macros. Input pixels go to the expand
pixel buffer, and with the residual enabled the 16 central columns of each row also go to the
residual buffer.

Lane count
~~~~~~~~~~

Cycles per pixel scale as 4 / LANES. The RTL accepts LANES = 4 only, because the memory word
layouts are written for four lanes.

The requirements estimate about 50,000 placed cells. The first synthesis (run r1) gave 118,468
cells, mapped over all three threshold flavours. Run r2, on a later RTL mapped in LVT alone, gave
82,594, and the scan netlist of run r5 has 79,389. LANES = 2 halves every array and doubles every
loop (512, 192 and 512 cycles), and would come nearer the estimate. The figures below are estimates
from a synthesis of the units one by one, with the arrays halved and everything else unchanged.

=============================  ===============  ===============
Unit                           LANES = 4        LANES = 2
=============================  ===============  ===============
``irb_depthwise``              about 18,000     about 9,000
``irb_project``                about 11,400     about 5,700
``irb_expand``                 about 9,300      about 4,650
Three requantizers             about 15,900     about 15,900
Rest of the block              unchanged        unchanged
Whole block                    79,389 (run r5)  about 55,000 to 60,000
=============================  ===============  ===============

The cell counts of the three arrays exclude their requantizers, at about 5,300 cells each. At these
sizes the core would still be about 219 to 224 um wide (an estimate), and the macro row would fit.
But each weight word then serves two cycles, and the sustained workload would take about 297 x 2 =
594 cycles a pixel against the limit of 310 in the specification. LANES therefore stays at 4.

LANES = 8 doubles every array and halves every loop (128, 48 and 128 cycles). Expand and project
would each need two weight words a cycle from one single-port macro, and the parameter port would
have to serve 248 reads in a 144-cycle pixel period, 1.7 a cycle. That is outside what this memory
set supports, and choosing it reopens the memory plan and its review.

Memories
--------

Every macro sits behind ``irb_sram_256x128`` or ``irb_sram_256x64``.

===============  ===================  =================================================  ==========
Instance         Macro                Contents                                           Words used
===============  ===================  =================================================  ==========
``u_lb0`` to     fakeram_256x128      One row slot each, 18 columns of 128 expanded      144
``u_lb3``                             channels
``u_wexp``       fakeram_256x128      Expand weights                                     256
``u_wprj``       fakeram_256x128      Project weights                                    256
``u_prm``        fakeram_256x128      Depthwise taps, then bias and scale words of the   240
                                      three stages
``u_res``        fakeram_256x64       Four 16-column input rows                          256
===============  ===================  =================================================  ==========

The word and bit layouts of ``u_wexp``, ``u_wprj`` and ``u_prm`` are those that the load stream
writes, given in the Bonette-IRB interface, section Memories. The two internal layouts follow.
Byte ``k`` of a word is bits ``8k + 7`` to ``8k`` in both.

=========  ==========================================  ==========================================
Memory     Word                                        Byte ``k`` holds
=========  ==========================================  ==========================================
Line       ``column * 8 + channel / 16``,              Expanded channel ``16 * (word % 8) + k``
buffer     18 x 8 = 144 words
Residual   ``slot * 64 + column * 4 + channel / 8``,   Input channel ``8 * (word % 4) + k``
           4 x 16 x 4 = 256 words
=========  ==========================================  ==========================================

The stage shifts and the residual shift are per block and live in registers.

Because the platform's fakeram model ORs a write into the old word, the project simulates the
macros with a corrected model of its own (a write replaces the word, a read returns the old word).
The macros have only a typical timing view. The constraints derate them by 10%, and every timing
figure that rests on them is an estimate.

Parameter port
~~~~~~~~~~~~~~

``u_prm`` is the contended port. In the sustained workload one output pixel takes 18 x 256 / 16 =
288 cycles of expand, and in that period the port serves:

=========  ================================================================  =====
Consumer   Reads                                                             Count
=========  ================================================================  =====
Expand     bias and scale word for 32 groups, for 18 / 16 input pixels       72
Depthwise  three tap words, bias and scale word for 32 groups                160
Project    bias and scale word for 8 output groups                           16
Total      248 of 288 cycles                                                 86%
=========  ================================================================  =====

``irb_param_port`` serves a load write first, then expand, then project, then depthwise. It reads
ahead into a small queue for each consumer and item, and a consumer pops a word when it starts the
group that uses it. A read is issued only while its queue has a free place, counting the words still
in flight.

=========================  =====  =====================================================
Queue                      Words  Consumers
=========================  =====  =====================================================
Bias                       2      Expand, depthwise and project, one queue each
Scale with bounds          3      Expand, depthwise and project, one queue each
Depthwise taps (96 bits)   4      Depthwise
=========================  =====  =====================================================

A scale word stays in its queue until its group leaves the accumulator, while the bias word leaves
at the group's first accumulation. The depths are the smallest with which the stride-2 block kept
its speed in simulation. Shallower queues slowed it down.

Depthwise is bound by the port rather than by its 96 multiply cycles. Its 160 reads in the 200 of
288 cycles that the others leave take about 160 / 0.69 = 230 cycles, about 233 with group
turnaround (an estimate). That is below project's 256, and project does not wait for depthwise. An
RTL assertion checks this in the sustained workload (see Verification). Loads never write ``u_prm``
during a block, because a start is refused while a weight or parameter burst is open.

``u_res`` sees 8 accesses a pixel, four 8-channel writes and four reads. A read wins and the write
waits a cycle.

Throughput
----------

The sustained workload is a 32-128-32 block at stride 1 with the residual, on a 16-column stripe of
64 rows. Input rows carry both halo columns (18 columns), and the top and bottom rows are padded.
The figure counts from the first beat of the block's weight load to the last result beat, divided
by the 64 x 16 = 1,024 output pixels.

=================================================================  ==============
Part                                                               Cycles
=================================================================  ==============
Expand, 64 rows x 18 columns x 256                                 294,912
Last two project rows after expand ends, 2 x 16 x 256 plus drain   about 8,400
Weight and parameter load, 256 + 256 + 240 = 752 words and three   about 760
headers
Total, estimate                                                    about 304,100
Total, measured in the bench run ``workload``                      304,110
Per output pixel, measured                                         297
=================================================================  ==============

The limit is 310 cycles a pixel. Expand is the bottleneck, so any stall that reaches it costs
throughput directly. The figure is taken from the bench run ``workload``, with ``res_ready`` held
high, which prints ``FIGURE cycles_per_pixel 297``.

Pipeline budgets
----------------

Setup is timed at SS, 0.63 V, 100 C, on 889 ps with 27 ps of setup uncertainty and a 5% OCV derate,
early and late. The flop figures come from the ASAP7 LVT SS Liberty at 40 ps of clock and data slew
and 2.9 fF of load.

==============  ============  =====
Cell            Clock to QN   Setup
==============  ============  =====
DFFHQNx1        76 ps         11 ps
SDFHx1          78 ps         25 ps
==============  ============  =====

The budget uses the scan flop, because every functional flop becomes an SDFHx1 at scan insertion.

=============================================================================  ==========
Item                                                                           ps
=============================================================================  ==========
Period                                                                         889
Setup uncertainty                                                              -27
Clock derate on the unshared tree (5% late plus 5% early, on up to 150 ps)     -15
Clock to QN with 5% late derate (78 x 1.05)                                    -82
Setup                                                                          -25
Logic and wire, derated                                                        740
Logic and wire at library delay (740 / 1.05)                                   705
=============================================================================  ==========

The fixed part of a register-to-register path is therefore 149 ps. The path estimates below use
gate delays from the same library at 40 ps slew and 2.9 fF (NAND2 28 ps, AOI21 32 ps, XOR2 40 ps,
AO22 48 ps, and about 85 ps for a carry-save level). A macro read starts at the macro's derated
output delay in place of the clock to QN, and its fixed part is 67 ps. Every figure in this table
is an estimate. The placed figures follow it.

========================  ========================================================  =========
Path                      Contents                                                  Of 889 ps
========================  ========================================================  =========
Accumulator loop          Register, 2:1 initial-value select (48), 32-bit           about 465
                          parallel-prefix add (propagate and generate, five
                          prefix levels and sum, about 250)
Line-buffer read          Macro 218 + 10% = 240, bank rotation, group slice and     about 590
                          padding mask (16:1 select and AND, about 220), 50 of
                          wire
Weight or parameter read  Macro 240, at most a 4:1 select (about 100), 50 of wire   about 460
Requantizer stage 1       Partial products (28), four carry-save levels (about      about 570
                          340), 50 of wire
Requantizer stage 2       Three carry-save levels (about 255), 50 of wire           about 450
Requantizer stages 3-5    16-bit add with carry in (about 200), 50 of wire          about 400
Requantizer stage 6       48-bit shift by 0 to 31, five select levels (about        about 425
                          225), 50 of wire
Requantizer stages 7-9    Saturation, or an 8-bit compare and select (about 150),   about 350
                          50 of wire
========================  ========================================================  =========

The accumulator loop cannot take another register stage, because each of the twelve accumulators
takes a fresh reduction result every cycle. Its remaining 420 ps are for wire, fan-out and the
sizing that placement brings. If it misses, it gets SLVT cells before anything else.

Placed timing
~~~~~~~~~~~~~

Run r5 took the RTL through detailed placement and timed it at SS with the derates above, 10% on
the macros, ideal clocks and wires estimated from placement.

==========================  ========  ========  ===========
Stage (run r5)              WNS (ps)  TNS (ns)  Hold (ps)
==========================  ========  ========  ===========
Global placement, legal     -108.9    -0.48
Resizer repair              +0.85     0.0
Detailed placement          +2.5      0.0       +1.5
==========================  ========  ========  ===========

Only five register groups were within 40 ps of failing after detailed placement:

=====================================================  ==========  =========
Start and end registers (run r5)                       Slack (ps)  Endpoints
=====================================================  ==========  =========
``u_expand.first5`` to ``u_expand.acc``                2.5         6
``ld_valid`` to ``u_load.ready_q``                     6.2
``u_project.first5`` to ``u_project.acc``              7.7         3
``u_regs.cfg`` to ``u_res.u_macro``                    26.1
``u_depthwise.first_f`` to ``u_depthwise.acc``         34.1        2
=====================================================  ==========  =========

The accumulator select paths are the tightest. In run r5 the first-of-group flag of each array was
still one register, which drove 9 loads and then an INVx8 with 20, and took 210 ps before the add
started. The RTL now keeps 16 copies of the flag in each array (see Data path), which takes that
fan-out out of the loop. No placed run has timed the copies yet. The worst line-buffer read in run r5
(``u_lb2`` to ``u_depthwise.window_c``) arrives at 535 ps and has 279 ps of slack, below the 590 ps
estimate above. No requantizer path is within 40 ps of failing.

The clock tree, hold at FF, routed parasitics and IR drop remain. The margins at placement leave
almost nothing for clock skew or routed parasitics on the accumulator loops.

A line-buffer read carries its select and mask ahead of the read register, so that the multiplier
stage starts from a register. Weight and parameter reads allow at most a 4:1 select ahead of theirs.
The macros' inputs need 50 ps of setup and 50 ps of hold at every corner. The channels leave room
for about five hold buffers per macro input.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The internal side of each port is
what the period leaves after the external delay and the setup uncertainty.

===============================  ========  ========  ==============================================
Ports                            External  Internal  After derates
===============================  ========  ========  ==============================================
``ld_valid``, ``ld_data``,       400 ps    462 ps    Less 25 setup and 18 capture-clock derate,
``res_ready``                                        419 ps derated, about 400 ps of library delay
``ld_ready``, ``res_valid``,     355 ps    507 ps    Less 82 clock to QN and 18 launch-clock
``res_data``                                         derate, 407 ps derated, about 390 ps
APB inputs                       2.0 ns    2,973 ps  On the 5 ns ``apb_pclk`` period
APB outputs, ``irq``             2.0 ns    2,973 ps  On the 5 ns ``apb_pclk`` period
Every port in shift mode         2.0 ns    1,973 ps  On the 4 ns shift period
===============================  ========  ========  ==============================================

The clock derates of 18 ps are 5% of a 350 ps insertion. Every stream pin meets a register through
at most a buffer and its wire, and the stream budgets leave a wide margin. The stream-latency rule
below draws on it. The resets are asynchronous inputs into synchronizers and are bounded as
crossings.

Stream-latency rule
~~~~~~~~~~~~~~~~~~~

The streams meet the NPU's shared-buffer crossbar flop to flop, and the NPU's clock tree is balanced
to 350 ps of insertion. Because the port delays are referred to the block's own mean clock arrival,
a block that clocks its stream registers much earlier than the crossbar passes its own sign-off and
still fails at the NPU. Take stream registers at 200 ps of insertion against the crossbar at 350 ps.
A result bit leaves its register at 200 ps and reaches the pin about 60 ps later, at 260 ps. The
crossbar captures at 350 ps plus its hold time, so hold fails by more than 90 ps, less the NPU's
wire delay from the pin. On the load stream the same gap moves the crossbar's launch 150 ps later
than the block's budget assumes, which comes off the load stream's setup margin.

The rule is that the stream port registers are clocked at 320 to 350 ps of insertion at SS, within
the 350 ps cap. At the low end a result bit reaches the pin at about 360 ps, 10 ps after the
crossbar's capture edge, and the NPU's wire from the pin adds to that hold margin. The load stream
then gives up at most 50 ps of its margin. The project's insertion-delay script checks the rule
after the clock tree is built.

Sign-off also holds every register on a port path to within 5% of the period (44.4 ps) of the mean
register arrival, at every corner. The routed tree's mean is 291.6 ps at SS (run b6), so the stream
registers must in practice lie between 320 and 336 ps at SS. The ECO aims them at 322 to 334 ps.
In run e2 they lie at 321.7 to 338.7 ps against a mean of 292.2 ps, so five of them, behind one
delay buffer, exceed sign-off's bound by about 2 ps.

Clocks, resets and crossings
----------------------------

===============  ==================  =============================================================
Clock            Period              Notes
===============  ==================  =============================================================
``core_clk``     889 ps              Every engine register, the register file and the macros
``apb_pclk``     5 ns                Asynchronous to ``core_clk``, the APB side of the bridge and
                                     ``irq``
Both in shift    4 ns                ``scan_en`` free, timed against each clock
===============  ==================  =============================================================

Every reset port goes through a synchronizer in its own domain, with three stages for
``core_clk`` and two for ``apb_pclk``. Registers take the synchronized reset as a synchronous input,
because the ASAP7 scan flops have no asynchronous reset. The clock must run during reset. A reset
takes effect when its synchronizer output asserts, three ``core_clk`` edges after the pin falls.
What this means at the ports is given in the Bonette-IRB interface, section Resets.

The core reset synchronizer ``u_core_reset_sync`` is an ``irb_sync`` of two stages. Its third stage
is built nine times, as kept flops in ``irb_top``, one for each unit:

=====  =======================  =====  =======================
Copy   Unit                     Copy   Unit
=====  =======================  =====  =======================
0      APB bridge, core half    5      Parameter port
1      Register file            6      Expand
2      Load unit                7      Depthwise
3      Result FIFO              8      Project
4      Sequencer
=====  =======================  =====  =======================

Each copy can then be placed near its unit, so no reset net spans the die. Every copy asserts on the same
edge, three edges after the pin falls. ``ld_ready`` is gated by the load unit's copy and
``res_valid`` by the result FIFO's, so the reset window at the stream ports is unchanged. RTL
assertions check that neither stream moves while its copy is asserted.

The registers live in the core domain. ``irb_apb_bridge`` carries each APB access to them with a
four-phase request and acknowledge, and holds the address and data stable while the request is up.
The crossing paths are bounded to one ``core_clk`` period with ``set_max_delay
-ignore_clock_latency`` and have no hold check, because the data is stable for at least the
synchronizer delay before the request is seen. The interrupt is synchronized into the APB domain.

The bridge's core-in-reset flag is set from the raw ``core_rst_n`` synchronized into the APB domain,
from the core's synchronized reset crossed back, and by the APB reset. While it is set, the bridge
withdraws any request and answers each access with ``apb_pslverr``. The core half acts only on a
request that it has seen low since its own reset ended, so a stale request is never performed. The
core-side read-data register has no reset and changes only when a new request is accepted. A core
reset therefore cannot turn a read that is being answered into zero data without an error.

Each unit's pipeline has its own ``irb_clock_gate`` (ICGx1, test enable on ``scan_en``). Its enable
is the engine's running flag ORed with the unit's restart, which is its copy of the synchronized
reset or the restart at the start, abort or end of a block. A synchronous reset therefore reaches the gated registers
while the unit is idle.

Scan
~~~~

Full scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 15 holds the
``apb_pclk`` registers and chains 0 to 14 the ``core_clk`` registers, so no chain crosses a clock
domain and no lockup latch is needed. No chain ends on a synchronizer's first stage. The scan ports
are declared in the RTL with ``scan_out`` tied low, so that the RTL, the netlist and the LEF have the
same ports. Flops are swapped to SDFHx1 after synthesis and stitched by location after placement.
Stitching puts a BUFx2 on every scan port, so that no port wire runs straight to a flop pin across
the block.

Synthesis removes the flops that can never change. ``opt_dff -sat`` finds most of them, and the
flops whose D pin is still tied after the constants are mapped (the top bit of each requantizer's
rounding word, for example ``u_expand.u_requant.raised[7]`` and ``half_step[31]``) are replaced by
their tie value. Every remaining constant load gets a tie cell of its own, because one tie cell
shared across the block gave a 394 ps edge at its far loads (run e2). Equivalence is checked on the
netlist that results.

Scan shift timing
~~~~~~~~~~~~~~~~~

Shift is timed at 250 MHz on both clocks with ``scan_en`` left free. Three ways of timing it were
compared on the final database of release 1.1 (runs m1 and m2):

=====================================  ==========================  ===============================
``scan_en`` in the shift constraints   Registers with a clock       ``scan_en`` timed to
=====================================  ==========================  ===============================
Held at 1 at the port (release 1.1)    478 of 12,378               No pin
Held at 1 at the scan flops' SE pins   12,378                      The eight clock gates only
Free                                   12,378                      All 12,378 flops and 8 gates
=====================================  ==========================  ===============================

With ``scan_en`` held at 1 at the port, the constant reaches the SE pins of the eight clock gates, and
OpenSTA with the kit's Liberty passes no rising edge through an ICG whose SE is 1. The registers
behind the gates then have no clock in the flow's, the models' and the hand-off check's sessions, and
88 of the 298 ports have no timed path. Holding it at the flops' SE pins clocks every register but
leaves ``scan_en`` to the flops untimed, although a tester switches it between shift and capture.
Left free, ``scan_en`` is timed to every SE pin, and every register is clocked.

A free ``scan_en`` also times the functional paths at the shift clock. Their setup has more time than
in the functional mode (4 ns against 889 ps on ``core_clk``, and at least 685 ps of slack on the APB
paths at 4 ns), and their hold checks are the functional ones: the same hold uncertainty, the same
``-min`` port delays and, since the same registers are clocked, the same reference registers
(``u_depthwise.buffer[443]`` at SS and ``u_depthwise.u_requant.held_scale[97]`` at FF in both modes).
So the shift mode adds to the functional one only the paths from ``scan_en``, the 4 ns port budgets
and the APB paths at 4 ns.

A tester sets ``scan_en`` against both clocks, so the port has an input delay against each domain's
reference register, 2.0 ns ``-max`` and 0 ``-min`` as for every shift input. Each domain's flops and
gates are timed for setup and hold against their own clock's delay. Paired with the other domain's
registers, each delay is a crossing, so it is bounded to one shift period (``set_max_delay 4000
-ignore_clock_latency``, with hold left to the own clock's delay), which holds the 2.0 ns budget.
Under the general 889 ps bound between the clocks, the 78 APB flops' SE pins missed by up to
1,972 ps (run m2), and sign-off's constrained check takes a full false path between the clocks as
an unbounded crossing. Because the bound ignores the capture clock's insertion but the input delay
keeps the reference register's, the bound rather than the own clock's check gives the least setup
slack at the SE pins (17.0 ps less at the core flops and 297.1 ps less at the APB flops on the
release 1.1 database, run m2).

``scan_en`` reaches 12,378 flop and 8 gate SE pins. The placement stage (``flow/resize.tcl``) gives it a
tree ahead of ``repair_design``: leaf, branch and trunk buffers (BUFx12f), each at the centre of its
loads. Left to ``repair_design``, the net became a chain of 30 repeaters across the block, which reached
its last flop 2.34 ns after the port at SS once routed and missed the shift budget by 470 ps, while the
flops next to the port buffer missed hold by 17.4 ps at FF (run m2).

The leaves were first cut from a fixed 16 x 12 grid over the core (runs r8 and r9): 142 leaves, 87
loads each on average and more where registers crowd, each net spanning a whole tile. Once routed, 38
loads of those leaves were over the kit's 320 ps limit at SS in sign-off (340.9 ps at worst, run s5),
after the routed ECO had put one buffer halfway along each of 12 leaves whose far pins it read over
300 ps. The leaves are now cut by recursive bisection across the longer side of the loads' box until
each has at most 40 loads and a box half-perimeter of at most 24 um; branches take at most 16 leaves
within 60 um, and trunks 6 branches within 120 um. The bounds come from the kit's SS Liberty and the
platform's wire estimate:

- An SE pin is 1.02 fF (SDFHx1 to x3; 1.13 fF on SDFHx4, 0.40 fF on the clock gate), so 40 loads are
  41 fF of pins.
- BUFx12f gives about 1.3 ps of output transition per fF at SS: 123 ps at 92 fF and 241 ps at 184 fF
  with an 80 ps input edge.
- The platform estimates signal wire at 0.173 fF and 32 ohm per um. A leaf within a 24 um
  half-perimeter carries a few tens of um of wire, some 10 fF, so a leaf's load stays near 50 fF and
  its edge near 70 ps at the driver, a quarter of the limit, with its far pins at most 24 um from the
  centre. A grid leaf of 87 loads in a 15 x 14 um tile was some 110 fF and 150 ps at the driver
  before routing, and more where registers crowd.
- The span bound, not the load bound, splits the leaves at the edges of register groups, so some
  leaves drive only a few loads; the bound on loads sets the count elsewhere.

Run r10 built the tree with these bounds: 373 leaves (1 to 40 loads, 33.2 on average, box
half-perimeter up to 24.0 um), 45 branches and 9 trunks, 427 buffers against 154 of the grid tree. The
worst ``scan_en`` load slew at SS was 80.3 ps on the placement estimate, and 134.4 ps on the routed
extraction, before and after the ECO and on the final database, at the SE pin of the clock gate
``u_project.u_gate.u_icg``.

The flow's extraction (``flow/extract.tcl``) and sign-off's give the same slew: on the final database
of run r10, read with the functional constraints at SS (``scripts/slew_at_pins.tcl``), the two
extractions give the same figure at all 12,386 ``scan_en`` loads, to 0.01 ps, and at the worst pin of
the block (281.7 ps). The flow's reading of the 38 pins of run s5 after run r9's ECO was not recorded,
and run r9's database was lost with its machine, so that reading cannot be set beside sign-off's now.
What run r9 lacked was a reading after the change: the ECO judged its halfway buffers before routing
them, on nets that had no parasitics yet, and no later stage looked at data-pin slew. The guard of
24 ps is therefore not an extraction margin but room for what the ECO changes after ``repair_design``
has judged (its hold buffers, resized cells and rerouted nets), which is read only on the ECO's own
extraction: in run r10 the worst pin fell from 308.6 ps before the ECO (23 pins over the guard) to
281.7 ps after it.

Each OpenROAD session holds one mode's port delays, so the flow times shift in sessions of its own
(``flow/shift_stage.tcl``, ``flow/eco_shift.tcl``):

===============================  ==========================================================
Stage                            Shift timing
===============================  ==========================================================
Clock tree                       Setup and hold repaired at the functional 10 ps margin, on
                                 placement parasitics, after the functional repair
Routing                          Reported on the extraction
Routed ECO                       Setup and hold repaired on the routed extraction ahead of
                                 the functional ECO, which legalizes and routes both changes
Final database                   Reported on the extraction; a miss stops the flow
===============================  ==========================================================

The repair after global routing times the functional mode alone, since global and detailed routing
run in one session. ``scripts/timing_coverage.tcl`` (``make check-coverage``) counts, for each mode
and corner on the final database, the registers, macros and clock gates that the clock reaches, the
ports with a timed path and the SE pins timed from ``scan_en``, and fails on any that are left out.

Slew after routing. The routed ECO (``flow/eco.tcl``) runs ``repair_design`` on the routed extraction,
ahead of its other changes, to a guard of 296 ps (the kit's 320 ps less 24 ps, ``flow/electrical.tcl``),
with ``scan_en`` freed from its case analysis for the step, since ``repair_design`` passes over a
constant net; the later ``repair_design`` of the ECO frees it too. The ECO (on its own extraction)
and the final stage print the worst slew and capacitance over every pin with their pins, the worst
``scan_en`` load, and every pin over the guard, and ``make check-electrical`` (one of the project's
checks) fails the final database on any pin over the guard or over its capacitance limit at SS. It
was seen to fail with every ``scan_en`` leaf swapped to BUFx2 (``make electrical-faults``).

Floorplan
---------

Outline
~~~~~~~

The core is a 1.4:1 rectangle with the long side south, sized at 54% utilization at RTL freeze and
fixed since. Utilization counts standard cells, taps and macros over the core area, with the cells
taken from the scan netlist (every flop swapped to its scan flop). The figures below are those of
run r5, which sized the core.

The die is the outline that the NPU places, so it is held to 1.4:1 as well. Its margins are 3.024 um
(56 sites) east and west and 2.16 um north and south. The floorplan script builds this outline from
its settings and stops when the scan netlist fills the core to 54% within less than half a point no
longer.

============================  =====================  ==========================================
Quantity                      Value                  Source
============================  =====================  ==========================================
Standard cells                11,401 um2             Scan netlist of run r5, 79,389 cells
Taps                          136 um2                Run r5, 4,680 taps of 0.108 x 0.27 um
Macros                        10,534 um2             LEF sizes, 7 x 16.72 x 84.0 + 16.72 x 42.0
Total                         22,071 um2             Sum
Core area at 54%              40,873 um2             Total / 0.54
Core height H                 170.910 um             sqrt(area / 1.4) = 170.87, rounded to 633
                                                     rows of 0.27 um
Core width W                  239.274 um             1.4 x H, on the 0.054 um site grid
Core                          40,894 um2             W x H
Utilization at floorplan      53.97%                 Run r5
Die width                     245.322 um             W + 2 x 3.024 um, 1.4 x die height
Die height                    175.230 um             H + 2 x 2.16 um
Die                           42,987.8 um2           Width x height, 1.39999:1
============================  =====================  ==========================================

Each fakeram_256x128 is 16.72 x 84.0 um (1,404.5 um2) and the fakeram_256x64 is 16.72 x 42.0 um
(702.2 um2). The plan first estimated 9,000 um2 of cells and a core of about 226 x 162 um. The
first synthesis (run r1, 15,275 um2 in its scan netlist) would have made it 259.686 x 185.490 um.
The outline is fixed at RTL freeze.

Macro row
~~~~~~~~~

All eight macros stand in one row along the north edge, pins on their west side in R0 and on their
east side in MY. They are placed in face-to-face pairs that share a pin channel, west to east, and
the floorplan script finds each by its instance name:

=======  ====================  ====================  ======================================
Channel  West of it (MY)       East of it (R0)       Logic below
=======  ====================  ====================  ======================================
1        ``u_wexp``            ``u_lb0``             Expand, load unit
2        ``u_lb1``             ``u_prm``             Depthwise, parameter port, load unit
3        ``u_lb2``             ``u_lb3``             Depthwise
4        ``u_wprj``            ``u_res``             Project, result FIFO
=======  ====================  ====================  ======================================

The macros together are 8 x 16.72 = 133.8 um wide. The row starts at the core's west edge and ends
at its east edge, and the backs of neighbouring pairs touch. Each channel is therefore
(W - 133.8) / 4 wide, 26.38 um in run r5. A channel takes up to 534 signal pins on M4 (267 per
macro). At 14 um the vertical layers give about 390 tracks on M3, 290 on M5 and 220 on M7, about
900 for 534 signals before power straps and hold buffers, and M5 to M7 also cross the macros. With
the channel minimum of 14 um, the row needs a core at least 133.8 + 4 x 14 = 189.8 um wide. The
floorplan script stops below that, and the floorplan is then reopened with two rows or an L.

Each macro is surrounded by a 2 um halo without rows, covered by a placement blockage. Each channel
also carries a blockage at 40% density during global placement, which keeps it mostly for routing
and for the buffers that the macro pins need. The channel blockages are removed after global
placement, because the legalizer does not finish with them in place (run r2).

Logic band
~~~~~~~~~~

The logic fills the band of H - 84 = 86.9 um below the macro row, less the macros' halo, in the same
west-to-east order. The load unit sits under channels 1 and 2, the result FIFO in the south-east
corner and the APB bridge behind its pins on the west edge. The 42 um below ``u_res`` joins the band.

Pins
~~~~

Both streams sit on the south edge on M5, in the order of the Bonette-IRB interface, section Pin
order on the south edge. The load stream takes the western part from 2.0 um and the result stream
the eastern part, ending 2.0 um from the east corner, both at a pitch of 1.152 um (196 pins, run
r5). The west edge takes the remaining 119 pins on M4, all below the macro row, at a pitch of 0.672
um, from north to south:

=====  ===============================================================================
Order  Pins
=====  ===============================================================================
1      ``core_clk``, at the top of the logic band
2      ``core_rst_n``, ``scan_en``
3      ``scan_in[i]``, ``scan_out[i]`` for the ``core_clk`` chains, ``i`` = 0 to 14
4      ``apb_pclk``, ``apb_presetn``
5      ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
6      ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
7      ``scan_in[15]``, ``scan_out[15]`` (the ``apb_pclk`` chain)
=====  ===============================================================================

Buses run from bit 0 downwards. The highest pin sits 3 um below the macro row, which is the macro
halo and 1 um. In run r5 the macro row starts 89.0 um above the die's south edge and ``core_clk`` is
at 86.0 um.

Power grid
~~~~~~~~~~

=====  ===========================  ========  ========  ==========================================
Layer  Shapes                       Width     Pitch     Connects
=====  ===========================  ========  ========  ==========================================
M1     Rails along the cell rows    0.018 um  0.54 um   Cell supply pins
M2     Rails along the cell rows    0.018 um  0.54 um   M1, M5
M5     Vertical straps              0.12 um   5.4 um    M2, M6, and the macros' M4 supply pins
M6     Horizontal straps            0.288 um  5.4 um    M5, M7
M7     Vertical straps, block pins  0.544 um  10.8 um   M6
=====  ===========================  ========  ========  ==========================================

On M5, M6 and M7 each pitch holds one VDD and one VSS strap. The M7 straps alternate VDD and VSS
5.4 um apart, run the full height of the die and are the block's power pins. Their positions are
stated in the LEF. Nothing of the block is on M8 or M9. The M6 to M7 vias use a cut pitch of 0.078
um in both directions, because the default via arrays break the deck's via spacing. The power-grid
script stops if any cell or macro supply pin is not reached.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the west edge at the top of the logic band, just below the macro row. A
buffer beside each clock pin drives the tree, which is built with SLVT BUFx12 and BUFx24 buffers and
its wires on M4 to M7, so that insertion stays at or below 350 ps to every register and macro clock
pin at SS. These clock buffers are a few hundred of the cells and count into the SLVT share.

The macros' clock pins are left out of the tree build. They then get a branch of their own from the
pin buffer, with a trunk buffer at the top of the logic band and one buffer at the top of each
channel between the pair that faces it. Buffers at the head of that branch delay the macros until
they meet the registers' mean arrival, so that the macros are not clocked ahead of their registers.
``apb_pclk`` has a small tree of its own at the west
edge.

The clock wires may use M4 as well as M5 to M7. The tree is estimated on M5, and M4 has the same
resistance within 5% (20.3 against 19.3 milliohm per um in the platform's figures), so the estimate
holds. With M4 the clock has two horizontal layers (M4, M6) beside two vertical ones (M5, M7), which
the leaf wires need to reach rows of flops without detours. Runs b6 and e2 were routed so.

Stream window
~~~~~~~~~~~~~

The stream port registers must be clocked at 320 to 350 ps at SS (the stream-latency rule), and
sign-off holds every port register within 5% of the period (44.45 ps) of the mean register arrival
at every corner. In run e2 the mean register arrival at SS was 292.2 ps on extracted parasitics, so
the stream registers had 320 to 336.6 ps, a window of 16.6 ps. One delay stage of an SLVT BUFx12 is
about 24 ps, and extracted arrivals come out 14.6 to 23.8 ps earlier than the placement estimate
that the tree is balanced on (run b6, stream registers 324.5 to 350.4 ps estimated and 300.7 to
335.8 ps extracted; mean register arrival 312.2 ps estimated against 292.2 ps in run e2). A window
of 16.6 ps cannot take a stage of 24 ps and an error spread of 9 ps, and run e2 missed its top by
2.1 ps.

The clock-tree script therefore makes the window wider and aims at its middle:

=============================================  ==============  ===================================
Quantity                                       Value           Source
=============================================  ==============  ===================================
Root stages ahead of the pin buffer            14 ps or more   One SLVT BUFx12, measured in the run
Mean register arrival, extracted               about 306 ps    292.2 ps (run e2) + 14 ps
Port-skew bound over it                        about 350.7 ps  Mean + 44.45 ps
Window at SS, extracted                        320 to 350 ps   Stream-latency rule, under the bound
Latest other register, extracted               about 337 ps    322.7 ps (run e2) + 14 ps, under 350
Target, extracted                              335 ps          Middle of the window
Offset of the estimate                         +20 ps          Runs b6 and e2
Target on the placement estimate               355 ps          Target + offset
=============================================  ==============  ===================================

Each leaf's stream loads get a chain of SLVT BUFx12 stages beside them, as many as take the
leaf's mean arrival to within 0.2 stages under the target, and then the chain's last buffer is set
to whichever of BUFx12, BUFx6f and BUFx4f in SLVT, LVT or RVT brings the leaf's mean nearest the
target. All chains try each option at once, since they do not load each other. The remaining error
is the spread of the estimate's offset, within the 15 ps on either side of the target. After
routing, the trim moves any leaf still outside the window (held 2 ps inside 320 ps, 350 ps and the
port-skew bound) by the flavour of its last buffer, on extracted parasitics.

In run r7 the root stage raised the register mean from 316.7 to 335.6 ps on the estimate, and the
final database has the mean register arrival at 312.6 ps at SS, 23 ps earlier than estimated, with
the stream registers at 322.2 to 348.0 ps and every register within 348.0 ps. The window above the
mean is then 357.1 ps, so the rule's 350 ps binds, as derived.

Hold before routing
~~~~~~~~~~~~~~~~~~~

Hold is repaired on global-route parasitics to a margin of 10 ps at every endpoint, and to 25 ps
at the 446 registers that the stream inputs (``ld_valid``, ``ld_data``, ``res_ready``) feed. The
input delays are referred to the mean register arrival, and these registers are clocked 20 to 35 ps
after it, so their hold rests on that offset, which moves when the clock is extracted. In run b6
detailed routing took 24 ps of FF hold slack from exactly these paths (+8.5 ps after global routing,
-15.2 ps extracted), while every other endpoint kept a margin of 10 ps. The wider margin is given by
15 ps of hold uncertainty on their clock pins during the repair. A margin of 25 ps everywhere would
have taken 13,184 endpoints at FF, against 32 under 10 ps (run r7, placement parasitics after the
tree).

ECO on the routed design
~~~~~~~~~~~~~~~~~~~~~~~~

Three stages follow detailed routing, each timed on extracted parasitics rather than estimates:

#. ``flow/eco.tcl`` repairs slew and capacitance to the guard of 296 ps with ``scan_en`` free (see
   Scan shift timing). It then mends register clock pins against two rules at once: sign-off's 60 ps
   of clock-pin slew at TT and the 350 ps insertion ceiling at SS (held at 348 ps). The slow edges
   come from long leaf wires, which are alike at every corner: TT slew was 0.82 to 0.96 of SS slew
   on run r11's routed leaves. A BUFx12 of the tree that drives registers later than 348 ps or
   slower than 55 ps at SS becomes a BUFx16f of its flavour, and so does the parent of a leaf still
   within 2 ps of 348 ps unless a stream register hangs below it. A register edge still slower than
   55 ps gets a buffer beside it where that buffer's delay (about 30 ps) keeps the register under
   348 ps; a later edge stays on its leaf up to 62 ps at SS (about 59.5 ps at TT). The ECO then
   swaps the flavour of each stream delay buffer to bring its registers into the stream window, and
   gives the stream registers below the window that share a leaf with other registers a delay buffer
   of their own; a stream register's slow edge stays on its leaf up to the same 62 ps, since the
   delay buffer, about as long as the window is wide, would push a register already in it out.
   Then it repairs slew, setup and hold (10 ps of hold margin). Only new and resized cells are
   legalized, with every other cell locked. The nets whose pins were added, removed or moved lose
   their wires and are routed again on incremental global-route guides, and every other wire stays.
   A net whose wire the router had cut on one of its own pins is routed again with them, since a
   later pass finds that pin without an access point (DRT-1231). Should the router still stop on
   DRT-1231, the named pins' nets lose their wires and the route starts again, and after a third
   stop every wire is routed again on the kept guides. In run r7 the 892 changed nets and 10 cut
   nets were routed in five passes and 61 minutes on 8 threads, with no DRT-1231 stop. The first
   two passes still visit every worker of the block (29 and 27 minutes), so an ECO costs about an
   hour however small it is, against 100 minutes for the full reroute of run e2.
#. The routed result is extracted again.
#. ``flow/trim.tcl`` mends what routing moved, by flavour alone. A flavour swap keeps the
   footprint and the wires, so the timing it sees is the routed timing. It swaps the stream delay
   buffers (a BUFx12 that drives a stream leaf gains about 5 ps from SLVT to LVT and 14 ps from
   SLVT to RVT), then the clock buffer above a leaf that is still outside the window, and then
   cells, registers included, on each path under its hold target (+2 ps) or setup target (0 ps),
   worst first (``flow/flavour.tcl``). A swap is taken only if the worst slack on the other side
   stays no worse than it was or than 5 ps. In run e2 it took SS setup from -26.9 to +7.4 ps and FF
   hold from -6.4 to +0.1 ps with 10 swaps, and the stream registers from 317.3 - 345.3 ps to 321.7 -
   338.7 ps with 7 more.

In run r7 the trim made one stream delay buffer SLVT (its register had come out 4.8 ps late) and
one flop RVT, and ended at +1.4 ps of SS setup and +3.4 ps of FF hold with the stream registers at
322.2 to 348.0 ps. What a flavour cannot mend needs another routed ECO: a pin whose slew comes from
a long wire, and a stream leaf that is late even at SLVT. Run r7 had neither.

LVT is the default flavour and provides the flops. Synthesis maps in LVT alone, and the resizer
swaps a cell to SLVT only where timing needs it. SLVT stays under 35% of cells (0.75% in the
final design of run r7, 0.85% in that of run r10, 0.74% in that of run r11).

The flow repeats itself exactly at a fixed thread count. The release run rel1, one ``make signoff
RELEASE=1 THREADS=8`` from a clean checkout with an empty build folder, wrote every stage database
byte for byte as run r7 had, although run r7 was built in stages with its route started twice, and
its sign-off step gave every figure of run s4 again. It took 4 h 46 min alone on the machine, 2 h 30
min of it in the two detailed routes (``runs/rel1_release_run.rst``). A change to the flow must
therefore be judged by a new run. Only runs at 8 threads were compared. The release run rel2 of
release 1.1 ran the same command over rel1's build folder with only the views' scripts changed: it
restarted nothing before the views, left every stage database untouched, and took 48 min
(``runs/rel2_release_run.rst``). Run r10 (release 1.2) was built in stages from synthesis on another machine of the same
kind, which took about twice as long (``make gds`` 3 h 23 min from placement), and its placement
repair, run twice after an edit to one of its inputs, wrote the same database both times. The release
run rel3 ran over a copy of run r10's build folder (``runs/r10_release_1_2.rst``). Run r11 was
built from synthesis on a third machine of the kind, about twice as fast as run r10's (synthesis to
the end of detailed routing in 67 minutes, the routed ECO, trim, GDS and views in 37), with the ECO
run three times as its clock rules changed (``runs/r11_header_and_pacing_mends.rst``).

IR drop
-------

Static IR drop is limited to 3% per rail, and the drops of the block and the NPU add. The block
keeps 2% from its M7 pins to every cell, and the NPU grid keeps 1% down to those pins. At 0.63 V the
block's share is 12.6 mV per rail.

The analysis runs at SS with the workload's activity and adds 2.0 mW for each 256x128 macro and
1.0 mW for the 256x64, 15 mW (about 24 mA) for the eight. Current is fed at the crossings of the
NPU's M8 straps with the block's M7 straps, at the M8 pitch and offset stated in the Bonette-IRB
integration notes, section Power. On the routed design of run b6 the worst static drop is 5.25 mV
(0.83%), within the block's 2% (runs s1 and s2).

Timing models
-------------

The NPU times the four copies from Liberty models, so each model must time every port as the block's
own sign-off timing does, variation included. ``write_timing_model`` moves the constraints' derates
aside while it works, so its arcs are nominal, and the constraints' derates (5% on cells and wires,
10% on the typical-only macros) are missing from them. Read as the hand-off check now reads models,
those of release 1.0 showed 4.2 to 92.6 ps more slack than the block has, at every port (run m1). The models of release 1.1 are therefore read off the block's own paths, in two steps
for each mode (``func``, ``shift``) and corner (SS, FF), run by ``make views``.

``flow/views.tcl`` reads the final database, the extraction of the corner and the sign-off
constraints of the mode as they stand, drivers and derates included, and times the block as
sign-off does, from the clock's edge at its port and from the input delay at each data port. For
each input bit, each edge and each capturing clock it takes the worst of the input's path ends:

- setup = (late arrival at the end - input delay) + library setup - early capture clock arrival;
- hold = late capture clock arrival + library hold - (early arrival at the end - input delay);
- on a ``set_max_delay -ignore_clock_latency`` path (the resets) the capture clock arrival is left
  out, as the block leaves it out.

For each output bit, each edge and each launching clock it takes the late and the early arrival at
the pin at the specified 4 fF. ``flow/models.tcl`` then refers these to the pins. It times
``write_timing_model``'s model as a reader does, with the specified BUFx2 driving every input and
clock pin and the NPU's 5% derates, and takes that driver's delay into each pin's capacitance off the
input arcs and the clock's arrival at the clock pin off every clock time (added back on the capture
side of setup and taken off the capture side of hold). What stays in the arcs is the block's own
delay from its pins, including the wire from a pin to its port buffer, which is long at some ports
(a rising edge takes 74.6 ps from the BUFx2's input through ``ld_data[117]``'s 18.7 fF of wire to
its port buffer in the block, and 51.6 ps into the same capacitance lumped at the pin, at SS). An NPU that times its own drivers into the pins therefore counts
neither the specification's BUFx2 nor that wire twice.

Two models come out of each pair of steps, read with ``read_liberty -max`` and ``-min``: the late
model carries the late clock-to-output arcs and the early model the early ones, and both carry the
same setup and hold arcs. A single model cannot carry both, because OpenSTA times hold through a
clock-to-output arc with the same delay as setup. The output tables keep ``write_timing_model``'s
load axis: each row is shifted so that it gives the measured arrival at 4 fF plus the pin's own
capacitance, which the reader adds to the load (11.4 fF at ``ld_ready``), and its slope is scaled by
the cell derate. ``write_timing_model`` also gives the pin capacitances, bus types and output slews,
and its set of arcs must equal the derived one pin for pin, or ``make views`` stops. Each signal pin
gets the kit's 320 ps transition limit. The clock-tree arcs give the least and the most insertion
from the pin to any register or macro clock pin, early in the early model and late in the late one.
The clock report beside each pair gives the insertion by group, the clock's arrival at the pin
behind the BUFx2, and the early and late insertion of the reference register to which the block's
constraints refer the port budgets.

The shift models read the shift constraints as they stand. ``scan_en`` is free there, so every
register is clocked, and ``scan_en`` gets setup and hold arcs against each clock. Each input arc
counts from the input delay of the path's own launching clock, since ``scan_en`` has one for each.
Against each clock ``scan_en`` is timed both from that clock's delay and, under the bound, from the
other clock's, but Liberty carries one setup arc for each clock. The views keep both kinds, each
with its worst arc and worst slack over the path ends. Referred to the pin, a kind's arc A times to
the block's slack S of that kind, and a reader who applies the same delays and bounds with one arc
X instead sees S + A - X for each kind. The model takes X = min(S + A) - min(S) over the two kinds,
so the reader's worst slack at the pin is the block's worst. The kind that gives the least S + A
binds in the reader's session; it need not be the one with the least S, because the bounded kind
counts no capture insertion while the clocked kind does. An earlier version widened the clocked arc
by the whole difference in slack, which fits only where the clocked kind also binds in the reader;
on run r8 at SS the bound binds at the APB flops, and that version came out 185.75 ps below the
block.

The hand-off check reads the two models of a mode and corner around one instance, with the
specification's clocks and margins at its pins, the BUFx2 on every input and 4 fF on every output,
the NPU's 5% derates on its own cells and a derate of 1 on the model's instance, and each budget
counted from the model's clock pin plus the reference register's late insertion for ``-max`` and
its early insertion for ``-min``, as the block's constraints count it. It holds each port bit to the
block's own slack, timed on the netlist and SPEF with the sign-off constraints: at most 2 ps above
it and at most 15 ps below, for setup at SS and hold at SS and FF, in both modes. On the views of run
r7 every port of both modes came within 0.01 ps at both corners (runs m1 and rel2,
``runs/m1_timing_models.rst``, ``runs/rel2_release_run.rst``).

Verification
------------

The specification and a bit-exact reference model come before the RTL. The self-checking testbench
is written from the specification alone and checks every result beat against the model's vectors in
``tests/cases``. It has twelve runs, named by their ``+test=`` arguments:

===========================  ======================================================================
Bench run                    What it covers
===========================  ======================================================================
``workload``                 The sustained workload with ``res_ready`` high. Prints
                             ``FIGURE cycles_per_pixel N`` and fails above 310.
``workload_toggle``          The sustained workload with ``res_ready`` toggling
``stride2``                  Stride 2 with all four paddings, 16 input rows, weights loaded before
                             the start
``s1_nores``                 Stride 1 without the residual, 10 input rows, then the sustained shape
                             at 4 x 3 input pixels with every pad and no residual (case ``pace``)
``smallest``                 The smallest channel counts, 4, 16 and 8 (cases ``smallest_a`` and
                             ``smallest_b``, the latter at stride 2), a one-pixel block with the
                             residual (``smallest_c``), and large expand sums (``bigacc``)
``stalls +seed=3``           Random stalls on both streams
``b2b``                      Back-to-back blocks with the next weights queued early, a start between
                             two weight bursts, and blocks of different row lengths
``regs_errors``              Register access, malformed headers, refused starts, a start during a
                             parameter burst, header errors while pending and running
``core_reset``               A core reset alone in mid-traffic and with results queued, a reset at
                             the shortest length between blocks with every unit idle, resets swept
                             through APB reads and writes, the ``CTRL.LD_EN`` recovery, an access
                             in the first APB cycle after the reset ends, and the pace after the
                             resets: each block run whole after a core reset takes exactly the
                             core cycles, from its first load beat to its last result beat, that
                             the same block took after the first reset
``apb_reset``                An APB reset alone in mid-traffic and inside accesses, and an access
                             in the first cycle after it ends
``ld_enable,header_errors``  ``CTRL.LD_EN`` set while a header stream flows, idle and with a block
                             running, then malformed headers while a start is pending and while a
                             block runs, and one header of each weight kind with ``START + COUNT``
                             of 512 or more while idle, followed by a block on the words loaded
                             before, in one run
``stalls +seed=2``           Random stalls on both streams, a second seed
===========================  ======================================================================

Assertions in the RTL, checked in every bench run:

=====================  ==========================================================================
Module                 Assertion
=====================  ==========================================================================
``irb_top``            No line-buffer bank is read and written in the same cycle.
``irb_top``            At most 5 cycles pass from the last write into a row slot to the first
                       depthwise read of that row.
``irb_top``            In the sustained shape (Cin 32, Cexp 128, Cout 32) project waits for
                       depthwise only on a pixel that lacked rows at some cycle before it started,
                       whatever else it also waited for.
``irb_top``            Neither stream moves while its unit's copy of the core reset is asserted,
                       which is the reset window of the Bonette-IRB interface, section Resets.
``irb_queue``          No push into a full queue and no pop from an empty one.
``irb_requant``        A new group arrives only while the last lane of the previous one is fed.
=====================  ==========================================================================

The project's own scripts cover what sign-off does not measure:

==================================  ===============================================================
Script                              Check
==================================  ===============================================================
``scripts/check_floorplan.tcl``     Utilization at the floorplan (54%, within 0.5%), outline, macro
                                    names, order and orientations, channel widths, halos and
                                    blockages, pin sides, order and layers, routing layers, placed
                                    cells, and the 16 chains by domain with none ending on a
                                    synchronizer. CI runs it after global placement.
``scripts/fourstate.sh``            No control output is unknown after reset, in four-state logic
                                    on the synthesized netlist (Icarus)
``scripts/insertion_delay.tcl``     At most 350 ps to every register and macro clock pin at SS, and
                                    the stream port registers at 320 to 350 ps, on the routed design
``scripts/utilization.tcl``         Utilization of the final database between 50% and 70%
``scripts/slvt_share.tcl``          SLVT under 35% of cells in the final database
==================================  ===============================================================

``scripts/scan_shift.sh`` shifts a pattern through all 16 chains of a netlist in Icarus and
compares what comes out of each ``scan_out`` pin. ``scripts/handoff_check.tcl`` reads only the
hand-off views, as the NPU's tools would, and is described in the Bonette-IRB integration notes.

The block is one flat level with no hardened partition inside it, so there is no hierarchy to time
flat. Sign-off's timing of the routed block is its flat timing.

``signoff`` judges the rest: the bench on RTL and netlists with coverage and mutants, equivalence,
clock-domain crossings, setup and hold in ``func`` and ``shift`` at SS and FF with extracted
parasitics, the port budgets and skew at the port registers, slew, capacitance and fanout,
placement, routing, the power grid, static IR drop, DRC and LVS. On every landing CI runs the lock,
design, bench, coverage and mutant groups, the flow through global placement, ``signoff run
--early`` on the placed database, and the floorplan and scan check.
