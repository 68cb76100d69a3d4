Run r3: the CI flow on faulty inputs
====================================

The CI flow (``make flow-ci``) must stop on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply, and the floorplan check must fail on a bad
layout. Each fault was put into a copy of a good run's input under build/flow, and the stage that
should catch it was run through make. Every run below ended with a non-zero exit.

=====================================  ==============================  ===========================
Fault                                  Stage that stopped              Tool's line
=====================================  ==============================  ===========================
A port name in the SDC that does not   floorplan (read_sdc)            ``Error: func.sdc, 71
exist (``core_reset_n``)                                               constraints: get_ports
                                                                       core_reset_n matches
                                                                       nothing``
Both output delays of the APB outputs  floorplan (check_setup)         ``Warning: There are 30
removed                                                                unconstrained endpoints.``
``u_lb0`` moved 8 um east onto         global placement (macro check)  ``place_global: macros
``u_lb1``                                                              u_lb1.u_macro and
                                                                       u_lb0.u_macro overlap``
The VSS connection rule dropped and    power grid (supply check)       ``pdn: u_prm.u_macro/VSS
``u_prm``'s VSS pin disconnected                                       is not on a GROUND net``
=====================================  ==============================  ===========================

A first attempt at the endpoint fault removed only the ``-max`` output delay. OpenSTA then counts
the outputs as constrained by their ``-min`` delay, and the flow passed. Both delays had to go before
check_setup reported them, so an output with only a hold budget is not caught by this check.

Floorplan check
---------------

The floorplan check was run on a floorplan whose ``u_wexp`` was turned to R0 and whose ``core_clk``
pin was moved to the south edge, against the power-grid database (unplaced cells, chains not
stitched)::

    FAIL macro_row: u_wexp is R0, not MY
    FAIL channels: widths 8.997 25.717 25.717 25.717 um, at least 14.0
    FAIL macro_halo: 319 rows within 2.0 um of a macro
    FAIL west_pins: core_clk is not on the west edge; core_rst_n, not core_clk, is the highest west pin
    FAIL macros_kept: moved: u_wexp
    FAIL cells_placed: 87228 cells, 82594 unplaced, 0 outside the core
    FAIL scan_chains: chain 0 does not reach scan_out[0] after 0 flops; ...
    check_floorplan: 7 checks failed

On the CI database of the same design it failed once more, on 35 cells that global placement had
left inside the macro halos. That led to the hard halo blockages and the legalization at the end of
global placement described in r2.

CI time
-------

With the faults removed, ``make flow-ci`` passed every check on the RTL of r5 in 9 min 16 s at 4
threads on a shared machine: synthesis 2 min 10 s, floorplan 35 s, power grid 1 min 52 s, global
placement with stitching and legalization 3 min 11 s, floorplan check 1 min 31 s. CI places without
timing-driven mode and without the resizer, so its slack figures mean nothing.
