======================================
Top slew in the north channel, fc098db
======================================

The clean ``make signoff`` of a1b6435 left the top with one failing pin::

  place4895/A   0.320000   0.341139   -0.021139 (VIOLATED)

``place4895`` and its driver ``place4896`` (BUFx3, already swapped to SLVT
for slew) are two stages of the qh repeater chain in the north channel. The
net between them is one 140 um span, and all of it runs on M2. Its extracted
network at SS is 4.3 kohm and 31.6 fF, and most of the capacitance couples
to two other bus bits on the neighbouring tracks (``net4677``, 12.5 fF, and
``net4781``, 10.9 fF). The same span read 221.8 ps on the detail-routed
database before the route repair, extracted by us with the flow's rules, so
its margin rests on which wires end up beside it. bd9ec3b had failed on
another span of the same chain (``net4886``).

Cause
=====

Two things combine.

- The top is far from full (14% of the derated tracks at global route), and
  the global router put long horizontal nets on the lowest horizontal layer.
  In the a1b6435 build M2 carried 90.6 mm of wire against 36.4 mm on M6 and
  4.2 mm on M7, and 280 nets ran over 50 um on M2. The platform's estimate
  gives M2 46 ohm/um, M4 20 and M6 12. The qh bus belongs on M4 and M6 in
  the north channel.
- The placement repair spaced the chain's repeaters by the average wire
  resistance of the estimate, which gave spans of 130 to 147 um. Sign-off
  read 4 pins over 256 ps in the whole top, and the two worst were both
  such spans (``place4895/A`` 341.1 ps, ``place4677/A`` 319.0 ps).

Global-route trials
===================

Each trial started from the a1b6435 top's clock-tree database and ran the
stock global-route stage (3 threads) with one setting changed. Demand is the
router's own final report, in tracks. Long M2 nets are nets whose M2 guides
add up to more than 50 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - M2 demand
     - M4 demand
     - M6 demand
     - Long M2 nets
     - Slew nets repaired
     - Setup after repair (ps)
     - Hold buffers
   * - Stock (0.25 on every layer)
     - 181,322
     - 112,501
     - 65,056
     - 617
     - 59
     - +0.2
     - 161
   * - M2 0.6, M3 0.5 over the die
     - 119,194
     - 159,198
     - 81,121
     - 322
     - 54
     - +0.0
     - 125
   * - M2 0.8, M3 0.6 over the die
     - 57,551
     - 203,636
     - 100,022
     - 105
     - 59
     - +0.0
     - 235
   * - ``-resistance_aware``
     - 175,697
     - 108,451
     - 74,351
     - 534
     - 58
     - +0.0
     - 78
   * - ``-critical_nets_percentage 10``
     - 181,322
     - 112,501
     - 65,056
     - 617
     - 59
     - +0.2
     - 161
   * - M2 0.85 over the north channel
     - 140,005
     - 150,499
     - 68,215
     - 396
     - 38
     - +1.0
     - 226
   * - M2 0.95 over the north channel
     - 142,073
     - 149,326
     - 67,258
     - 401
     - 42
     - +0.1
     - 250

The critical-nets setting gave the same routes as the stock one, and its
cause was not read further. The channel trials and the strongest die-wide
one moved both ``net4895`` and ``net4677`` to M4. The milder die-wide trial
moved only ``net4677``, and the resistance-aware one moved ``net4677`` to M6
but not ``net4895``. The strongest die-wide trial cost 74 more hold buffers
than the stock route. No trial took every long channel net off M2, so the
layers alone give no bound on a span.

Fix
===

- ``flow/cpe/grt_layers.tcl`` (PRE_GLOBAL_ROUTE_TCL) derates M2 by 85% over
  the north channel, from the west edge of ``u_bank0`` to the east edge of
  the die and from the partitions' north edge to the die's.
- ``flow/cpe/resize.tcl`` runs repair_design with ``-max_wire_length 100``
  ahead of the placement stage's own repair. A 100 um span has about half
  the RC product of a 140 um one. On the a1b6435 placement it inserted 706
  buffers in 278 nets, where the stock repair had inserted 498 in 83. The
  resizer warns that spans under 151 um add wire delay (RSZ-0065), which is
  true for its average estimate and not for M2 beside other bus bits.

A trial of both changes on a copy of the a1b6435 build (4 threads, from the
placed database) reached global route with 34 slew nets repaired and setup
repair ending at +0.3 ps.

Result
======

In the clean ``make signoff`` of 685511d (``runs/make-signoff.rst``, sixth
run) the route repair started from 2 slew violations where the fifth run had
40, and sign-off found no pin of the qh chain over the limit.
``place4895/A`` read 47.3 ps after detailed routing on the trial copy. The
top still failed the slew check on two other pins of one net::

    fail slew/func/SS: 2 pins over; worst _46687_/A 0.3285 ns (at most 0.32), test_mode 0.3273 ns (at most 0.32)

The ``test_mode`` port drives 820 um of wire to the eight partitions and
one inverter with no buffer. The flow's SDC holds ``test_mode`` at 0, and
the resizer repairs no held net, so no stage has ever buffered it. On the
a1b6435 build the inverter read 283.6 ps, and the routes of fc098db took it
over. ``flow/cpe/resize.tcl`` now frees ``test_mode`` for the placement
repair, as it already did ``scan_en``. On a copy of the 685511d placement
that repair put a BUFx6f after the port (714 buffers in 279 nets). The rest
of that trial was stopped before routing, so the fix is not yet measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - a1b6435
     - 685511d
   * - Slew pins over 320 ps at SS (sign-off)
     - 1 (``place4895/A``, 341.1 ps)
     - 2 (``_46687_/A`` 328.5 ps, ``test_mode`` 327.3 ps)
   * - Route repair, slew violations before
     - 40
     - 2
   * - Top setup, SS / hold, FF (sign-off)
     - +6.5 ps / +9.2 ps
     - +6.7 ps / +7.8 ps
   * - Top cells
     - 35,045
     - 35,284
