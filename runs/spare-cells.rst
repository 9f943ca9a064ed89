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

Top, in the same run (first, last and a few of the 17 clusters)::

  [INFO FLW-0940] spares: 3037 row segments open to spares, 0 rows hold crossing buffers
  [INFO FLW-0943] spares: spare_regs0 at 14.71 21.73 um (target 15.11 15.73 um), clock clk
  [INFO FLW-0943] spares: spare_reg_port0 at 10.39 23.09 um (target 3.63 23.10 um), clock reg_clk
  [INFO FLW-0943] spares: spare_issue2 at 90.31 60.62 um (target 95.88 59.20 um), clock clk
  [INFO FLW-0943] spares: spare_channel_00 at 120.55 99.22 um (target 120.45 102.47 um), clock clk
  [INFO FLW-0943] spares: spare_channel_70 at 790.15 103.55 um (target 790.58 105.18 um), clock clk
  [INFO FLW-0944] spares: 272 cells, 34.20 um2, 0.688% of the standard cell area before them

At the top no row holds a crossing buffer, and the clusters stand within
7 um of their targets (x and y distance added). The register port cluster moved 6.8 um east of its
target, off the west edge's port buffer band.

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

Cost against 1.0
================

Figures of the sign-off command in the seventh clean run (c577842, release
1.0) and the eighth (e280778). Both runs also differ in the packed queue
array, the route repair on global-route estimates and, at the top, the
calibrated partition views and the input hold padding, so the table gives
what 1.1 costs as a whole, and the spares' own share is their area.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Spare cells, partition / top
     - none
     - 112 (14.08 um2) / 272 (34.20 um2)
   * - Partition cells, final
     - 23,504
     - 23,731
   * - Partition cell area
     - 3,402.2 um2
     - 3,432.5 um2
   * - Partition utilisation (sign-off)
     - 56.08%
     - 56.48%, 56.25% without the spares
   * - Partition setup, SS
     - +1.5 ps (a feedthrough)
     - -0.3 ps (the head_w_flags[60] feedthrough, 55.3 of 55 ps)
   * - Partition setup inside, FF / TT
     - +14.5 / +10.2 ps
     - +12.4 / +8.0 ps
   * - Partition hold, FF
     - +9.3 ps
     - +8.1 ps
   * - Partition wire length
     - 188,333 um
     - 189,475 um (+0.6%)
   * - Partition IR drop (worst rail)
     - 0.70%
     - 0.65%
   * - Top cells, final
     - 35,773
     - 36,254
   * - Top cell area
     - 5,315.9 um2
     - 5,363.1 um2
   * - Top setup, SS
     - +5.0 ps
     - +10.0 ps
   * - Top hold, FF
     - +9.2 ps
     - +9.0 ps
   * - Top wire length
     - 329,742 um
     - 328,518 um
   * - Top IR drop (worst rail), power
     - 1.58%, 238.9 mW
     - 1.60%, 240.0 mW
   * - Top clock slew TT, port skew
     - 20.8 ps, 38.5 ps
     - 27.7 ps, 44.1 ps

The outlines are unchanged (83.322 x 96.120 um and 854.064 x 108.0 um), so
the partition's outline goal (7,930 to 8,090 um2) still holds at
8,008.9 um2, and the pin order tables written from the 1.1 databases equal
those of 1.0 but for their checksum line. The only miss is the partition's
feedthrough into ``head_w_flags[60]`` (``feedthrough-pins.rst``, release
1.1), which runs on the track below its pin's; no spare stands within 1.9 um
of that track.

