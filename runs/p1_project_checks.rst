Project checks on good and bad inputs
=====================================

The project's own checks were each run on a good input and on a bad one, to show that they pass
and fail for the right reason. The netlists are the synthesized netlist of run r6 and the placed
netlist written from run r6's detailed-placement database.

==========================  ==================================  =========================================
Check                       Good input                          Bad input
==========================  ==================================  =========================================
scripts/fourstate.sh        synthesized netlist, both resets    same netlist with both resets left
                            held for 20 APB cycles: PASS, 224   unknown (``+skip_reset``): FAIL, every
                            samples with no unknown control     control output unknown and the ID read
                            output, ID read 0x49524201          unknown
scripts/scan_shift.sh       placed netlist of r6: PASS, 16      a copy whose chain 3 takes its first
                            chains (15 of 817 to 821 flops and  scan input from the tie net: FAIL,
                            one of 78), 12,387 scan flops, all  chain 3 gives 285 wrong bits of 580, and
                            on chains                           12,386 flops on chains against 12,387
scripts/scan_shift.sh       placed netlist of r5                (a real fault) FAIL on chain 0, whose
                                                                port was still the shared tie net
==========================  ==================================  =========================================

From the runs::

    fourstate: 224 samples, 0 with an unknown control output or a bad ID read
    FOURSTATE PASS
    fourstate: after reset: unknown control output at 115.700 ns: ld_ready x res_valid x pready x pslverr x irq x scan_out 0000
    FOURSTATE FAIL

    scan_shift: chain 15: 78 flops,  upright, 0 of 1322 bits wrong
    SCAN_FLOPS_ON_CHAINS 12387
    SCAN_SHIFT PASS
    scan_shift: chain 3: 820 flops, inverted, 285 of 580 bits wrong
    scan_shift: 12386 flops on chains, 12387 scan flops in the netlist
    SCAN_SHIFT FAIL

The scan shift check runs both clocks at the 250 MHz shift rate in phase and zero-delay cell models,
so it checks the chain connections and polarity, not shift timing, which the ``shift`` mode's
static timing covers. Each run takes about four minutes in Icarus.
