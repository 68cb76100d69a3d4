Bonette-IRB design review
=========================

The plan was read for faults before design work, against the requirements alone. Every finding
below comes with a case that fails and the fix that is now in the Bonette-IRB plan or the
Bonette-IRB interface. Rows DR-1 to DR-13 are from the first reading and R2-1 to R2-6 from a second
reading of the corrected plan. Bench runs are named as the testbench names them (``+test=NAME``).

The status of the RTL rows is that of the RTL frozen at commit 0288c16, as sign-off run s7 found
it and the release run rel5 found it again with the bench of commit 108b87a: all twelve bench
runs pass, with every RTL assertion enabled, 100% of lines and branches covered, 28 of 30 mutants
caught and 19 of 20 control mutants caught. Two coverage exclusions carry
their reasons in the sign-off configuration. The layout rows give their run. Floorplan, clock tree,
routing and IR drop are those of run r11, a build from synthesis on the 245.322 x 175.230 um die
with the ``scan_en`` tree of release 1.2, a routed ECO and trim, and of its whole sign-off run s7,
which ended with SIGNOFF PASS. Releases 1.0 and 1.1 carried run r7's database and sign-off run
s4's figures, and release 1.2 run r10's and run s6's, where a row names them. The CI floorplan
check passed on the same outline and scripts in a clean clone of commit ea44ba6.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 16 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - The macro area left out ``u_res`` (9,834 instead of 10,534 um2), so the 221 x 158 um core
       started at 56% utilization instead of 54%.
     - The outline is sized from the LEF macro sizes with taps included, about 226 x 162 um until
       the first synthesis gives the cell area.
     - Floorplan script, ``scripts/check_floorplan.tcl`` (utilization)
     - Met. 53.94% at the floorplan and 55.51% in the final database (run r11), where the project's
       utilization check passed. The CI floorplan check passed at 53.88% in a clean clone of commit
       ea44ba6.
   * - DR-2
     - serious
     - Eight macros with four fixed 20 um channels need 213.8 um of width. A smaller cell area
       (LANES = 2, or 21% fewer cells) gives a narrower core in which the row does not fit.
     - The channel width follows from the core width with a 14 um minimum, so the row needs a core
       of at least 189.8 um. Below that the floorplan script stops and the floorplan is reopened.
     - Floorplan script, ``scripts/check_floorplan.tcl`` (channels)
     - Met. Channels of 26.352 um at the floorplan of runs r7, r10 and r11. The CI check passed on 26.352 um
       channels (at least 14 um) in a clean clone of commit ea44ba6, and failed on a 9 um channel
       (run r3).
   * - DR-3
     - serious
     - The block took the whole 3% IR drop from the M8 crossings, but the NPU grid's own drop adds to
       it (2.9% + 0.5% = 3.4% at the cells).
     - The block keeps 2% and the NPU grid 1%. The Bonette-IRB integration notes state the split
       and the M8 strap pitch that the analysis assumes.
     - ``signoff`` IR check with sources at the M8 crossings
     - Passed in sign-off run s7 on the final database of run r11, with sources at the 337 M8
       crossings: VDD 5.27 mV (0.84%) and VSS 5.68 mV (0.90%), against the block's 2%. The
       macros' power rests on their typical-only models, so both figures are estimates.
   * - DR-4
     - minor
     - A line-buffer read needs the bank rotation, group slice and padding mask (a 16:1 select and an
       AND), not the 4:1 select that was allowed. Placed after the register, they leave the multiply
       stage with about no slack.
     - The select and mask sit ahead of the read register on line-buffer reads only, about 590 ps of
       889.
     - Placed timing at SS, then ``signoff`` timing, worst line-buffer path
     - Passed at placement, where the worst line-buffer read arrives at 535 ps with 279 ps of
       slack (run r5). Routed timing is covered by the slack check of sign-off run s7 on run r11,
       which passed in both modes at SS, TT and FF with a worst setup slack of +3.8 ps at SS (the
       chip enable of ``u_res``, from ``u_regs.cfg[22]``). In the SS timing of sign-off run s4
       on run r7 every line-buffer read register (``u_depthwise.window_c``) had at least 150.9 ps
       of setup slack; that figure was not read again on runs r10 and r11. Paths from the macros rest
       on their typical-only models and are estimates.
   * - DR-5
     - minor
     - The core clock pin at the middle of the west edge (y 79 um) lands on the back of ``u_wexp``
       (y 74 to 158 um).
     - Every west pin is below the macro row, with ``core_clk`` at the top of the logic band.
     - Floorplan script, ``scripts/check_floorplan.tcl`` (west pins)
     - Met. ``core_clk`` at 86.0 um, macro row from 89.0 um (runs r7, r10 and r11). The hand-off check
       on the LEF of run r11 passed its west-edge items. The CI pin check passed in a clean clone of commit
       ea44ba6 and failed on a moved ``core_clk`` (run r3).
   * - DR-6
     - serious
     - The clock gate of an idle unit stays shut through a synchronous reset, so its control
       registers keep their power-up values and the first block gives shifted results.
     - Every clock-gate enable is ORed with the synchronized reset of its domain.
     - ``signoff`` gate simulation, ``core_reset`` (reset between blocks with every unit idle)
     - Passed in ``core_reset``, including the reset between idle blocks. The gate simulation of
       sign-off run s7 passed 24 of 24 items, with all twelve bench runs (``core_reset`` among
       them) on the synthesized and the final netlists of run r11, each from four starting states
       (three seeds and all ones).
   * - DR-7
     - serious
     - At stride 2, input row 7 waits for a residual slot that only output row 3 frees, and output
       row 3 needs row 7. The block deadlocks.
     - ``u_res`` is written and credited only with the residual enabled.
     - ``stride2``, ``s1_nores``
     - Passed in ``stride2`` and ``s1_nores``.
   * - DR-8
     - serious
     - Depthwise row 63 waits for padded row 64, which is never written, so the block never ends. A
       padded top row left its bank counted free, so a bank could be read and written in one cycle.
     - A padded row counts as complete and holds no slot, each slot has one held flag, and the
       chip enable of a padded row's bank stays low.
     - ``workload``, RTL assertion that no bank is read and written in one cycle
     - Passed in ``workload``. The bank read and write assertion held in every run.
   * - DR-9
     - serious
     - A core reset that starts inside an APB access leaves the request up with no acknowledge. APB
       hangs, or the write is performed into reset registers after the reset ends.
     - A core-in-reset flag (from the raw and the synchronized core reset, set by the APB reset)
       withdraws the request and answers with ``apb_pslverr``. The core acts only on a request seen
       low since its reset ended. A core reset lasts at least three ``apb_pclk`` cycles.
     - ``core_reset``
     - Passed in ``core_reset``.
   * - DR-10
     - serious
     - The load unit trusted the header's beat count and checked state only at the header. A row
       header of 72 beats swallows the next block's weights, and a start during a parameter burst
       collides with it on the ``u_prm`` port.
     - The row count must equal the configured row length, start plus count must fit the macro
       (summed and compared in 10 bits, since the sum reaches 510), malformed bursts are discarded
       by their count, and a start is refused while a weight or parameter burst is open.
     - ``regs_errors``, ``header_errors``
     - Passed in ``regs_errors`` and ``header_errors``, which includes one header of each weight
       kind with ``START + COUNT`` of 512 or more.
   * - DR-11
     - serious
     - A well-formed weight header queued while the previous block drains was rejected and
       discarded, so back-to-back blocks ran on stale weights.
     - Early well-formed headers are held with ``ld_ready`` low. Only malformed headers raise an
       error.
     - ``b2b``
     - Passed in ``b2b``.
   * - DR-12
     - minor
     - The synchronous reset asserts three cycles after the pin falls, and the streams still
       handshake in that window.
     - The Bonette-IRB interface, section Resets, states the window, and the testbench checks that
       no beat moves after it.
     - ``core_reset``, reset-window assertions in every run
     - Passed. The reset-window assertions held in every run.
   * - DR-13
     - minor
     - Depthwise needs five parameter words a group, so the ``u_prm`` port bounds it at about 233
       cycles a pixel, not 96.
     - The figures are corrected, and an RTL assertion checks that in the sustained shape project
       waits for depthwise only on a pixel that lacked rows, whatever else that pixel also waited
       for (parameters, a free result half), so that it holds for every legal block.
     - ``workload``, pacing assertion in ``irb_top``
     - Passed in ``workload`` (297 cycles a pixel). The pacing assertion held in every run, among
       them the 32-128-32 block of 4 x 3 input pixels with every pad and no residual in
       ``s1_nores``.
   * - R2-1
     - serious
     - A start accepted between two weight bursts deadlocks. The next weight header is held until
       the engine is idle, while the engine waits for rows that are queued behind that header.
     - An accepted start is pending, and the engine still takes weight and parameter bursts, until
       an input-row header reaches the head of the load stream.
     - ``b2b``
     - Passed in ``b2b``.
   * - R2-2
     - serious
     - The next block's first input rows, arriving early, were checked against the previous block's
       row length and discarded as malformed.
     - Each input-row header is held until its own block has started, and is checked only then.
     - ``b2b`` with different row lengths
     - Passed in ``b2b``.
   * - R2-3
     - serious
     - A malformed row header during a block left the block unable to finish, and its remaining rows
       blocked the load stream.
     - A header error while a start is pending or a block is running ends the block with ``ABORT``.
       Input-row bursts are then dropped until the next weight or parameter header or the next
       accepted start.
     - ``regs_errors``, ``header_errors``
     - Passed in ``regs_errors`` and ``header_errors``.
   * - R2-4
     - serious
     - After a core reset in the middle of a burst, the remaining payload beats were parsed as
       headers.
     - After every core reset the load unit discards beats until software sets ``CTRL.LD_EN``.
     - ``core_reset``, ``ld_enable``
     - Passed in ``core_reset`` and ``ld_enable``.
   * - R2-5
     - serious
     - Only an upper limit of 350 ps was set on insertion delay while the crossbar is balanced to
       350 ps. Because stream port delays are referred to the block's own clock arrival, a block
       with early stream registers signs off and then fails hold at the crossbar.
     - The stream-latency rule: stream port registers at 320 to 350 ps of insertion at SS, checked
       after the clock tree is built.
     - ``scripts/insertion_delay.tcl`` on the routed design
     - Met in run r11. Every stream port register lies at 320.5 to 347.8 ps at SS on extracted
       parasitics, and ``scripts/insertion_delay.tcl`` passed on the final database. The
       port-skew check of sign-off run s7 passed at every corner, at 31.0 ps against 44.45 ps at
       SS in the functional mode (the latest port register at 347.8 ps, the mean at 316.8 ps),
       28.6 ps at TT and 29.9 ps at FF, with none of the 471 port registers over.
   * - R2-6
     - serious
     - A core reset during an APB read could reset the core-side read-data register and return zero
       data without an error.
     - The core-side read-data register has no reset and changes only when a new request is
       accepted.
     - ``core_reset`` (reset swept through reads)
     - Passed in ``core_reset``, with resets swept through APB reads.
