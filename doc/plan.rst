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
(three)            of one result a lane             results at a time
=================  ===============================  =====================  ===========================

Expand does 128 x 32 = 4,096 multiplies a pixel at 16 a cycle, depthwise 128 x 9 = 1,152 at 12 a
cycle, and project 4,096 at 16 a cycle.

Each array multiplies, reduces and accumulates in separate register stages. The accumulator stage
holds only its register, the initial-value select and a 32-bit parallel-prefix adder. The initial
value (zero, the bias, or the bias plus the shifted residual) is computed into a register one group
ahead. Every macro output is registered before it reaches arithmetic.

Expand collects 16 expanded channels of one pixel in a 128-bit staging register and writes the
line-buffer word whole, because the macros have no write mask. Depthwise reads the same address in
the three banks that hold rows r-1, r and r+1, selects the 32-bit slice of its group, and masks
padded rows and columns to zero instead of storing them. A padded row occupies no bank, and the chip
enable of the bank it would use stays low. Depthwise results fill one half of a 2 x 1024-bit buffer
while project reads the other half for its whole 256-cycle pixel. Project packs eight results into
a 64-bit beat and pushes it into the result FIFO.

Each requantizer takes the 48-bit product of the int32 accumulator and the 16-bit scale over two
register stages. The first forms the partial products and reduces them to two rows, with the
rounding half (``1 << (shift - 1)``, nothing at shift 0) entered as one more row. The second is
the 48-bit carry-propagate add. A third stage shifts arithmetically and clamps to the channel's
bounds. At expand and depthwise the lower bound is raised to zero in hardware, and no parameter can
switch ReLU6 off.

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

Cycles per pixel scale as 4 / LANES.

LANES = 2 halves every array and doubles every loop (512, 192 and 512 cycles). Each weight word
then serves two cycles. The sustained workload takes about 297 x 2 = 594 cycles a pixel, above the
310 limit of the specification, and the smaller core is expected to fall below the 192 um width that
the macro row needs (see Floorplan).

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

``irb_param_port`` gives expand first priority, then project, then depthwise, and each consumer
prefetches one group ahead. Depthwise is therefore bound by the port rather than by its 96 multiply
cycles. Its 160 reads in the 200 of 288 cycles that the others leave take about 160 / 0.69 = 230
cycles, about 233 with group turnaround. That is below project's 256, and project does not wait
for depthwise. Loads never write ``u_prm`` during a block, because a start is refused while a
weight or parameter burst is open.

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
Total                                                              about 304,100
Per output pixel                                                   297
=================================================================  ==============

The limit is 310 cycles a pixel. Expand is the bottleneck, so any stall that reaches it costs
throughput directly. The figure is taken from the run with ``res_ready`` held high.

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
AO22 48 ps) and are to be replaced by placed timing. A macro read starts at the macro's derated
output delay in place of the clock to QN, and its fixed part is 67 ps.

========================  ========================================================  =========
Path                      Contents                                                  Of 889 ps
========================  ========================================================  =========
Accumulator loop          Register, initial-value select (48), 32-bit               about 465
                          parallel-prefix add (propagate and generate, five
                          prefix levels and sum, about 250)
Line-buffer read          Macro 218 + 10% = 240, bank rotation, group slice and     about 590
                          padding mask (16:1 select and AND, about 220), 50 of
                          wire
Weight or parameter read  Macro 240, at most a 4:1 select (about 100), 50 of wire   about 460
Requantizer stage 1       Partial products, six levels of carry-save reduction      about 685
                          (about 510)
Requantizer stage 2       48-bit carry-propagate add (about 300)                    about 465
Requantizer stage 3       Arithmetic shift and clamp (about 400)                    about 570
========================  ========================================================  =========

The accumulator loop cannot take another register stage, because each of the twelve accumulators
takes a fresh reduction result every cycle. Its remaining 420 ps are for wire, fan-out and the
sizing that placement brings. If it misses, it gets SLVT cells before anything else.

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

Clocks, resets and crossings
----------------------------

===============  ==================  =============================================================
Clock            Period              Notes
===============  ==================  =============================================================
``core_clk``     889 ps              Every engine register, the register file and the macros
``apb_pclk``     5 ns                Asynchronous to ``core_clk``, the APB side of the bridge and
                                     ``irq``
Both in shift    4 ns                ``scan_en`` held at 1
===============  ==================  =============================================================

Every reset port goes through an ``irb_sync`` in its own domain, with three stages for
``core_clk`` and two for ``apb_pclk``. Registers take the synchronized reset as a synchronous input,
because the ASAP7 scan flops have no asynchronous reset. The clock must run during reset. A reset
takes effect when its synchronizer output asserts, three ``core_clk`` edges after the pin falls.
What this means at the ports is given in the Bonette-IRB interface, section Resets.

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
is the unit's busy signal ORed with the domain's synchronized reset, which lets a synchronous reset
reach the gated registers while the unit is idle.

Scan
~~~~

Full scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 15 holds the
``apb_pclk`` registers and chains 0 to 14 the ``core_clk`` registers, so no chain crosses a clock
domain and no lockup latch is needed. No chain ends on a synchronizer's first stage. The scan ports
are declared in the RTL with ``scan_out`` tied low, so that the RTL, the netlist and the LEF have the
same ports. Flops are swapped to SDFHx1 after synthesis and stitched by location after placement.

Floorplan
---------

Outline
~~~~~~~

The core is a 1.4:1 rectangle with the long side south, sized at 54% utilization. Utilization counts
standard cells, taps and macros over the core area. The cell and tap areas below are estimates until
the first synthesis gives the scan netlist's figures. The rest of the table follows from its first
three rows.

============================  ================  ==================================================
Quantity                      Value             Source
============================  ================  ==================================================
Standard cells                9,000 um2         Estimate, replaced by the first synthesis
Taps                          200 um2           Estimate, replaced by the first synthesis
Macros                        10,534 um2        LEF sizes, 7 x 16.72 x 84.0 + 16.72 x 42.0
Total                         19,734 um2        Sum
Core area                     36,544 um2        Total / 0.54
Core width W                  226.2 um          sqrt(1.4 x core area)
Core height H                 161.6 um          W / 1.4
============================  ================  ==================================================

Each fakeram_256x128 is 16.72 x 84.0 um (1,404.5 um2) and the fakeram_256x64 is 16.72 x 42.0 um
(702.2 um2). The floorplan script rounds the outline to the placement grid. The outline is fixed at
RTL freeze.

Macro row
~~~~~~~~~

All eight macros stand in one row along the north edge, pins on their west side in R0 and on their
east side in MY. They are placed in face-to-face pairs that share a pin channel, west to east:

=======  ====================  ====================  ======================================
Channel  West of it (MY)       East of it (R0)       Logic below
=======  ====================  ====================  ======================================
1        ``u_wexp``            ``u_lb0``             Expand, load unit
2        ``u_lb1``             ``u_prm``             Depthwise, parameter port, load unit
3        ``u_lb2``             ``u_lb3``             Depthwise
4        ``u_wprj``            ``u_res``             Project, result FIFO
=======  ====================  ====================  ======================================

The macros together are 8 x 16.72 = 133.8 um wide, and about 1.1 um is left at each end of the row.
Each channel is therefore (W - 133.8 - 2.2) / 4 wide, 22.5 um at the estimated width. A channel takes
up to 534 signal pins on M4 (267 per macro). At 14 um the vertical layers give about 390 tracks on
M3, 290 on M5 and 220 on M7, about 900 for 534 signals before power straps and hold buffers, and M5
to M7 also cross the macros. With the channel minimum of 14 um, the row needs a core at least
133.8 + 2.2 + 4 x 14 = 192 um wide. Below that (at LANES = 2, for example) the floorplan is reopened
with two rows or an L.

Logic band
~~~~~~~~~~

The logic fills the band of H - 84 = 77.6 um below the macro row, less the macros' halo, in the same
west-to-east order. The load unit sits under channels 1 and 2, the result FIFO in the south-east
corner and the APB bridge behind its pins on the west edge. The 42 um below ``u_res`` joins the band.

Pins
~~~~

Both streams sit on the south edge in the order of the Bonette-IRB interface, section Pin order on
the south edge, the load stream in the western part and the result stream in the eastern part
(196 pins). The west edge takes the remaining 119 pins, all below the macro row, from north to south:

=====  ===============================================================================
Order  Pins
=====  ===============================================================================
1      ``core_clk``, at the top of the logic band
2      ``core_rst_n``, ``apb_pclk``, ``apb_presetn``
3      APB inputs, then ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
4      ``irq``
5      ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ===============================================================================

Power grid
~~~~~~~~~~

The standard-cell rows have M1 and M2 rails. An M5 and M6 mesh covers the core, and its M5 straps
cross the macros and connect to their M4 supply pins. Vertical M7 straps carry VDD and VSS and are
the block's power pins, at the pitch that the power-grid script sets and the LEF states. Nothing of
the block is on M8 or M9. The M6 to M7 vias use a cut pitch of 0.34 um by 0.08 um, because the
default via arrays break the deck's via spacing.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the west edge at the top of the logic band, just below the macro row. Its tree
is built on M5 and above with wide buffers, and keeps insertion at or below 350 ps to every register
and macro clock pin at SS. The macros' clock pins are left out of the tree build and hung on the
register tree afterwards, so that the macros are not clocked ahead of their registers. The stream
port registers follow the stream-latency rule. ``apb_pclk`` has a small tree of its own at the west
edge.

LVT is the default flavour and provides the flops and clock buffers. SLVT stays under 35% of cells.

IR drop
-------

Static IR drop is limited to 3% per rail, and the drops of the block and the NPU add. The block
keeps 2% from its M7 pins to every cell, and the NPU grid keeps 1% down to those pins. At 0.63 V the
block's share is 12.6 mV per rail.

The analysis runs at SS with the workload's activity and adds 2.0 mW for each 256x128 macro and
1.0 mW for the 256x64, 15 mW (about 24 mA) for the eight. Current is fed at the crossings of the
NPU's M8 straps with the block's M7 straps, at the M8 pitch and offset stated in the Bonette-IRB
integration notes, section Power.

Verification
------------

The specification and a bit-exact reference model come before the RTL. The self-checking testbench
is written from the specification alone and checks every result beat against the model's vectors in
``tests/cases``.

=====================  ==========================================================================
Bench run              What it covers
=====================  ==========================================================================
``workload``           The sustained workload with ``res_ready`` high. Prints
                       ``FIGURE cycles_per_pixel N``, checks that project never waits for
                       depthwise, and gives the activity for the power analysis.
``workload_toggle``    The sustained workload with ``res_ready`` toggling
``stride2``            Stride 2, at least eight rows
``s1_nores``           Stride 1 without the residual, at least eight rows
``smallest``           The smallest channel counts (4, 16 and 8)
``stalls``             Random stalls on both streams
``b2b``                Back-to-back blocks with the next weights queued early, a start between
                       two weight bursts, and blocks of different row lengths
``regs_errors``        Register access, malformed headers, refused starts, a start during a
                       parameter burst, header errors while pending and running
``core_reset``         A core reset alone in mid-traffic and swept through an APB read, the
                       ``CTRL.LD_EN`` recovery, a reset between blocks with every unit idle, and
                       an access in the first cycle after the reset ends
``apb_reset``          An APB reset alone in mid-traffic, and an access in the first cycle after
                       it ends
=====================  ==========================================================================

Assertions in the RTL, checked in every bench run:

- No line-buffer bank is read and written in the same cycle.
- At most 5 cycles pass from the last write into a row slot to the first depthwise read of that row.
- No stream beat moves inside a core reset window (the Bonette-IRB interface, section Resets).

The project's own scripts cover what sign-off does not measure:

=================================  ================================================================
Script                             Check
=================================  ================================================================
Scan shift simulation              A pattern shifted through each of the 16 chains on the netlist
Reset simulation (Icarus)          No control output is unknown after reset, in four-state logic
Insertion delay                    At most 350 ps to every register and macro clock pin at SS, and
                                   the stream port registers at 320 to 350 ps
Utilization                        54% at the floorplan
SLVT share                         Under 35% of cells
Floorplan and scan (CI)            Pin sides, macro orientations, channel widths, routing layers,
                                   16 chains by domain, no chain ending on a synchronizer
=================================  ================================================================

``signoff`` judges the rest: the bench on RTL and netlists with coverage and mutants, equivalence,
clock-domain crossings, setup and hold in ``func`` and ``shift`` at SS and FF with extracted
parasitics, the port budgets and skew at the port registers, slew, capacitance and fanout,
placement, routing, the power grid, static IR drop, DRC and LVS. On every landing CI runs the lock,
design and bench groups, the flow through global placement, ``signoff run --early`` on the placed
database, and the floorplan and scan check.
