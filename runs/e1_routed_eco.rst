Run e1: ECO on the routed database of run b6
============================================

Run e1 closes the misses that run s1 found on run b6's routed database, on that database and its
extracted parasitics, as the scripted stages ``flow/eco.tcl`` and ``flow/trim.tcl``. The misses
were hold on the stream and scan inputs, slew on three data nets, five scan ports without a port
buffer, 14 register clock pins with slow edges, and 164 stream port registers below the 320 ps floor
of the stream-latency rule. Run b6's placement (run r6) and clock tree are unchanged, and the
routing stage was rerun from its saved detailed route to write ``10_route.odb`` and its extraction.

Stream window
-------------

Sign-off holds every register on a port path to within 5% of the period (44.4 ps) of the mean
register arrival. With the mean at 291.6 ps at SS, the stream registers must lie at 320 to 336 ps,
not 320 to 350 ps, and the ECO aims at 322 to 334 ps. A probe on run b6 measured what a flavour
swap of a stream delay buffer (BUFx12 driving 21 to 30 stream registers) adds at SS::

    stream_clock_delay10924 BUFx12_ASAP7_75t_SL loads 21 base 313.0 BUFx12_ASAP7_75t_L:+5.0 BUFx12_ASAP7_75t_R:+14.1
    stream_clock_delay10908 BUFx12_ASAP7_75t_SL loads 30 base 312.3 BUFx12_ASAP7_75t_L:+5.4 BUFx12_ASAP7_75t_R:+14.9

A swap keeps the footprint and the wires, so its effect is exact on the extracted parasitics. The
ECO swaps first and adds a buffer only where a stream leaf is shared with other registers
(``clknet_leaf_0_core_clk_regs`` and ``clknet_leaf_20_core_clk_regs``, 21 registers at 300.2 to
316.8 ps).

From the ECO stage::

    eco_start: ss setup WNS 13.2 ps TNS 0.0 ps, hold WNS -13.3 ps TNS -26.9 ps
    eco_start: ff setup WNS 206.7 ps TNS 0.0 ps, hold WNS -15.2 ps TNS -35.3 ps
    eco: 13 stream delay buffers swapped, 8 leaf nets still outside the window
    eco: 5 scan ports buffered
    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0046] Found 564 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 580 hold buffers.
    eco_repaired: ss setup WNS 13.2 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps
    eco_repaired: ff setup WNS 195.3 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps

Moving the stream registers 5 to 14 ps later moves hold at their inputs by as much, so 564
endpoints took 580 hold buffers, most of them on ``ld_data``.

Detailed routing of the change
------------------------------

The detailed router walks the whole block in every pass, about 20 minutes a pass on 8 or 12
threads and 32 GB, however small the change. Three attempts stopped on a pin without an access
point in a later pass:

=======  ==============================================  ==============  ===========================
Attempt  Nets routed again                               After pass 1    Stop
=======  ==============================================  ==============  ===========================
1        479 (first window aim, abandoned)               not reached     stopped by hand
2        1,156, those of changed cells                   1,403, then 204 DRT-1231 in pass 3,
                                                                         ``u_project.init_bias[72]`` D
3        2,208, with a site of padding around new cells  5,552, then 374 DRT-1231 in pass 3, the same
         and the cells within two sites                                  pin and
                                                                         ``u_param.u_depth_bias.entry[0][123]`` SE
=======  ==============================================  ==============  ===========================

Both pins had an access point on the routed database before the change. The fourth attempt also
routed again the nets of every cell within 2 um of a changed one, in its row and the rows beside it,
and those of the two cells named: 6,714 neighbouring cells and 12,831 nets. Its first pass took 23
minutes and left 18,146 violations, and its second pass had come down to 4,840 at 90% when the
kernel stopped it for lack of memory (the router held 33.5 GB, and a sign-off run had been started
beside it)::

    Completing 90% with 4840 violations.
    elapsed time = 00:23:07, memory = 33558.79 (MB).
    Out of memory: Killed process 24382 (openroad.bin) total-vm:35246912kB, anon-rss:34387380kB

So the ECO has not yet produced a final database, and every figure of the sign-off record comes from
run b6 before the ECO (run s2). The next attempt must run alone on this machine. Whether the wider
reroute avoids DRT-1231 is not known, since the attempt stopped before the pass in which the earlier
ones failed.

What is left open
-----------------

- The ECO's routed database, its trim and their sign-off run.
- Whether 580 hold buffers are needed: most come from moving the stream registers, and a stream
  window aimed lower within 320 to 336 ps would take fewer.
- The detailed router's time on a change of this size (20 to 25 minutes a pass).
