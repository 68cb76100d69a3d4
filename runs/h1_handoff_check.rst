Run h1: hand-off views and the hand-off check on development databases
======================================================================

No routed database of the current outline existed for this run. The views were built by
``flow/views.tcl`` from copies of the placed database (``6_place_detail.odb``) and of the clock-tree
database (``7_cts.odb``) of the flow run then in progress, with a netlist written from each copy and
parasitics estimated from placement (``estimate_parasitics -placement -spef_file``). These views are
for developing the scripts only. Their timing is not the block's, and none of their figures stands in
the integration notes as a figure of the block.

Commands, from the project's root, with the copies and all output in a build folder of their own::

    VIEW=abstract|ss|ff FINAL_DIR=... FLOW_OUT=... VIEWS_DIR=... VIEWS_RUN=h1-dev-cts \
      openroad -no_init -exit -threads 4 flow/views.tcl
    IR_ODB=.../irb_top.odb IR_OUT=.../irb.sources.toml openroad -no_init -exit scripts/ir_sources.tcl
    make handoff-check HANDOFF_VIEWS=... HANDOFF_OUT=... HANDOFF_SOURCES=.../irb.sources.toml [HANDOFF_DOC=...]
    python3 scripts/handoff_bad_views.py GOOD_VIEWS BAD_VIEWS

The feed points were written from the development database, because ``signoff/irb.sources.toml``
still holds those of run e2's narrower die. Against that file every copy fails, as it should::

    FAIL handoff u_irb0 feed points: 337 feed points in irb.sources.toml, 337 not at an M8 crossing, 337 crossings not among them

Views
-----

Each session stayed under 1.3 GB: the abstract took 21 s, the SS model 106 s and the FF model
116 s on 4 threads. The LEF is 245.322 x 175.230 um with 317 pins and obstructions on M1 to M7 only.

The first views, from the placed database, have no clock tree: one net drives all 12,300
``core_clk`` registers, and the clock report gave a mean insertion of 5,470 ps and a maximum of
7,959 ps at SS. Their timing could not serve the check's development, so the timing steps were
developed on the views of the clock-tree database, whose reports read (development figures)::

    # group pins min mean max                   (SS)
    core_clk_registers      12300   294.5   329.1   351.8
    stream_port_registers     448   329.0   346.9   351.4
    core_clk_macros             8   321.0   324.7   328.4
    apb_pclk_registers         78    73.4    75.3    76.5
    # group pins min mean max                   (FF)
    core_clk_registers      12300   200.6   222.7   246.6
    stream_port_registers     448   221.8   233.3   242.5

Verdicts
--------

On the good views every layout and timing item passed. The pin-table item failed against
``doc/integration.rst``, which keeps run e2's table until the final database exists, and passed
against a copy of the notes updated from this LEF with ``--update``, where the whole target printed
``HANDOFF PASS``. From the layout step (about 4 minutes and 2.2 GB on 4 threads)::

    PASS handoff outline: SIZE 245.322 x 175.230 um, 42987.8 um2 against the locked 42980 to 42995 um2
    PASS handoff south order: 196 pins in the specified order
    PASS handoff spacing: 13.878 um between copies, at least 12.0 um
    PASS handoff pin reach: 1260 pins routed to the region's south edge, 0 without a wire, 0 rule markers (see npu_region_drc.rpt)
    PASS handoff u_irb0 feed points: 337 feed points in irb.sources.toml, 0 not at an M8 crossing, 0 crossings not among them

Port slacks of the models against the block's own timing (development figures):

====================  =====  ======  =========  ===========  ==========
Ports                 Check  Corner  Model      Block's own  Difference
====================  =====  ======  =========  ===========  ==========
Stream inputs         setup  SS      59.8 ps    1.1 ps       +58.7 ps
Stream outputs        setup  SS      225.3 ps   218.3 ps     +6.9 ps
APB inputs            setup  SS      2,666 ps   2,637 ps     +29.5 ps
APB outputs, ``irq``  setup  SS      2,808 ps   2,802 ps     +6.9 ps
Stream inputs         hold   SS      62.0 ps    17.7 ps      +44.2 ps
Stream outputs        hold   SS      134.9 ps   116.2 ps     +18.8 ps
Stream inputs         hold   FF      38.8 ps    10.2 ps      +28.6 ps
Stream outputs        hold   FF      65.4 ps    54.7 ps      +10.7 ps
APB inputs            hold   FF      19.6 ps    12.0 ps      +7.6 ps
APB outputs, ``irq``  hold   FF      56.3 ps    50.7 ps      +5.5 ps
====================  =====  ======  =========  ===========  ==========

On the faulty copies the check failed as it must:

=========================================  ===============================================================
Faulty view                                Items that failed
=========================================  ===============================================================
LEF with ``res_data[5]`` moved to the      ``south edge`` (res_data[5] at (174.192, 175.038)),
north edge                                 ``pin clearance`` (the pin lies under the M5 obstruction),
                                           and the pin table
SS model with 250 ps more setup on         ``model SS stream_in setup`` (model -72.7 ps, block's own
``ld_data[0]``                             1.1 ps, model minus block -73.8 ps), and the pin table
=========================================  ===============================================================

Diagnosis and changes
---------------------

- Reach. The unfinished check judged reach by ``pin_access`` alone, which also found an access point
  for the moved pin inside the obstruction. The check now routes every signal pin of the four copies
  to the region's south edge with the detailed router. Even so, the router reached the moved pin
  without a rule marker, so a buried pin is caught by the pin-clearance and edge items, not by reach.
- Clocks of the models. Timed with ideal clocks, the SS model came out 230 to 403 ps away from the
  block's own timing on the streams (stream input setup -228.4 ps, stream output hold -153.3 ps),
  because OpenSTA takes the clock-tree arcs off the other arcs. With propagated clocks and an ideal
  edge at the pin the models agree with the block to within the figures above.
- Derates. The models are 7 to 59 ps more optimistic than the block at SS. Timing the block without
  its 5% and 10% derates brought every group within 12.2 ps of the models (stream input setup
  54.0 ps against 59.8 ps), so ``write_timing_model`` leaves the on-chip variation out. The mean
  ``core_clk`` register arrival behind the constraints' BUFx2 on the clock pin is 337.2 ps against
  329.1 ps from the pin.

==========================  ==========================================  ==========================================
Item                        Before                                      After
==========================  ==========================================  ==========================================
Liberty sessions            driving cell kept on the data inputs        no driving cell in the model's constraints
SPEF                        one file                                    ``irb_top_ss.spef`` and ``irb_top_ff.spef``
Pin reach                   ``pin_access`` only                         detailed route of 1,260 pins, 0 markers
Feed points                 M8 bands wholly inside the copy             M8 centres inside the copy, as
                                                                        ``scripts/ir_sources.tcl`` counts them
Pin table check             table lines only                            table and its header naming the run
==========================  ==========================================  ==========================================

Final views of run r7
---------------------

``make handoff-check`` on the views of run r7 (``build/irb/views/``, the same files as ``views/`` of
commit ``8ca7134``) ended ``HANDOFF PASS``. Lines from its logs::

    PASS handoff outline: SIZE 245.322 x 175.230 um, 42987.8 um2 against the locked 42980 to 42995 um2
    PASS handoff south order: 196 pins in the specified order
    PASS handoff west order: 119 pins in the specified order
    PASS handoff M8 and M9: 0 shapes above M7
    PASS handoff overlap: 0 overlapping pairs
    PASS handoff pin reach: 1260 pins routed to the region's south edge, 0 without a wire, 0 rule markers (see npu_region_drc.rpt)
    PASS handoff u_irb0 feed points: 337 feed points in irb.sources.toml, 0 not at an M8 crossing, 0 crossings not among them
    PASS handoff model SS stream_in setup: model 86.3 ps, block's own 23.9 ps, model minus block +62.4 ps
    PASS handoff model SS stream_out setup: model 230.3 ps, block's own 223.2 ps, model minus block +7.1 ps
    PASS handoff model FF stream_in hold: model 41.3 ps, block's own 14.1 ps, model minus block +27.2 ps
    PASS handoff model FF apb_in hold: model 17.6 ps, block's own 9.8 ps, model minus block +7.8 ps
    PASS pin_table: the table in doc/integration.rst equals build/irb/views/irb_top.lef (run r7)
    HANDOFF PASS

The models are more optimistic than the block's own timing in every group, by +3.3 to +62.4 ps, and
most at the stream inputs. As on the development views, the difference is the on-chip variation
that ``write_timing_model`` leaves out. An NPU that times the block from these models therefore
sees up to 62 ps more slack at the stream input ports than the block has, and must keep that
margin itself or time the block flat.

Not done
--------

The sections before "Final views of run r7" ran on development views of an unrouted database, so
their figures do not describe the block. The views themselves still leave the on-chip variation
out of the Liberty models.
