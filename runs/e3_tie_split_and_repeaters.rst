Run e3: routed ECO with a tie cell for each constant load and repeaters on long branches
========================================================================================

``make eco trim THREADS=8`` from run b6's routed database, with the ``flow/eco.tcl`` of the commit that
this record comes with. It aims at the two misses of sign-off run s3 that a flavour cannot mend.

Cause
-----

- Two of the three slow pins are D pins of constant flops. Synthesis maps constants with
  ``hilomap -singleton``, and no stage split the tie, so the design had exactly one tie cell
  (TIELOx1 at (158, 11) um) driving ten loads: five ``apb_prdata`` ports on the west edge and five
  flops as far as (51, 73) um. On run b6's extraction the far D pins saw 402.7 and 376.9 ps.
- The third is the scan enable of ``u_load``'s clock gate, on a branch about 120 um long from a
  BUFx24 (363.7 ps on run b6's extraction). The ECO's ``repair_design`` of run e2 buffered three
  other nets and left it.

Fix
---

Before its other changes, the ECO now runs ``repair_tie_fanout`` (one tie cell beside each load,
renamed ``tie_lo_eco_*``), and then puts a BUFx12 halfway between driver and far pins on every net
whose pins are over 300 ps on the routed parasitics. From the log::

    [INFO RSZ-0042] Inserted 10 tie TIELOx1_ASAP7_75t_L instances.
    eco: 10 tie cells
    eco: _011539_, 3 pins over 300 ps, one buffer halfway
    eco: load_data[101], 5 pins over 300 ps, one buffer halfway
    eco: net10763, 1 pins over 300 ps, one buffer halfway
    eco_repaired: ss setup WNS 13.2 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps
    eco_repaired: ff setup WNS 195.3 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    eco: 605 cells added, resized or moved, 85325 nets to route again

``net10763`` is the scan-enable branch. The rest of the ECO is that of run e2.

Not yet known
-------------

Detailed routing of every wire had just started when this record was committed. It takes about
100 minutes, more than was left before the landing, so it was stopped in its pin access step and
``make eco trim`` must run again (about 2.5 hours with the trim, alone on the machine). The routed slew, timing and stream figures, the trim
and a sign-off run on the result are still to come. The port-skew miss at the five stream
registers on clock leaf 0 is not addressed by this change.
