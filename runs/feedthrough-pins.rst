=======================================================
Feedthrough pins, crossing guides and SRAM clock leaves
=======================================================

The partition rebuilt with the route repair missed its 55 ps feedthrough
budget by 4.7 ps on 7 of 634 outputs, and clock slew at TT by 15.9 ps at 4
pins. Both were traced to their cause before anything was changed.

Clock slew at TT
================

The four pins over the limit (worst ``u_directory.forward_ways[78]``, 75.9 ps
against 60 ps) all sat on ``clknet_leaf_0_clk_regs`` and
``clknet_leaf_5_clk_regs``. Those were the two register leaves that the
SRAMs' clock pins had joined, 9 to 13 um from the leaf buffer and down into
the SRAM pin channel. The SRAMs' two clock pins and that wire loaded the
leaf, and its flops saw the slow edge.

Each SRAM now gets a leaf buffer of its own, of the register leaves' cell,
beside the nearest register leaf and driven from that leaf's input net
(``flow/cpe_bank/clock_repair.tcl``). The SRAM is still clocked at the depth
of the flops around it. In the partition run below (``signoff run
signoff/cpe_bank.toml``, dev build, ``build/signoff/cpe_bank-dev2``) the
clock slew check passed and reported "nothing fails under the pending row
``cpe_bank:clocks:slew/*/TT``".

Feedthroughs
============

The pin script had filled one band of slots that alternated M4 and M6 by
height, so about half the pairs stood on M4 and crossed on M4. The first fix
put every pair on M6 over the whole height, the SRAM row included, since the
SRAMs block only M1 to M4. It failed at both levels:

* The router still ran the crossings above the SRAM row mostly on M4. Only
  the pairs beside the SRAM row, where no other net wants M6, stayed on it
  (``head_w_set[44]``: 80.9 um on M6). Setup at the outputs went from -4.7 to
  -10.2 ps on 10 endpoints (``build/signoff/cpe_bank-dev2``).
* At the top, the head lanes now reached the top logic low on its east side,
  and the top's global route failed with 1,675 overflows (1,223 on M7), all
  in the top logic between x = 60 and 90 um.

Routed layer lengths of the crossings, summed over the 633 output nets of the
buses, read from the databases:

.. list-table::
   :header-rows: 1

   * - Database
     - M2 (um)
     - M4 (um)
     - M6 (um)
     - Nets under 80% on M6
   * - pins over the whole height, flow routing
     - 850
     - 15,485
     - 29,392
     - 342
   * - same, crossings guided straight (test route)
     - 158
     - 4,536
     - 41,057
     - 138

Global-route trials on the same clocked database did not move the crossings
to M6. With the resistance-aware mode, ``-critical_nets_percentage 10``
changed nothing (59.9% of the crossings' guides on M6 either way), and layer
adjustments of 0 on M6 and 0.5 on M4 reached 76.5% with 216 nets still under
80%. The detailed router follows its guides, so the guides of each crossing
are now replaced before every detailed route, the route repair's included
(``flow/cpe_bank/feedthrough_guides.tcl``). A crossing gets a via stack at its
buffer, a column on the layer below where the buffer stands in another row,
and one straight run on its pin's layer. In the test route above it routed
with 0 violations. The 138 nets left under 80% were the tapped crossings,
which had branches to the bank's own loads and were not guided.

The design now has:

* Pins only in the band above the SRAMs, as before, so the top sees the same
  bus heights. The eastward pairs (evt, ret, take) take the lowest M6 slots,
  the westward pairs the other 269 M6 slots and then 200 M4 slots, and the
  bank's own pins M4.
* A crossing buffer of its own on every tapped feedthrough, beside the input
  buffer at the pin, so every crossing is one buffer driving one pin and is
  guided straight.
* A floorplan check that each eastward feedthrough pin is on M6, with its bad
  input in ``tests/cases/feedthrough_on_m4.tcl``.

On the build of e441de0 (``runs/make-signoff.rst``) the partition's sign-off
run read -4.1 ps on 7 of 634 outputs, all westward crossings
(worst ``head_e_tag[22]`` to ``head_w_tag[36]``). The worst five have their
pins on M4 and run 79 to 81 um on it. The crossings on M6 meet.

.. list-table::
   :header-rows: 1

   * - Pin plan
     - Output setup, SS
     - Endpoints over
   * - alternating M4 and M6 in the band (route-repair run)
     - -4.7 ps
     - 7 of 634
   * - every pair on M6 over the whole height, flow routing (dev build)
     - -10.2 ps
     - 10 of 634
   * - 366 pairs on M6 and 200 on M4 in the band, guided (e441de0)
     - -4.1 ps
     - 7 of 634

An M4 crossing is about 3 to 4 ps too slow even when straight, so the next
plan uses every M6 track of the band (733 slots for 566 pairs), with the
bank's own pins on M4.

Every M6 track of the band
==========================

The fourth plan put all 566 pairs on M6, spread evenly over the 733 M6
tracks of the band clear of the straps, and the bank's own pins on M4
(2233793). It was built in a clean ``make signoff`` checkout, and the
partition's route repair reported::

  ROUTE REPAIR before: setup -11.6 ps, hold 6.3 ps, setup endpoints 40, hold endpoints 0, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup -9.3 ps, hold 9.7 ps, setup endpoints 16, hold endpoints 0, slew violations 0, capacitance violations 0

The crossings on M6 now had neighbours on both adjacent tracks for most of
their length. In ``sta`` on the final netlist and SPEF, ``evt_e_set[2]``
ran 79.2 um straight on M6, its net carried 29.0 fF, and the wire took
25.7 ps of the path, 3.1 ps over the budget. Ten of the twelve worst were
eastward crossings (``evt``, ``ret``), which had met on every second track.
The worst, ``evt_e_svc[8]`` (-9.3 ps), left M6 for 42.6 um of M4. We went
back to the plan of e441de0 (e2b8eb1) and stopped that build at the top's
placement.

The clean build of e2b8eb1 repeated the e441de0 partition exactly. Read in
full there, its seven misses are six westward crossings with M4 pins
(``head_w_tag[36]`` -4.1 ps to ``head_w_set[15]`` -0.4 ps) and one eastward
crossing on M6, ``evt_e_flags[4]`` at -0.7 ps. The statement above that the
crossings on M6 meet holds for the westward ones only.

.. list-table::
   :header-rows: 1

   * - Pin plan
     - Output setup, SS
     - Endpoints over
   * - 366 pairs on every second M6 track, 200 on M4, guided (e441de0)
     - -4.1 ps
     - 7 of 634
   * - 566 pairs on every M6 track of the band, guided (2233793)
     - -9.3 ps
     - 16 of 634

Wider crossings
===============

A straight M6 crossing still spends about 26 ps of its 55 ps in the wire,
and an M4 one more, so we tried routing the crossings at twice the width
with a non-default rule set in ``flow/cpe_bank/feedthrough_guides.tcl``.
Both trials started from the global route of the e441de0 pin plan in the
clean build of e2b8eb1, at 4 threads, and neither was committed.

.. list-table::
   :header-rows: 1

   * - Rule
     - First detailed-route iteration
     - Outcome
   * - none (clean build, 11 threads)
     - 1,136 violations
     - routed, -4.1 ps after route repair
   * - M4 and M6 crossings at twice the width
     - 20,005 violations at 50%, after 35 minutes
     - stopped
   * - M4 crossings only at twice the width
     - 27,299 violations
     - stopped

The wide M4 wires take two tracks of a layer that the bank's own logic
fills to a third, over the whole width of the partition, and the router
could not place them among the logic. No timing was read from either
trial.


Buffers in their pins' rows, M4 slots clear of the rails
=========================================================

Read on the final database and SPEF of the clean build of e2b8eb1, all six
M4 misses had their pins within 0.024 um of a row edge. There the followpin
rails rise to the M5 straps in via stacks every 5.4 um, and
``head_w_flags[25]`` stepped round each of them on M3 and M2 over the whole
width. The crossing buffers, legalized from their pins' centres, stood up to
18 rows (4.9 um) from their pins: 97 of 566 were in the pin's own row, and
the worst crossing, ``head_w_tag[36]``, had 3.5 um of M3 from its buffer to
the pin's row. Larger buffers do not help: in ``sta`` on that SPEF,
``BUFx16f``, ``BUFx24``, ``BUFx12`` and ``BUFx10`` in SLVT took the three
worst crossings 2 to 7 ps further over than ``BUFx12f``. A buffer halfway
across, estimated at placement, lost 10 ps, since the port's driver
(``BUFx4`` RVT, about 2.6 ps a fF) then drives half the wire.

bd9ec3b changes two things:

* M4 pin slots keep 0.048 um from the row edges (418 slots for 270 pins)
  (``flow/cpe_bank/pins.tcl``).
* Each crossing buffer is placed in its pin's row against the core edge,
  M4 crossings first, and is FIRM and dont_touch from then on
  (``flow/cpe_bank/place.tcl``). A trial on the placed database of e2b8eb1
  held 562 of 566 in the pin's row and 4 in the next.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean build of e2b8eb1
     - clean build of bd9ec3b
   * - global route, flow's slack
     - -5.8 ps
     - +2.8 ps
   * - route repair, before
     - -3.5 ps, 10 endpoints
     - -10.8 ps, 59 endpoints (internal, ``u_queue.entries[692]``)
   * - route repair, after
     - -4.1 ps, 7 endpoints
     - -0.5 ps, 2 endpoints
   * - sign-off output setup, SS
     - -4.1 ps, 7 of 634
     - -0.49 ps, 2 of 634
   * - M4 crossings: worst, median
     - -4.1 ps, +7.6 ps
     - -0.5 ps, +8.9 ps
   * - M6 crossings: worst, median
     - -0.7 ps, +10.4 ps
     - +1.7 ps, +11.6 ps

The crossing figures were read in ``sta`` at SS, on sign-off's SPEF for
e2b8eb1 and on the flow's final SPEF for bd9ec3b, whose worst figure is
sign-off's.

The two misses left were pushed off their tracks. ``head_w_flags[48]``
(-0.49 ps) ran 54.1 um on M4 and 27.3 um on M6 in 4 um pieces, because 14
other nets of the bank had short M4 wires on its track at 49.020 um.
``head_w_svc[117]`` (-0.11 ps) left its track at 72.972 um and ran beside
the rail at 73.17 um, stepping round its via stacks.

The same build failed sign-off's grid and IR checks: the 1,132 supply pins
of the 566 crossing buffers were on no net, since ``global_connect`` leaves
dont_touch cells alone. 42100dc ties them in ``place.tcl`` before the cells
are made dont_touch.

Crossing ECO
============

``flow/cpe_bank/crossing_eco.tcl`` (8d5c433, 4d7bf40) runs after the route
repair. It takes each crossing within 2 ps of its budget, removes its wires
and those of every net with a wire end on its track, guides the crossing
straight again and routes only the nets without wires. It reads the route
repair's SPEF rather than extracting: extraction in the session drops the
router's patches, and the first trial, which extracted, reached 328,296
violations at 30% of the first iteration. Reading the SPEF instead, the
same route reached 330.

The stage ran in a trial build from the routed partition of the clean build
of bd9ec3b, at 4 threads (37 minutes), and then fill, the final report and
the GDS. The supply pins of the crossing buffers were then tied by hand on
the final database, as 42100dc does in the flow.

::

  CROSSING ECO before: worst crossing -0.5 ps, 2 of 566 below 0, setup -0.5 ps, hold 9.1 ps
  [INFO FLW-0960] 4 crossings and 51 nets on their tracks routed again
  CROSSING ECO after: worst crossing 1.5 ps, 0 of 566 below 0, setup 1.5 ps, hold 9.4 ps

The route took five iterations (767, 278, 268, 2 and 0 violations).
``head_w_flags[48]`` now runs 76.9 um on M4 and 4.4 um on M6.

``signoff run signoff/cpe_bank.toml -j 4`` on that trial build gave
SIGNOFF FAIL with 28 checks passed. The only failure is the pending row
``cpe_bank:slack:output_setup/func/SS``, under which nothing fails any more.
Setup is +1.5 ps, hold +9.3 ps, IR drop 0.65% (VDD) and 0.70% (VSS), and
grid, IR, DRC, LVS, routing and mutants pass. This is a trial build, not a
clean ``make signoff``. The top was not built on it.

The stage through make
----------------------

``make bank-final NUM_CORES=11`` on a fresh clone of 0e11b00 with an empty
``build/`` repeated the clean build of bd9ec3b up to the route repair
(``ROUTE REPAIR after: setup -0.5 ps, hold 9.1 ps, setup endpoints 2``). The
crossing ECO then chose the same 4 crossings and 51 nets, routed clean, and
read ``CROSSING ECO after: worst crossing 1.5 ps, 0 of 566 below 0, setup
1.5 ps, hold 9.3 ps``. The build ended with the partition's GDS (about 81
minutes). ``signoff run signoff/cpe_bank.toml --only grid`` on it passed,
7 of 7 items, so the supply pins of the crossing buffers were on their nets;
no other sign-off check was run on it.

Release 1.1: DRT-1231 and head_w_flags[60]
------------------------------------------

With the spare cells, the packed queue array and the route repair on
global-route estimates, the partition's route repair ended at
``setup -0.1 ps, hold 8.1 ps, setup endpoints 1``, and the crossing ECO chose
5 crossings and 76 nets. Its detailed route stopped at 20%::

  [ERROR DRT-1231] Pin u_ports.fifo_events\[4\]\[36\]$_DFFE_PP_/SE does not have access point

The pin's net is a scan enable leaf (``net4701``), which was not among the
76 and kept its wires. A trial build (7 threads) and a clean run of
62ce326 (11 threads), stopped at the same pin. The
stage now catches the error, removes that net's wires and routes again, at
most five times (e280778)::

  [WARNING FLW-0961] crossing ECO: net4701 routed again for u_ports.fifo_events\[4\]\[36\]$_DFFE_PP_/SE (DRT-1231), attempt 2
  CROSSING ECO after: worst crossing -0.3 ps, 1 of 566 below 0, setup -0.3 ps, hold 8.1 ps

The route converged (842, 250, 244, 1 and 0 violations, as the release's
768, 288, 266, 2 and 0), but the worst crossing got worse. In sign-off the
partition fails on that one path::

  fail output_setup/func/SS: -0.000301 ns (at least 0), head_e_flags[52] to head_w_flags[60]; 1 of 634 endpoints miss

The crossing takes 55.3 ps against its 55 ps: 5.5 ps at the input pin, 20.1 ps
in its ``BUFx12f_ASAP7_75t_SL`` at 22.3 fF and 29.7 ps of wire. In the
release it ran 81.1 um on M4 at its pin's track. Here it runs 78.9 um on M4,
most of it at y = 52.092 um, 18 nm below a row edge where the rails rise to
the M5 straps, with three M2 jogs (2.5 um of M2, 1.8 um of M3) round the via
stacks. The pin's track, y = 52.428 um, carries M4 wires of ``_00248_`` and
``_00279_`` after the ECO: nets routed together with the crossing took the
track back.

Attempts, none of which closed it:

- A stronger or weaker feedthrough buffer, tried in OpenROAD on the final
  database with its SPEF: BUFx6f -1.8 ps, BUFx8 -7.2 ps, BUFx10 -3.8 ps,
  BUFx12 -5.5 ps, BUFx16f -2.5 ps, BUFx24 -7.0 ps. BUFx12f is the best size,
  because a larger input pin slows the input port's driver more than the
  buffer gains.
- The crossings routed first and alone, with the other 76 nets held out as
  special nets without their guides, and those nets routed after them. The
  first route converged (259, 221, 221, 1, 1, 0 violations) and then OpenROAD
  stopped with signal 11 in ``drt::io::Writer::updateDbAccessPoints`` as it
  wrote the result. Held as special nets with their guides, the router stopped
  at once with DRT-0218 ("Guide is not connected to design").
- A second round of the crossing ECO on its own result (46 nets on the
  tracks then) routed clean and ended at ``worst crossing -0.7 ps, 2 of 566
  below 0``, worse than one round.

A wider M4 wire for the crossing by a non-default rule was started too, but
``create_ndr`` rejected the layer list as written (ODB-1009, "Invalid input
in create_ndr cmd") and the rule took the default widths, so that run was
stopped and judges nothing. The miss stands in ``signoff/pending`` with
these figures.

Release 1.1: crossings raised to M6
-----------------------------------

The ECO's own crossings are the ones that were still within 2 ps after the
route repair, and four of the five have their pins on M4. On M4 they compete
with the bank's short wires for the pin's track, and every attempt above lost
that contest. The ECO now guides such a crossing as a via stack at its
buffer, a column on M5, a run on M6 over the pin's row, and a drop to the
M4 pin in the pin's own gcell (``flow/cpe_bank/crossing_eco.tcl``, section
RAISED CROSSINGS). M6 has 11.9 ohm/um against 20.3 on M4 in the platform's
RC table, and at this height it carries only the crossings.

A wider M4 wire was tried first, with ``create_ndr -width {M4 *2 M6 *2}``
on the five crossings. The route stopped converging at 35 violations, 30 of
them "Rect Only" on M4, so that run was stopped.

The trial (16b1d02, 7 threads) started from the route-repair database of
the e280778 build, where the ECO chose the same 5 crossings and 76 nets::

  [INFO FLW-0960] 5 crossings and 76 nets on their tracks routed again
  [INFO FLW-0962] 4 crossings guided along M6
  [WARNING FLW-0961] crossing ECO: net4701 routed again for u_ports.fifo_events\[4\]\[36\]$_DFFE_PP_/SE (DRT-1231), attempt 2
  CROSSING ECO after: worst crossing 0.7 ps, 0 of 566 below 0, setup 0.7 ps, hold 8.1 ps

The detailed route converged (853, 242, 234, ..., 1, 0 violations). Output
setup at SS of the five crossings, timed in OpenROAD on the ECO's database
and SPEF with the flow SDC:

.. list-table::
   :header-rows: 1

   * - Output
     - Pin layer
     - After the route repair (ps)
     - e280778 ECO (ps)
     - Raised (ps)
   * - ``head_w_flags[60]``
     - M4
     - -0.1
     - -0.3
     - +14.9
   * - ``head_w_flags[40]``
     - M4
     - +1.0
     - +0.3
     - +12.1
   * - ``head_w_flags[48]``
     - M4
     - +0.5
     - +4.7
     - +10.9
   * - ``head_w_id[13]``
     - M4
     - +2.0
     - +2.3
     - +10.4
   * - ``evt_e_flags[1]``
     - M6
     - +0.7
     - +0.7
     - +0.7

``head_w_flags[60]`` now has 3 M6, 15 M5 and 8 M4 wire segments. The M6
crossing ``evt_e_flags[1]`` is left as it was and is the worst at +0.7 ps.
The sign-off figures of the change come from the ninth clean run
(``runs/make-signoff.rst``).
