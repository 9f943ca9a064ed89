===========
Spare cells
===========

Release 1.1 carries spare cells at both levels for metal-only ECOs after
hand-off. The plan derives the cluster, its reach and the counts (section
Spare cells). The stage runs after global placement at each level
(``make bank-spares``, ``make top-spares``, ``flow/common/spares.tcl``),
and the detailed placement reads its database.

Stage
=====

Partition, in the eighth clean run (``make-signoff.rst``)::

  [INFO FLW-0940] spares: 135 row segments open to spares, 205 rows hold crossing buffers
  [INFO FLW-0943] spares: spare_directory_b10 at 52.94 44.95 um (target 50.79 41.22 um), clock clk
  [INFO FLW-0943] spares: spare_directory_b20 at 37.82 37.40 um (target 41.74 39.99 um), clock clk
  [INFO FLW-0943] spares: spare_directory_b30 at 37.82 50.62 um (target 38.52 60.80 um), clock clk
  [INFO FLW-0943] spares: spare_ports0 at 57.26 44.95 um (target 58.00 40.07 um), clock clk
  [INFO FLW-0943] spares: spare_queue_free0 at 72.09 17.14 um (target 76.10 17.28 um), clock clk
  [INFO FLW-0943] spares: spare_queue_slots0 at 29.18 82.75 um (target 28.70 78.79 um), clock clk
  [INFO FLW-0943] spares: spare_queue_slots1 at 61.58 82.75 um (target 62.02 74.33 um), clock clk
  [INFO FLW-0944] spares: 112 cells, 14.08 um2, 0.431% of the standard cell area before them

The rows that hold a crossing buffer cover y = 37.5 to 93.7 um except for a
few free rows, so the directory clusters went east of the SRAM band or into
the free rows at 44.95 and 50.62 um, and the queue's two into the free row at
82.75 um, 4 to 8 um from their targets.

TOP_STAGE_LINES

Probes before the full run
==========================

Before the full run, signoff was run with ``--only`` on a copy of the
configuration whose database was the detail-placed level with its spares
(the partition of d0b53b4 with the stage, and the release's top placement
with the stage and ORFS's resize and detailed placement)::

  cpe_bank  PASS structure 7 of 7, equiv 6 of 6, crossings 2 of 2, rtl 6 of 6, gatesim 10 of 10
  cpe       PASS structure 7 of 7, equiv 6 of 6, crossings 8 of 8, rtl 6 of 6, gatesim 22 of 22
  cpe_bank  ERROR constrained: extraction found no routed net

``constrained`` extracts parasitics, so it cannot judge a placed database;
``signoff run --early`` on the spared partition passed it (19 of 19), and
the full run judges it on the routed one. None of the probed checks needed
an entry for the spares. A first probe of the partition failed before any
check could run: the tie-low net of each cluster and the tie cell had the
same name (``spare_directory_b10_tielo``), which Yosys rejects in the
written netlist, so the nets are now ``spare_*_low``.

Own check
=========

``scripts/check_spares.tcl`` compares every spare of the stage's database
with the final database: master, place, orientation, FIRM status,
``dont_touch`` on gates and tie cells, every input on its tie-low net and
each flop's clock pin on a clock net. ``make signoff`` runs it at both
levels. It failed as it must on ``tests/cases/spare_moved.tcl`` (one gate
moved by ten sites, one input taken off its tie net)::

  SPARES FAIL spare_directory_b20_nor2_0/B moved from spare_directory_b20_low to open
  SPARES FAIL spare_directory_b20_nand2_0: location 36828 36990 became 37368 36990

COST_TABLE
