Bonette-IRB interface
=====================

Bonette-IRB computes one MobileNetV2 inverted-residual block per pass. You load its weights and
parameters and then its input rows over the load stream, configure and start it over APB, and
collect the output pixels on the result stream. This page gives everything that can be seen at the
ports and registers, and is the reference for the testbench and the reference model.

Ports
-----

All ports sit on the block's boundary pins. Stream ports belong to ``core_clk``, APB ports and
``irq`` to ``apb_pclk``.

================  =========  =====  ==============================================================
Port              Direction  Width  Function
================  =========  =====  ==============================================================
``core_clk``      in         1      Core clock, 1.125 GHz
``core_rst_n``    in         1      Core reset, active low, asynchronous
``apb_pclk``      in         1      APB clock, 200 MHz, asynchronous to ``core_clk``
``apb_presetn``   in         1      APB reset, active low, asynchronous
``ld_valid``      in         1      Load stream beat valid
``ld_ready``      out        1      Load stream beat accepted when both are high
``ld_data``       in         128    Load stream beat
``res_valid``     out        1      Result stream beat valid
``res_ready``     in         1      Result stream beat accepted when both are high
``res_data``      out        64     Result stream beat
``apb_psel``      in         1      APB3 select
``apb_penable``   in         1      APB3 enable
``apb_pwrite``    in         1      APB3 write
``apb_paddr``     in         12     APB3 byte address, bits 1:0 ignored
``apb_pwdata``    in         32     APB3 write data
``apb_prdata``    out        32     APB3 read data
``apb_pready``    out        1      APB3 ready
``apb_pslverr``   out        1      APB3 error, valid with ``apb_pready``
``irq``           out        1      Interrupt, active high level
``scan_en``       in         1      Scan shift enable, 0 in functional mode
``scan_in``       in         16     Scan chain inputs
``scan_out``      out        16     Scan chain outputs
================  =========  =====  ==============================================================

Either clock may run below its rated frequency, as long as ``apb_pclk`` stays at or below
``core_clk`` / 5.625.

Both streams follow the usual valid/ready rules. A beat moves on a rising edge of ``core_clk`` at
which valid and ready are both high. Once ``res_valid`` is high it stays high, with ``res_data``
unchanged, until the beat is accepted. The block does not require the same of ``ld_valid``, and
``ld_ready`` may rise and fall without a beat being offered.

Numbers
-------

Activations, weights and results are signed 8-bit integers. Accumulators are 32-bit two's
complement and wrap on overflow. Biases are signed 32-bit, scales unsigned 16-bit, and the lower and
upper bounds signed 8-bit, one of each for every channel of every stage.

Block pass
----------

A block takes ``Cin`` input channels, expands them to ``Cexp`` channels, filters each expanded
channel with its own 3x3 kernel, and projects the result to ``Cout`` output channels. For an input
pixel ``x`` (at row ``r``, column ``c``):

1. Expand, for each expanded channel ``e``::

       acc = bias_e[e] + sum over i of x[r][c][i] * wexp[e][i]
       h[r][c][e] = requant(acc, scale_e[e], shift_expand, max(lo_e[e], 0), hi_e[e])

2. Depthwise, for each expanded channel ``e`` and output pixel ``(p, q)``, over the padded
   input (see Geometry)::

       acc = bias_d[e] + sum over ky, kx in 0..2 of hp[s*p + ky][s*q + kx][e] * tap[e][ky][kx]
       d[p][q][e] = requant(acc, scale_d[e], shift_depth, max(lo_d[e], 0), hi_d[e])

3. Project, for each output channel ``o``::

       acc = bias_p[o] + (residual ? (x[p + 1 - pad_top][q + 1 - pad_left][o] << shift_residual) : 0)
             + sum over e of d[p][q][e] * wprj[o][e]
       y[p][q][o] = requant(acc, scale_p[o], shift_project, lo_p[o], hi_p[o])

The residual term is the input channel sign-extended to 32 bits, shifted left and truncated to 32
bits. Its input column is ``q + 1 - pad_left``, which is a central column of the stripe whatever the
padding. All sums wrap at 32 bits.

The requantizer is::

    requant(acc, scale, shift, lo, hi):
        product = acc * scale                       (48-bit signed, exact)
        if shift > 0: product = product + (1 << (shift - 1))
        value = product >> shift                    (arithmetic)
        if value < lo: value = lo
        if value > hi: value = hi
        return value (8 bits)

The lower bound is applied before the upper bound, so ``hi`` wins when ``lo > hi``. At expand and
depthwise the hardware raises a negative lower bound to zero, so ReLU6 always applies there, and
``hi`` sets the six in the stage's scale. Note that a negative ``hi`` still wins over the raised
lower bound there. Project is linear and takes both bounds as stored.

Geometry
--------

An input row holds ``in_cols`` columns, each a pixel of ``Cin`` channels. When ``pad_left`` is set
the stripe has no real column to its left, and the depthwise stage reads a zero column there; the
same holds for ``pad_right``. The halo columns of a stripe inside the image are ordinary input
columns. Rows are padded the same way by ``pad_top`` and ``pad_bottom``. Padded rows and columns are
zero in the expanded (depthwise input) domain.

With stride ``s`` (1 or 2), ``V = in_cols + pad_left + pad_right`` and
``R = in_rows + pad_top + pad_bottom``:

==============  ==================================
Figure          Value
==============  ==================================
output columns  ``out_cols = (V - 3) / s + 1``
output rows     ``out_rows = (R - 3) / s + 1``
output pixels   ``out_cols * out_rows``
==============  ==================================

Division rounds down. Padded input position ``(pr, pc)`` is input row ``pr - pad_top`` and column
``pc - pad_left``, and is zero when that lies outside the real input. Input rows or columns that no
window reaches (the last one at stride 2 when ``R`` or ``V`` is even) must still be sent. The load
unit accepts an unreached row's beats and drops them without expanding them, and an unreached column
is expanded as usual and then dropped.

The sustained workload is ``Cin = 32``, ``Cexp = 128``, ``Cout = 32``, stride 1, residual on,
``in_cols = 18`` with both halo columns, ``in_rows = 64``, ``pad_top`` and ``pad_bottom`` set: 64 rows
of 16 output pixels.

Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read as zero and ignore writes. An
access to an address that is not in the table ends with ``apb_pslverr`` high, reads as zero and
changes nothing. Every other access ends without ``apb_pslverr``, apart from a core reset (see
Resets). Writes to read-only registers, and configuration writes while ``BUSY`` is set, are ignored.

=======  ==============  ======  =====================================================
Address  Name            Access  Function
=======  ==============  ======  =====================================================
0x000    ``ID``          RO      0x49524201
0x004    ``CTRL``        RW      Load stream control
0x008    ``CMD``         WO      Block start, reads as zero
0x00C    ``STATUS``      RO      Engine state
0x010    ``IRQ_STATUS``  RW1C    Event flags, a 1 written clears the flag
0x014    ``IRQ_ENABLE``  RW      Interrupt enable per event flag, reset value 0x3F
0x020    ``CHANNELS``    RW      Channel counts of the next block
0x024    ``GEOMETRY``    RW      Row shape, stride, padding and residual of the next block
0x028    ``SHIFTS``      RW      Right shifts of the three stages and the residual left shift
=======  ==============  ======  =====================================================

``CTRL``:

=====  ==========  =====  ===========================================================
Bits   Field       Reset  Function
=====  ==========  =====  ===========================================================
0      ``LD_EN``   0      Header parsing. While 0 every load beat is accepted and discarded.
                          Writing 1 while it is 1 changes nothing.
=====  ==========  =====  ===========================================================

``CMD``:

=====  ==========  ============================================================
Bits   Field       Function
=====  ==========  ============================================================
0      ``START``   Writing 1 asks for a block start (see Block start)
=====  ==========  ============================================================

``STATUS``:

=====  ===============  ==================================================================
Bits   Field            Meaning
=====  ===============  ==================================================================
0      ``BUSY``         A start is pending, a block is running, or result beats remain
1      ``PENDING``      A start was accepted and waits for the first input-row header
2      ``RUNNING``      A block is running
3      ``BURST_OPEN``   A weight or parameter burst has been started and not finished. The
                        beats of a malformed header are discarded with ``BURST_OPEN`` clear.
4      ``DROP``         Input-row bursts are being discarded after a header error
=====  ===============  ==================================================================

``IRQ_STATUS`` and ``IRQ_ENABLE`` share their bit positions. ``irq`` is high while any flag is set
together with its enable bit.

=====  ================  ============================================================
Bits   Flag              Set when
=====  ================  ============================================================
0      ``DONE``          The last result beat of a block has been accepted
1      ``HDR_ERR``       A malformed header was found on the load stream
2      ``START_ERR``     A start was refused because the engine was busy or a burst open
3      ``CFG_ERR``       A start was refused because the configuration is illegal
4      ``BUSY_WRITE``    A configuration write arrived while ``BUSY`` was set and was ignored
5      ``ABORT``         A header error ended a pending or running block
=====  ================  ============================================================

``CHANNELS``, ``GEOMETRY`` and ``SHIFTS`` reset to zero. Writes to them while ``BUSY`` is set are
ignored and set ``BUSY_WRITE``.

``CHANNELS``:

=====  ===============  ==========================================
Bits   Field            Meaning
=====  ===============  ==========================================
3:0    ``CIN_GROUPS``   ``Cin / 4``, 1 to 8
11:8   ``CEXP_WORDS``   ``Cexp / 16``, 1 to 8
18:16  ``COUT_BEATS``   ``Cout / 8``, 1 to 4
=====  ===============  ==========================================

``GEOMETRY``:

=====  ================  ==========================================
Bits   Field             Meaning
=====  ================  ==========================================
4:0    ``IN_COLS``       Columns in each input row, 1 to 18
17:8   ``IN_ROWS``       Input rows in the block, 1 to 1023
24     ``STRIDE2``       Stride 2 when set, else stride 1
25     ``PAD_LEFT``      Zero column before the first input column
26     ``PAD_RIGHT``     Zero column after the last input column
27     ``PAD_TOP``       Zero row before the first input row
28     ``PAD_BOTTOM``    Zero row after the last input row
29     ``RESIDUAL``      Add the shifted input pixel at project
=====  ================  ==========================================

``SHIFTS``:

=====  ===================  ==========================================
Bits   Field                Meaning
=====  ===================  ==========================================
4:0    ``SHIFT_EXPAND``     Right shift of the expand requantizer
12:8   ``SHIFT_DEPTH``      Right shift of the depthwise requantizer
20:16  ``SHIFT_PROJECT``    Right shift of the project requantizer
28:24  ``SHIFT_RESIDUAL``   Left shift of the residual input
=====  ===================  ==========================================

Channel counts come in steps of 4 (``Cin``), 16 (``Cexp``) and 8 (``Cout``), so a block with the
residual has ``Cin`` in steps of 8. The smallest block is 4-16-8 without the residual and 8-16-8 with it.

A configuration is legal when every field of ``CHANNELS`` and ``IN_COLS`` and ``IN_ROWS`` are in
their ranges, ``V`` and ``R`` are at least 3, ``out_cols`` is at most 16, and, with ``RESIDUAL`` set,
the stride is 1 and ``Cin`` equals ``Cout``.

Memories
--------

The load stream writes three memories of 256 words of 128 bits. In every table, byte ``k`` of a word
is bits ``8k + 7`` to ``8k``.

Expand weights, word ``eg * 8 + ig`` for expanded group ``eg`` (0 to 31) and input group ``ig``
(0 to 7): byte ``4e + i`` holds ``wexp[4 eg + e][4 ig + i]`` for ``e`` and ``i`` in 0 to 3.

Project weights, word ``og * 32 + eg`` for output group ``og`` (0 to 7) and expanded group ``eg``
(0 to 31): byte ``4o + e`` holds ``wprj[4 og + o][4 eg + e]``.

Parameters:

==========  ==========================================================================
Words       Contents
==========  ==========================================================================
0 to 95     Depthwise taps, word ``3 g + kx`` for group ``g``: byte ``3k + ky`` holds
            ``tap[4g + k][ky][kx]`` (``k`` 0 to 3, ``ky`` 0 to 2), bytes 12 to 15 unused
96 + 2g     Expand bias words, group ``g`` (0 to 31): bits ``32k + 31`` to ``32k`` hold
            ``bias_e[4g + k]``
97 + 2g     Expand scale words, group ``g``: bits ``32k + 15`` to ``32k`` hold
            ``scale_e[4g + k]``, bits ``32k + 23`` to ``32k + 16`` ``lo_e``, and bits
            ``32k + 31`` to ``32k + 24`` ``hi_e``
160 + 2g    Depthwise bias words, as for expand
161 + 2g    Depthwise scale words, as for expand
224 + 2g    Project bias words, group ``g`` (0 to 7)
225 + 2g    Project scale words, group ``g`` (0 to 7)
240 to 255  Unused
==========  ==========================================================================

A block reads expand words with ``eg < Cexp / 4`` and ``ig < Cin / 4``, project words with
``og < Cout / 4`` and ``eg < Cexp / 4``, and the tap, bias and scale words of the groups that its
channel counts reach. Other words, and bytes 12 to 15 of tap words, are never read, so their contents
do not matter.

Load stream
-----------

The load stream carries bursts. Each burst is a header beat followed by its payload beats.

Header beat:

=======  =========  ==============================================
Bits     Field      Meaning
=======  =========  ==============================================
3:0      ``KIND``   1 expand weights, 2 project weights, 3 parameters, 4 input row
15:8     ``START``  First word written (kinds 1 to 3), ignored for kind 4
24:16    ``COUNT``  Payload beats, 1 to 256
=======  =========  ==============================================

Other header bits are ignored. Payload beat ``n`` of a weight or parameter burst is written whole
into word ``START + n`` of its memory.

An input-row burst carries one input row, column 0 first. A pixel takes one beat when ``Cin`` is at
most 16 and two beats otherwise. Byte ``k`` of beat ``b`` of a pixel holds input channel ``16 b +
k``, and bytes at or beyond ``Cin`` are ignored. A row therefore has ``in_cols`` or ``2 * in_cols``
payload beats, the row length.

A header is malformed when ``KIND`` is not 1 to 4, ``COUNT`` is 0, ``START + COUNT`` exceeds 256
for kinds 1 to 3, or ``COUNT`` of an input row differs from the row length of the block that takes
it. A malformed header sets ``HDR_ERR``, and the ``COUNT`` beats behind it are accepted and
discarded.

Block start
-----------

A block runs through three states: idle, pending and running.

1. You load the block's weights and parameters, and write ``CHANNELS``, ``GEOMETRY`` and ``SHIFTS``.
   Loads and configuration can come in either order, and a burst may be unchanged from the last
   block and left out.
2. You write ``CMD.START``. The start is refused and sets ``START_ERR`` when a start is already
   pending, a block is running or result beats remain, or a weight or parameter burst is open. It is
   refused and sets ``CFG_ERR`` when the configuration is not legal. When both reasons apply, only
   ``START_ERR`` is set. Otherwise the engine becomes pending.
3. While the engine is pending, weight and parameter bursts are still taken and written. The block
   starts running when an input-row header reaches the head of the load stream, and that header is
   then checked against the block's row length. A block therefore always starts with every weight
   and parameter burst ahead of its first row loaded, whether ``CMD.START`` came before or after
   them.
4. The block takes exactly ``in_rows`` input-row bursts. It ends once its last result beat and the
   last beat of its last input row have both been accepted. At stride 2 with an even ``R`` the last
   input row is unreached and can arrive after the last result beat. ``DONE`` is then set, and the
   engine is idle.

Headers that arrive early are held with ``ld_ready`` low and lose nothing:

- A weight or parameter header is held while a block is running, and taken once it has ended.
- An input-row header is held while the engine is idle, and while the running block has already
  taken all its rows. It is taken by the next block, once that block's start is pending, and only
  then checked against that block's row length.

A header of an unknown ``KIND`` is malformed as soon as it reaches the head. A weight or parameter
header whose ``COUNT`` is 0, or whose ``START`` and ``COUNT`` do not fit, is malformed when it is
taken. A weight or parameter header may also be accepted into the load unit and held there until
the block ends. ``BURST_OPEN`` is then set while it waits, and no further beat is accepted.

Header errors
-------------

A malformed header while the engine is idle sets ``HDR_ERR`` and its beats are discarded. Nothing
else changes.

A malformed header while a start is pending or a block is running also ends that block. ``HDR_ERR``
and ``ABORT`` are set, every unit returns to idle at once, and result beats already queued (at most
four) are still offered and must be accepted before ``BUSY`` clears. ``DONE`` is not set. The load unit then
discards input-row bursts, each by its own ``COUNT``, and shows ``DROP``, until the next weight or
parameter header or the next accepted start. This keeps the rows of the ended block from being
taken as rows of the next one.

Load stream after a core reset
------------------------------

A core reset can cut a burst in two, and the source of the load stream does not see it. After every
core reset ``CTRL.LD_EN`` is 0, and the load unit accepts and discards every beat, so that the rest
of a cut burst cannot be parsed as headers. To resume:

1. Stop or drain the source until its next beat is a header.
2. Write ``CTRL.LD_EN`` to 1. The write takes effect in the core before its APB access completes,
   and the first beat accepted after that is parsed as a header. A beat offered while the write is
   in flight can be discarded or parsed, so keep ``ld_valid`` low until the access has completed.

Clearing ``LD_EN`` at any time returns the load unit to discarding. A burst in progress is then
lost, and ``BURST_OPEN`` clears.

Result stream
-------------

Output pixels leave in row order, and within a row in column order. Each pixel takes
``COUT_BEATS`` beats, and byte ``k`` of beat ``b`` holds output channel ``8 b + k``. A block sends
exactly ``out_rows * out_cols * COUT_BEATS`` beats.

Pin order on the south edge
---------------------------

Both streams meet the NPU's shared-buffer crossbar on the south edge. Pins are placed from west to
east in this order, at an even pitch within each group:

=====  =========================================================
Order  Pins
=====  =========================================================
1      ``ld_valid``, ``ld_ready``
2      ``ld_data[0]`` to ``ld_data[127]``
3      ``res_data[0]`` to ``res_data[63]``
4      ``res_valid``, ``res_ready``
=====  =========================================================

The load stream takes the western part of the edge and the result stream the eastern part. APB,
``irq``, both clocks, both resets and the scan ports are on the west edge.

Shared resources
----------------

These are the places where two requests can meet, and their outcome.

=========================  ===================================================================
Resource                   Outcome
=========================  ===================================================================
Parameter macro port       Loads write it only while no block is running. During a block,
                           expand, project and depthwise reads meet there, in that priority.
                           The order changes timing only, never results.
Residual macro port        The load unit writes residual columns and project reads them. A read
                           wins and the write waits a cycle. Slot credits keep the two on
                           different rows, so the order changes timing only.
Line-buffer bank port      Expand writes a slot only after depthwise has released it, and
                           depthwise reads a slot only once it holds a complete row. A bank is
                           never read and written in one cycle.
APB against a block        Status, interrupt and ``CTRL`` accesses act at once. Configuration
                           writes while ``BUSY`` are ignored and set ``BUSY_WRITE``. A running
                           block uses the configuration that it started with.
Start against a burst      A start during an open weight or parameter burst is refused with
                           ``START_ERR``. A start between bursts becomes pending (see Block
                           start).
Start against a row        A row header waits for a pending start. The pending start waits for
header                     the row header.
Two APB accesses           APB has one master, and accesses are performed in order.
APB against an event       ``STATUS`` and ``IRQ_STATUS`` show an event at the ports within eight
                           ``core_clk`` cycles. An access that meets it may act before or after
                           it, and a flag that is set and cleared in the same cycle stays set.
=========================  ===================================================================

Resets
------

Each domain can be reset alone. The clock of a domain must run while its reset is low.

``core_rst_n`` resets every register of the engine, the register file included, and loses the
block in progress and every queued result beat. The three memories keep what was written before the
reset. Count the rising edges of ``core_clk`` from the
first that samples ``core_rst_n`` low. Beats can still move at edges 1 to 3. From edge 4 until the
third edge that samples ``core_rst_n`` high again, ``ld_ready`` and ``res_valid`` are low. After
that the load unit accepts and discards beats until ``CTRL.LD_EN`` is set. ``core_rst_n`` must stay
low for at least three ``apb_pclk`` cycles.

An access set up from the third ``apb_pclk`` edge that samples ``core_rst_n`` low, until
``core_rst_n`` has been seen high in the APB domain, ends in its next cycle with ``apb_pslverr`` high
and changes nothing. An access waiting for the core at that edge ends the same way, or completes if
the core has already answered it, and the reset then clears what a write set. Allow six ``apb_pclk`` cycles after
``core_rst_n`` rises before an access succeeds, and retry one that ended with ``apb_pslverr``.

``apb_presetn`` resets the APB side of the bridge and ``irq``, and must also reset the APB master
that drives the block. It must stay low for at least two ``apb_pclk`` cycles. The engine runs on. ``apb_pready`` and ``irq`` are
low from the fourth ``apb_pclk`` edge after ``apb_presetn`` falls until the second edge after it
rises. An access in progress before that can still complete, even at the first edge after a
two-cycle reset, and is performed whole or not at all. An access started within that window waits
and completes afterwards. ``irq`` follows the flags again within three ``apb_pclk`` cycles after the
reset.

Interrupt
---------

``irq`` is a level in the ``apb_pclk`` domain. It follows a change of the flags or enables within
four ``apb_pclk`` cycles. You clear it by writing 1 to the flags that are set.

``apb_pclk`` may stop between accesses while both resets are high. ``irq`` then holds its level and
follows the flags within four ``apb_pclk`` cycles after the clock restarts.
