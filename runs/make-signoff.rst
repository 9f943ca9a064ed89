=====================================
make signoff from a clean checkout
=====================================

``make signoff NUM_CORES=8`` ran on a fresh clone of 7db20c2 with an empty
``build/`` folder. It built both levels from the RTL to GDS, then ran
``scripts/signoff.sh``. The whole run took 3 hours 1 minute.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - partition, synthesis to views (``bank-views``)
     - 54 min
     - built
   * - top, synthesis to GDS (``top-final``)
     - 65 min
     - built
   * - ``signoff run signoff/cpe_bank.toml``
     - 10 min
     - SIGNOFF OPEN, 25 checks passed, slack and electrical open
   * - ``signoff run signoff/cpe.toml``
     - 36 min
     - SIGNOFF FAIL, 23 checks passed
   * - flat timing, func and shift at SS and FF
     - 10 min
     - fail in every mode and corner (below)
   * - reset simulation
     - under 1 min
     - pass at both levels
   * - partition scan shift (Icarus)
     - 5 min
     - pass, 3,174 bits through 2,974 flops
   * - floorplan checks of both levels
     - 1 min
     - pass, top SLVT 0 of 34,339 cells
   * - top scan shift (Icarus)
     - stopped at 1 min
     - no verdict, counted as failed

The make signoff run ended with "signoff: 5 passed, 6 failed". The partition
came out exactly as in its earlier full run at 3094cbc. Its record figures
were the same, with 23,251 cells after synthesis, 3,388.1 um2 of cells and
-1.36 ps of setup. The chain walk of the top's scan shift found all ten chains
(2,974 flops each for chains 0 to 7, then 5,178 and 57). The Icarus shift was
stopped by hand after one minute, because Icarus had needed more than 85
minutes before. The Verilator version of the script (248cf17) was then run on
the same two final databases, and it passed: 5,378 bits through each of the
ten chains with no wrong bit.

Top misses of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, func, SS
     - -21.3 ps, 89 endpoints
   * - hold, func, FF
     - -2.8 ps, 1 endpoint (reset pipeline into the top's reset pipeline)
   * - removal, shift, SS
     - -98.2 ps, the four reset-synchronizer flops
   * - hold, shift, SS
     - -71.4 ps, ``scan_in[8]`` into chain 8
   * - slew
     - 469 pins over 320 ps at SS, 16 at FF
   * - port skew, func, FF
     - 59.4 ps against 56.0 ps, 33 of 253 port registers
   * - IR drop
     - 3.71% VDD, 4.43% VSS against 2%
   * - record
     - the pending row ``cpe:record`` no longer matched, since the run wrote
       the top's first row in ``runs/signoff.csv``

The top's macro check passed, so the partition LEF mismatch of the earlier
top build is gone. Flat timing (``scripts/flat_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -21.3 (TNS -544.4)
     - +18.5
   * - func, FF
     - not judged
     - -13.1 (TNS -572.6)
   * - shift, SS
     - +976.9
     - -111.2
   * - shift, FF
     - not judged
     - -93.7

Second run, e441de0
===================

``make signoff NUM_CORES=8`` ran on a fresh clone of e441de0 with an empty
``build/`` folder. The partition went from RTL to its views in 90 minutes.
The top then stopped after 145 minutes in filler placement::

  [ERROR DPL-0050] No fillers found for SLVTN.

The top's filler list followed ``ASAP7_USE_VT``, which has no SLVT, while
repair now places SLVT cells. e86c146 gives the top the partition's list of
all three thresholds. To save a full rerun, the rest was run by hand
in the same build folder at e86c146: filler placement with that list
(89,914 fillers), then ``make top-final``. The steps of ``scripts/signoff.sh``
were then started by hand and side by side, not by ``make signoff``. The
partition's sign-off run had been made earlier on the same final database,
without ``--record``, and flat timing read it.

The top's route repair and threshold swap reported::

  ROUTE REPAIR before: setup -17.9 ps, hold -4.2 ps, setup endpoints 47, hold endpoints 3, slew violations 0
  ROUTE REPAIR repaired: setup 0.1 ps, hold 10.0 ps, setup endpoints 0, hold endpoints 0, slew violations 0
  ROUTE REPAIR after: setup 2.5 ps, hold 6.9 ps, setup endpoints 0, hold endpoints 0, slew violations 0
  THRESHOLD SWAP pass 1, 0 cells: setup 2.5 ps, hold 6.9 ps, setup endpoints 0, hold endpoints 0
  [INFO FLW-0940] 0 cells swapped to SLVT, 0 kept for hold; SLVT 1353 of 34184 cells

Repair at the earlier stages had already used the SLVT library, so the swap
found no cell left to change on the paths within its margin.

The partition's sign-off run (``signoff run signoff/cpe_bank.toml``) gave
SIGNOFF FAIL with 28 checks passed. Only output setup failed, at -4.1 ps on
7 of 634 feedthroughs (``runs/feedthrough-pins.rst``). Clock slew at TT was
23.2 ps against 60 ps, hold +8.2 ps at FF, IR drop 0.54%, utilisation 56.1%,
and DRC, LVS and routing were clean. The own checks on this build passed:
reset simulation, the partition's scan shift (2,974 flops), the floorplan
check (53.7% of the free area) and ``scripts/check_top.tcl`` (SLVT 1,353 of
34,184 cells, 4.0%).

The top's sign-off run (``signoff run signoff/cpe.toml -j 10 --record``) gave
SIGNOFF FAIL with 28 checks passed. Only the level check failed, because the
partition's own run is not PASS. Setup was +2.5 ps at SS and hold +6.9 ps
at FF in both modes, IR drop 1.36% against 2%, and DRC, LVS, routing,
clocks, slew and port buffers passed. The run wrote the top's rows in
``runs/signoff.csv``. The top's Verilator scan shift passed all ten chains
(5,378 bits through each, 0 wrong).

.. list-table::
   :header-rows: 1

   * - Figure
     - 7db20c2
     - e441de0
   * - Partition output setup, SS
     - -1.4 ps
     - -4.1 ps, 7 of 634
   * - Partition clock slew, TT
     - met
     - 23.2 ps
   * - Top setup, SS
     - -21.3 ps
     - +2.5 ps
   * - Top hold and removal
     - -98.2 ps (shift removal)
     - +6.9 ps
   * - Top IR drop
     - 3.71% and 4.43%
     - 1.36%
   * - Top verdict
     - FAIL, 23 checks passed
     - FAIL, 28 checks passed (levels)

Flat timing (``scripts/flat_timing.tcl``) across both levels passed in
every mode and corner::

  FLAT func slow setup_wns_ps 2.5 tns_ps 0.0
  FLAT func slow hold_wns_ps 26.2 tns_ps 0.0
  FLAT func fast hold_wns_ps 6.3 tns_ps 0.0
  FLAT shift slow hold_wns_ps 21.5 tns_ps 0.0
  FLAT shift fast hold_wns_ps 5.2 tns_ps 0.0

Not run on this build: ``make views`` (the views target landed after
e441de0) and a repeat of the whole ``make signoff`` at e86c146.

Third run, e2b8eb1
==================

``make signoff NUM_CORES=11`` ran on a fresh clone of e2b8eb1 with an empty
``build/`` folder, pinned to 11 cores. The partition went from RTL to its
views in 56 minutes, the top to GDS in 86 more, and both levels' views took
4 minutes. Before ``scripts/signoff.sh`` started, the clone was moved to
9d97f37, which changes only the sign-off configuration of ``cpe_bank`` (the
partition bench as its own bench, ``runs/partition-bench.rst``),
``signoff/pending``, documents and scripts that no stage reads. No stage was
redone, since every stamp kept its content. The sign-off steps took 41
minutes, and the whole run 3 hours 7 minutes.

The partition came out as in the run of e441de0: the same pins, the same
route repair lines and the same slack::

  ROUTE REPAIR before: setup -3.5 ps, hold 0.8 ps, setup endpoints 10, hold endpoints 0, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup -4.1 ps, hold 8.2 ps, setup endpoints 7, hold endpoints 0, slew violations 0, capacitance violations 0

So did the top::

  ROUTE REPAIR before: setup -17.9 ps, hold -4.2 ps, setup endpoints 47, hold endpoints 3, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup 2.5 ps, hold 6.9 ps, setup endpoints 0, hold endpoints 0, slew violations 0, capacitance violations 0
  [INFO FLW-0940] 0 cells swapped to SLVT, 0 kept for hold; SLVT 1353 of 34184 cells

The script ended with "signoff: 11 passed, 0 failed".

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``signoff run signoff/cpe_bank.toml -j 11 --record``
     - SIGNOFF OPEN, 27 checks passed, slack open (-4.1 ps on 7 of 634
       feedthroughs, pending)
   * - ``signoff run signoff/cpe.toml -j 11 --record``
     - SIGNOFF OPEN, 28 checks passed, levels open (pending)
   * - flat timing, func and shift at SS and FF
     - pass: setup +2.5 ps at SS, hold +6.3 ps (func) and +5.2 ps (shift) at FF
   * - reset simulation
     - pass at both levels
   * - partition scan shift (Verilator)
     - pass, 3,174 bits through 2,974 flops
   * - floorplan check of the partition, ``scripts/check_top.tcl``
     - pass, SLVT 1,353 of 34,184 top cells (4.0%)
   * - top scan shift (Verilator)
     - pass, 5,378 bits through each of the ten chains

Both verdicts are OPEN rather than FAIL because every miss stands on the
pending list. With the partition bench as its own bench, the partition's
power comes from its ``traffic`` run: 28.05 mW against 23.97 mW in the
previous record, and its IR drop 0.68% against 1.0%. The top takes each
partition at that figure, so its power rose from 207.5 to 238.9 mW and its
IR drop from 1.36% to 1.58% against 2.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - e441de0 (and e86c146 by hand)
     - e2b8eb1, one make signoff
   * - Partition output setup, SS
     - -4.1 ps, 7 of 634
     - -4.1 ps, 7 of 634
   * - Partition hold, FF
     - +8.2 ps
     - +8.2 ps
   * - Partition power, IR drop
     - 24.1 mW, 0.54%
     - 28.05 mW, 0.68%
   * - Partition mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - Top setup, SS / hold, FF
     - +2.5 ps / +6.9 ps
     - +2.5 ps / +6.9 ps
   * - Top power, IR drop
     - 207.5 mW, 1.36%
     - 238.9 mW, 1.58%
   * - Top verdict
     - FAIL, 28 checks passed (levels)
     - OPEN, 28 checks passed (levels pending)


Fourth run, bd9ec3b
===================

``make signoff NUM_CORES=11`` ran on a fresh clone of bd9ec3b with an empty
``build/`` folder, pinned to 11 cores. The partition went from RTL to its
views in 77 minutes, the top to GDS in 91 more, both levels' views took 2
minutes and the sign-off steps 49. The whole run took 3 hours 40 minutes.
``runs/signoff.csv`` holds its ``--record`` figures. The script ended with
"signoff: 9 passed, 2 failed", the two being the sign-off runs of both
levels.

The partition had its crossing buffers held in their pins' rows and its M4
pins clear of the rails (``runs/feedthrough-pins.rst``)::

  ROUTE REPAIR before: setup -10.8 ps, hold -1.4 ps, setup endpoints 59, hold endpoints 1, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup -0.5 ps, hold 9.1 ps, setup endpoints 2, hold endpoints 0, slew violations 0, capacitance violations 0

The top, on those views::

  ROUTE REPAIR before: setup -8.7 ps, hold -24.1 ps, setup endpoints 15, hold endpoints 3, slew violations 9, capacitance violations 0
  ROUTE REPAIR repaired: setup 1.2 ps, hold 10.1 ps, setup endpoints 0, hold endpoints 0, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup -3.8 ps, hold 8.8 ps, setup endpoints 3, hold endpoints 0, slew violations 4, capacitance violations 0
  THRESHOLD SWAP after: setup 4.9 ps, hold 8.8 ps, setup endpoints 0, hold endpoints 0
  [INFO FLW-0940] 40 cells swapped to SLVT, 0 kept for hold; SLVT 390 of 35046 cells

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``signoff run signoff/cpe_bank.toml -j 11 --record``
     - SIGNOFF FAIL, 25 checks passed. Failed: grid (1,132 supply pins of
       the crossing buffers on no net) and IR (could not count those cells'
       current). Open: slack (-0.49 ps on 2 of 634 outputs, pending)
   * - ``signoff run signoff/cpe.toml -j 11 --record``
     - SIGNOFF FAIL, 27 checks passed. Failed: electrical (slew 328.6 ps
       against 320 ps at the 4 loads of ``net4886``, at SS in both modes).
       Open: levels (pending)
   * - flat timing, func and shift at SS and FF
     - pass: setup +4.9 ps at SS, hold +0.5 ps at FF in both modes
   * - reset simulation
     - pass at both levels
   * - partition scan shift (Verilator)
     - pass, 3,174 bits through 2,974 flops
   * - floorplan check of the partition, ``scripts/check_top.tcl``
     - pass, SLVT 390 of 35,046 top cells (1.1%)
   * - top scan shift (Verilator)
     - pass, 5,378 bits through each of the ten chains

By hand on the same build: ``scripts/check_views.tcl`` failed with the
counts of the e2b8eb1 build (442 and 308 partition ports, 1,360 top port
checks a corner), ``scripts/port_clock.tcl`` passed, and
``scripts/port_budgets.tcl`` wrote ``doc/budgets.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - e2b8eb1, third run
     - bd9ec3b, fourth run
   * - Partition output setup, SS
     - -4.1 ps, 7 of 634
     - -0.49 ps, 2 of 634
   * - Partition hold, FF
     - +8.2 ps
     - +9.1 ps
   * - Partition grid, IR drop
     - pass, 0.68%
     - fail, not computed
   * - Top setup, SS / hold, FF
     - +2.5 ps / +6.9 ps
     - +4.9 ps / +8.8 ps
   * - Top slew, SS
     - met
     - 328.6 ps at 4 pins
   * - Top IR drop
     - 1.58%
     - 1.58%
   * - Flat timing, setup SS / hold FF
     - +2.5 ps / +5.2 ps
     - +4.9 ps / +0.5 ps
   * - SLVT share, top
     - 4.0%
     - 1.1%

The flat hold figure fell from +5.2 to +0.5 ps, at a path from a head lane
flop of ``u_bank1`` to ``u_issue.lane_word[86]`` at the top, while the top's
sign-off on the partition's abstracts read +8.8 ps. The supply miss is
fixed in 42100dc, and the partition's feedthroughs met in a trial build of
the crossing ECO (``runs/feedthrough-pins.rst``). Neither has been through a
clean run.

Fifth run (a1b6435)
===================

The same command on a fresh clone of a1b6435 with an empty ``build/`` took
3 h 29 min: the partition 88 min, the top 81 min and the sign-off steps
40 min. It carried the supply-pin fix (42100dc), the crossing ECO (8d5c433,
4d7bf40) and the top's threshold swap in ps (7b88950) for the first time in
a clean run. It ended with "signoff: 10 passed, 1 failed".

The partition's crossing ECO repeated the trial build exactly::

    CROSSING ECO before: worst crossing -0.5 ps, 2 of 566 below 0, setup -0.5 ps, hold 9.1 ps
    CROSSING ECO after: worst crossing 1.5 ps, 0 of 566 below 0, setup 1.5 ps, hold 9.3 ps

and the partition passed every check::

    SIGNOFF PASS cpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top failed on one pin::

    fail slew/func/SS: 1 pins over; worst place4895/A 0.3411 ns (at most 0.32)
    SIGNOFF FAIL cpe (not signed off): 28 passed; failed: electrical; ...

The threshold swap logged ``2 drivers swapped to SLVT for slew, 0 kept for
hold, 1 pins over the slew limit``. The pin left over is the load of
``net4895``, a two-pin net of the qh bus whose driver ``place4896`` is a
BUFx3 that is SLVT already, so a swap cannot help. It needs a larger driver
or a repeater, and the routed database takes either only with an ECO. The
bd9ec3b build missed on another net of the same bus (``net4886``). The
level check of the top passed, since the partition passed on the same GDS.

Flat timing, the reset simulation, both scan shifts, the floorplan check and
``check_top`` passed. ``scripts/port_clock.tcl`` passed and
``scripts/port_budgets.tcl`` wrote ``doc/budgets.rst`` by hand afterwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - bd9ec3b, fourth run
     - a1b6435, fifth run
   * - Partition verdict
     - FAIL (25 passed)
     - PASS (28 passed)
   * - Partition output setup, SS
     - -0.49 ps, 2 of 634
     - +1.5 ps
   * - Partition hold, FF
     - +9.1 ps
     - +9.3 ps
   * - Partition grid, IR drop
     - fail, not computed
     - pass, 0.70%
   * - Top verdict
     - FAIL (27 passed)
     - FAIL (28 passed; electrical)
   * - Top setup, SS / hold, FF
     - +4.9 ps / +8.8 ps
     - +6.5 ps / +9.2 ps
   * - Top slew, SS
     - 328.6 ps at 4 pins
     - 341.1 ps at 1 pin
   * - Top IR drop
     - 1.58%
     - 1.58%
   * - Flat timing, setup SS / hold FF
     - +4.9 ps / +0.5 ps
     - +6.5 ps / +2.3 ps
   * - SLVT share, top
     - 1.1%
     - 1.1%

Sixth run (685511d)
===================

The same command on a fresh clone of 685511d with an empty ``build/`` took
3 h 58 min. It carried the 100 um repeater spans and the north-channel M2
derate of fc098db (``runs/top-slew.rst``) and an empty ``signoff/pending``.
It ended with "signoff: 9 passed, 2 failed".

The partition repeated the fifth run, its layout picture included, and
passed every check::

    SIGNOFF PASS cpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The qh chain pin of the fifth run is gone, and the top failed on the
``test_mode`` net instead::

    fail slew/func/SS: 2 pins over; worst _46687_/A 0.3285 ns (at most 0.32), test_mode 0.3273 ns (at most 0.32)
    SIGNOFF FAIL cpe (not signed off): 28 passed; failed: electrical; ...

The route repair already showed it (``ROUTE REPAIR repaired: ... slew
violations 2``) and the threshold swap left it (``0 drivers swapped to SLVT
for slew, 0 kept for hold, 2 pins over the slew limit``). The port drives
820 um of wire to the eight partitions and one inverter with no buffer,
because the flow's SDC holds ``test_mode`` at 0 and the resizer repairs no
held net. On the fifth run's build the same inverter read 283.6 ps.

Flat timing failed hold in functional mode at the fast corner::

    FLAT func fast hold_wns_ps -0.9 tns_ps -2.8

The five endpoints are port registers behind input ports
(``cr_data[30]`` to ``u_return.port_data[30]``, and ``db_data`` into
``u_db_ingress.port_data``). The top's own sign-off reads +7.8 ps of hold at
FF, on another path. The cause was read afterwards on the same databases:
flat timing counted the input budgets from a reference of its own
(``runs/flat-reference.rst``). The reset
simulation, both scan shifts, the floorplan check and ``check_top`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - a1b6435, fifth run
     - 685511d, sixth run
   * - Partition verdict
     - PASS (28 passed)
     - PASS (28 passed)
   * - Top verdict
     - FAIL (28 passed; electrical)
     - FAIL (28 passed; electrical)
   * - Top slew, SS
     - 341.1 ps at ``place4895/A``
     - 328.5 ps at ``_46687_/A``, 327.3 ps at ``test_mode``
   * - Top setup, SS / hold, FF
     - +6.5 ps / +9.2 ps
     - +6.7 ps / +7.8 ps
   * - Top port skew, FF
     - 32.6 ps
     - 45.5 ps
   * - Top IR drop
     - 1.58%
     - 1.58%
   * - Top cells, SLVT
     - 35,045, 373
     - 35,284, 389
   * - Flat timing, setup SS / hold FF (func, shift)
     - +6.5 ps / +2.3 ps, +2.3 ps
     - +6.7 ps / -0.9 ps, +0.1 ps

Seventh run (c577842), release 1.0
==================================

The same command on a fresh clone of c577842 with an empty ``build/`` took
3 h 55 min: the partition to its views in 83 min, the top to GDS and the
hand-off views of both levels in about 110 more, and the sign-off steps
about 43 min (build file times). It
carried the ``test_mode`` repair of 9a47e7d, the flat reference of c577842
(``runs/flat-reference.rst``) and an empty ``signoff/pending``. It ended
with::

    SIGNOFF PASS cpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 11 passed, 0 failed

The partition repeated the sixth run: the same pin order (its final
database has the same checksum) and the same figures.

At the top the placement repair put a BUFx6f (``wire6351``) 57 um from the
``test_mode`` port, which now drives that buffer and the inverter
``_46687_`` only. The route repair and the threshold swap read::

    ROUTE REPAIR before: setup -12.9 ps, hold -6.8 ps, setup endpoints 36, hold endpoints 2, slew violations 10, capacitance violations 0
    ROUTE REPAIR after: setup -0.1 ps, hold 9.2 ps, setup endpoints 1, hold endpoints 0, slew violations 0, capacitance violations 0
    [INFO FLW-0941] 0 drivers swapped to SLVT for slew, 0 kept for hold, 0 pins over the slew limit
    [INFO FLW-0940] 33 cells swapped to SLVT, 0 kept for hold; SLVT 335 of 35275 cells
    THRESHOLD SWAP after: setup 5.0 ps, hold 9.2 ps, setup endpoints 0, hold endpoints 0

Sign-off of the top::

    slew/func/SS | 0 pins over; worst _41334_/A1 0.2682 ns (at most 0.32)
    setup/func/SS | 0.005 ns (at least 0), u_issue.gen_lane[6].u_lane.front_word[31]$_DFFE_PP_/QN to u_issue.gen_lane[3].u_lane.front_word[39]$_DFFE_PP_/D
    hold/func/FF | 0.009176 ns (at least 0), u_issue.gen_lane[1].u_lane.entry_word[3][34]$_DFFE_PP_/QN to u_issue.gen_lane[1].u_lane.entry_word[2][34]$_DFFE_PP_/SI

Flat timing passed in both modes at both corners. Its worst hold is a path
from a partition into the top, which the top's sign-off reads against the
partition's abstract::

    FLAT func slow setup_wns_ps 5.0 tns_ps 0.0
    FLAT func fast hold_wns_ps 3.2 tns_ps 0.0
    FLAT shift fast hold_wns_ps 3.2 tns_ps 0.0

    u_issue.lane_word[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  404.28  407.52    3.24 (MET)

The reset simulation, both scan shifts (ten top chains of 5,378 bits, and
the partition's chain of 2,974 flops), the floorplan check and ``check_top``
(``SLVT 335 of 35275 cells, 0.9%``) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 685511d, sixth run
     - c577842, seventh run
   * - Partition verdict
     - PASS (28 passed)
     - PASS (28 passed)
   * - Top verdict
     - FAIL (28 passed; electrical)
     - PASS (29 passed)
   * - Top slew, SS
     - 328.5 ps at ``_46687_/A``, 327.3 ps at ``test_mode``
     - 268.2 ps at ``_41334_/A1``
   * - Top setup, SS / hold, FF
     - +6.7 ps / +7.8 ps
     - +5.0 ps / +9.2 ps
   * - Top port skew, FF
     - 45.5 ps
     - 38.5 ps
   * - Top clock slew, TT
     - 22.1 ps
     - 20.8 ps
   * - Top IR drop, VDD / VSS
     - 1.55% / 1.58%
     - 1.55% / 1.58%
   * - Top cells, SLVT
     - 35,284, 389
     - 35,275, 335
   * - Flat timing, setup SS / hold FF (func, shift)
     - +6.7 ps / -0.9 ps, +0.1 ps (mean over every register)
     - +5.0 ps / +3.2 ps, +3.2 ps (top's reference)

Release
-------

On the build folder of this run, ``signoff run signoff/NAME.toml --release``
(``-j 4`` for the partition, ``-j 8`` for the top, each with its own
``--out``) gave::

    SIGNOFF PASS cpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So c577842 is release 1.0.

Eighth run (e280778), release 1.1 candidate
===========================================

``make signoff NUM_CORES=11`` on a fresh clone of e280778 with an empty
``build/`` carried the spare cells, the packed queue array, the route
repair on global-route estimates, the threshold swap's full update, the
top on the partition's calibrated views, the input hold padding and the
crossing ECO's DRT-1231 retry. The partition reached its GDS in 75 min
(including a 4 min pause of make between its route repair and crossing ECO,
while a trial ran beside it; nothing in the clone changed), the top its
final database in 90 more, the views 17 more, and the sign-off steps
75 min, 4 h 17 min in all. A first clean run of 62ce326 had stopped in the partition's
crossing ECO with DRT-1231, which e280778 handles.

Partition::

  ROUTE REPAIR before: setup -10.8 ps, hold 5.7 ps, setup endpoints 31, hold endpoints 0, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup -0.1 ps, hold 8.1 ps, setup endpoints 1, hold endpoints 0, slew violations 0, capacitance violations 0
  [WARNING FLW-0961] crossing ECO: net4701 routed again for u_ports.fifo_events\[4\]\[36\]$_DFFE_PP_/SE (DRT-1231), attempt 2
  CROSSING ECO after: worst crossing -0.3 ps, 1 of 566 below 0, setup -0.3 ps, hold 8.1 ps
  SIGNOFF FAIL cpe_bank (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail output_setup/func/SS: -0.000301 ns (at least 0), head_e_flags[52] to head_w_flags[60]; 1 of 634 endpoints miss

The route repair logged no EST-0027. The partition's final database and GDS
equal those of a 7-thread trial build of the same inputs bit for bit
(SHA-256 c9422951cba1ff1e... and 7cb26490a2c4b567...).

Top::

  ROUTE REPAIR before: setup -14.9 ps, hold -10.3 ps, setup endpoints 27, hold endpoints 2, slew violations 25, capacitance violations 0
  ROUTE REPAIR after: setup -6.1 ps, hold 9.0 ps, setup endpoints 2, hold endpoints 0, slew violations 0, capacitance violations 0
  THRESHOLD SWAP before: setup -6.1 ps, hold 9.0 ps, setup endpoints 2, hold endpoints 0
  THRESHOLD SWAP pass 1, 78 cells: setup 10.0 ps, hold 9.0 ps, setup endpoints 0, hold endpoints 0
  THRESHOLD SWAP after: setup 10.0 ps, hold 9.0 ps, setup endpoints 0, hold endpoints 0
  [INFO FLW-0940] 78 cells swapped to SLVT, 0 kept for hold; SLVT 403 of 35722 cells
  SIGNOFF FAIL cpe (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The pass line of the swap now equals the figure after it. The top fails only
``levels``, because the partition's own run failed. Setup +10.0 ps at SS,
hold +9.0 ps at FF, IR drop 1.60% at 240.0 mW, clock slew 27.7 ps at TT,
port skew 44.1 ps, mutants 30 of 30 and 20 of 20.

Flat timing passed in both modes at both corners, with setup +5.8 ps at SS
and hold +1.6 ps at FF, against +3.2 ps in 1.0. The worst hold is again a
head lane from a partition into the top, now from ``u_bank2`` through the
feedthroughs of ``u_bank1`` and ``u_bank0``::

  u_bank2/u_queue.head_tag[4]$_DFFE_PP_/CLK   336.5 (clock)
  u_bank0/feedthrough_head_w_tag_32/Y          409.5
  u_issue.lane_word[113]$_DFF_P_/D             412.4 arrival, 410.7 required, 1.6 slack (MET)

The partition's registers are clocked 67 ps before ``lane_word[113]`` at FF,
and the path through two feedthroughs takes 76 ps.

The steps that ``make signoff`` now runs after flat timing:

- Views check: every port of both levels within 5 ps of flat timing, at SS
  and FF, at the SDC load and at 2 and 10 fF (``VIEWS cpe_bank PASS``,
  ``VIEWS cpe PASS``).
- Port clock: ``PORT_CLOCK PASS``, with the reference registers of the top's
  sign-off (``clk`` at 552.2 ps at SS and 376.8 ps at FF after its pin).
- Port budgets, from the top's reference register and from the engine-wide
  mean: no endpoint below zero in either. The rx, qh and cr inputs hold
  +25.2 ps and +7.8 ps at FF, db +26.2 ps and +8.9 ps, where 1.0 read
  +10.9 ps and -2.6 ps. Their setup slack went from +119.2 to +115.9 ps
  (top reference).
- Pin orders written again from both final databases: equal to the
  committed tables of 1.0 but for the checksum line.
- Checksums (SHA-256): partition ODB c9422951cba1ff1e..., GDS
  7cb26490a2c4b567...; top ODB abcb0bc6ff1199dc..., GDS 4efd2d8bbb149b1b....
- Partition edges against the top's sign-off (``FLAT_EDGES``), failed::

    FLAT func fast edge partition_to_top hold flat 1.6 ps (u_issue.lane_word[113]$_DFF_P_/D), top 13.3 ps (u_issue.lane_word[112]$_DFF_P_/D), difference +11.7 ps
    FLAT func fast edge top_to_partition hold flat 10.2 ps (u_bank3/reset_n$_DFF_P_/D), top 9.5 ps (u_bank3/rst_n), difference -0.7 ps
    FLAT func slow edge partition_to_top setup flat 556.3 ps (u_outcomes.credit_return[7]$_SDFF_PN0_/D), top 600.6 ps (u_issue.lane_word[384]$_DFF_P_/D), difference +44.3 ps
    FLAT func slow edge top_to_partition setup flat 209.1 ps (u_bank7/u_ports.return_tag[7]$_DFFE_PP_/D), top 258.7 ps (u_bank7/evt_w_bank[0]), difference +49.6 ps

  On the 1.0 build, whose top read the uncalibrated abstracts, the same
  comparison gave hold 3.2 against 12.7 ps and setup 206.0 against 271.7 ps
  (top to partition). The setup rows compare different endpoints, because
  the top's report classes an endpoint by the start of its own worst path.
- Spare check at both levels: 112 and 272 spares, each with its master,
  place, status, tie and clock nets (``SPARES PASS``).

The reset simulation, both scan shifts (ten top chains of 5,378 bits, and
the partition's chain of 2,974 flops), the floorplan check and ``check_top``
(``SLVT 403 of 35722 cells, 1.1%``) passed. The run ended with::

  failed: cpe_bank
  failed: cpe
  failed: flat_edges_slow
  failed: flat_edges_fast
  signoff: 18 passed, 4 failed

``signoff run --release`` was not run, since neither level passes.

Ninth run (725317d), release 1.1
================================

``make signoff NUM_CORES=11`` on a fresh clone of 725317d with an empty
``build/`` carried the raised crossings of the partition's crossing ECO and
flat timing on joined edge parasitics. The partition reached its GDS in
74 min, the top its final database in 76 more, the views 14 more, and the
sign-off steps 60 min, 3 h 48 min in all.

The partition's own sign-off on the run's database, started by hand while
the top was built, failed only because two pending rows had nothing left
under them::

  fail pending/output_setup/func/SS: nothing fails under the pending row cpe_bank:slack:output_setup/func/SS: remove the row

So the clone was moved to 89ba1c9, which drops the rows
``cpe_bank:slack:output_setup/func/SS`` and ``cpe:levels``, before its
sign-off steps began. Between 725317d and 89ba1c9 only
``signoff/pending``, ``scripts/check_cases.sh``, ``tests/cases`` and
``runs/`` changed, none of which a layout reads. The budget tables name
89ba1c9 for that reason.

Partition::

  ROUTE REPAIR before: setup -10.8 ps, hold 5.7 ps, setup endpoints 31, hold endpoints 0, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup -0.1 ps, hold 8.1 ps, setup endpoints 1, hold endpoints 0, slew violations 0, capacitance violations 0
  [INFO FLW-0962] 4 crossings guided along M6
  [WARNING FLW-0961] crossing ECO: net4701 routed again for u_ports.fifo_events\[4\]\[36\]$_DFFE_PP_/SE (DRT-1231), attempt 2
  CROSSING ECO after: worst crossing 0.7 ps, 0 of 566 below 0, setup 0.7 ps, hold 8.1 ps
  SIGNOFF PASS cpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst output is now the M6 crossing ``evt_w_flags[1]`` to
``evt_e_flags[1]`` at +0.7 ps, and the worst path inside +5.9 ps. Hold is
+8.1 ps at FF.

Top::

  ROUTE REPAIR before: setup -9.2 ps, hold -9.8 ps, setup endpoints 10, hold endpoints 2, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup 0.3 ps, hold 8.5 ps, setup endpoints 0, hold endpoints 0, slew violations 0, capacitance violations 0
  THRESHOLD SWAP pass 1, 48 cells: setup 6.6 ps, hold 8.7 ps, setup endpoints 0, hold endpoints 0
  [INFO FLW-0940] 48 cells swapped to SLVT, 0 kept for hold; SLVT 302 of 35520 cells
  SIGNOFF PASS cpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.6 ps at SS, hold +9.3 ps at FF, removal +16.4 ps, slew 273.6 ps at
SS, IR drop 1.70% at 240.0 mW, clock slew 24.0 ps at TT, port skew 30.8 ps
at FF in the functional mode, mutants 30 of 30 and 20 of 20.

Own steps:

- Flat timing passed in both modes at both corners: setup +5.9 ps at SS,
  hold +8.1 ps at FF (inside ``u_bank7``, ``u_queue.load_id[5]`` to
  ``load_id[4]``), against +3.2 ps in 1.0, which was timed without the
  partitions' port wires (``runs/flat-edges.rst``).
- Views check: every port of both levels within 5 ps (``VIEWS cpe_bank
  PASS``, ``VIEWS cpe PASS``).
- Port clock: ``PORT_CLOCK PASS``. The reference registers of the top's
  sign-off are ``u_issue.cq_data[36]`` (542.2 ps at SS) and
  ``u_issue.gen_lane[7].u_lane.entry_id[2][5]`` (367.7 ps at FF).
- Port budgets: no endpoint below zero from either reference. The rx, qh and
  cr inputs hold +23.7 ps at FF from the top's reference register and
  +17.3 ps from the engine-wide mean, db +24.9 and +18.5 ps.
- Pin orders written again from both final databases equal the tables of
  1.0 but for the checksum line, and the outlines are unchanged.
- Spare check at both levels (112 and 272 spares) and ``check_top``
  (``SLVT 302 of 35520 cells, 0.9%``) passed, and so did the reset
  simulation, both scan shifts and the floorplan check.
- Checksums (SHA-256): partition ODB f0231966c6db10ae..., GDS
  34089232faf232b8...; top ODB ffb07b8e1f8df980..., GDS 822dc097f6f234b5....
- Partition edges against the top's sign-off: hold at FF now agrees, setup
  at SS does not::

    FLAT func fast edge partition_to_top hold at u_issue.lane_word[36]$_DFF_P_/D flat 12.3 ps, top 12.6 ps, difference +0.3 ps
    FLAT func fast edge top_to_partition hold at u_bank3/rst_n flat 15.1 ps, top 14.1 ps, difference -0.9 ps
    FLAT func slow edge partition_to_top setup at u_issue.lane_word[386]$_DFF_P_/D flat 535.8 ps, top 595.6 ps, difference +59.8 ps
    FLAT func slow edge top_to_partition setup at u_bank7/evt_w_bank[0] flat 205.7 ps, top 266.6 ps, difference +60.9 ps

The run ended with::

  failed: flat_edges_slow
  signoff: 21 passed, 1 failed

Release
-------

From the project's folder, with ``build/`` linked to this run's build
folder and its record in ``runs/signoff.csv``, ``signoff run
signoff/NAME.toml --release`` (``-j 5`` for the partition, ``-j 6`` for the
top, each with its own ``--out``) gave::

  SIGNOFF PASS cpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs were made at 6bcd6ff, which adds this record to 89ba1c9.
Release 1.1's records and README are at b89588f. No layout input changed
from 725317d to that commit.

Repeat
------

The top was built a second time from the same inputs, in a fresh clone of
725317d that held copies of this run's partition build and views and no
``build/cpe``: ``make top-final NUM_CORES=11`` (4 to 11 cores by affinity
while it ran). Every stage's database equals this run's, and so do the
final ones (SHA-256)::

  grt.odb            a2d9d13fab399a88   a2d9d13fab399a88
  detail_routed.odb  5c27db033ab9f0ef   5c27db033ab9f0ef
  routed.odb         f690793894d6f834   f690793894d6f834
  final.odb          ffb07b8e1f8df980   ffb07b8e1f8df980
  6_final.gds        822dc097f6f234b5   822dc097f6f234b5

The synthesized netlists differ only in the source paths of their ``src``
attributes, which name the clone's folder. So the top repeats at a pinned
thread count, as the partition does.

.. list-table:: Release 1.1 against 1.0
   :header-rows: 1

   * - Figure
     - 1.0 (c577842, seventh run)
     - 1.1 (725317d, ninth run)
   * - Partition setup at SS, inside / at the outputs
     - +4.3 / +1.5 ps
     - +5.9 / +0.7 ps
   * - Partition hold at FF
     - +9.3 ps
     - +8.1 ps
   * - Partition cells, SLVT
     - 23,504, 956
     - 23,731, 925
   * - Partition utilisation, IR drop
     - 56.08%, 0.70%
     - 56.48%, 0.65%
   * - Top setup at SS, hold at FF
     - +5.0, +9.2 ps
     - +6.6, +9.3 ps
   * - Top cells, SLVT
     - 35,275, 335
     - 35,520, 302
   * - Top IR drop, power
     - 1.58% at 238.9 mW
     - 1.70% at 240.0 mW
   * - Top wire length
     - 329,742 um
     - 326,954 um
   * - Flat timing, setup SS / hold FF
     - +5.0 / +3.2 ps (port wires missing)
     - +5.9 / +8.1 ps
   * - Mutants, top
     - 29 of 30, 17 of 20
     - 30 of 30, 20 of 20

Release 1.1 table
-----------------

The README gave this table for release 1.1, from the ninth run, until
release 1.2 replaced it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sustained rate
     - 1000 permille
     - 1000, also 1000 with every event in one bank
     - ``signoff cpe``, bench workload and skew
   * - Idle latency, west pins to cq
     - 17 cycles
     - 13, every bank
     - ``signoff cpe``, bench latency
   * - Idle latency, qh pins to cq
     - 20 cycles
     - 14, every bank
     - ``signoff cpe``, bench latency
   * - Coverage, top / partition
     - 90% lines and branches
     - 99.8%, 99.3% / 100%, 100%
     - ``signoff``
   * - Mutants, top / partition
     - 26 of 30, 14 of 20 control
     - 30 of 30, 20 of 20 / 28 of 30, 18 of 20; at release, the same at the top and 27 of 30, 18 of 20 at the partition
     - ``signoff``, ``signoff --release``
   * - Partition cells
     - 22,000 planned
     - 23,251 synthesized, 23,731 in the final database (112 spares)
     - ``signoff cpe_bank``
   * - Top cells
     - 18,000 planned
     - 32,140 synthesized, 35,520 in the final database (272 spares)
     - ``signoff cpe``, ``scripts/check_top.tcl``
   * - Partition outline
     - 7,930 to 8,090 um2
     - 8,008.9 um2 (83.322 x 96.120 um), utilisation 56.48%
     - ``signoff cpe_bank``
   * - Strip
     - at most 94,500 um2, channels at most 12 um
     - 92,238.9 um2 (854.064 x 108.0 um), channels 10.42 um
     - ``signoff cpe``, ``scripts/check_top.tcl``
   * - SLVT share
     - at most 25%
     - partition 3.9% (925 of 23,731), top 0.9% (302 of 35,520)
     - final netlists, ``scripts/check_top.tcl``
   * - Partition setup, SS
     - 0 ps
     - +5.9 ps inside, +0.7 ps at the outputs (every feedthrough met)
     - ``signoff cpe_bank``
   * - Partition hold, FF
     - 0 ps
     - +8.1 ps
     - ``signoff cpe_bank``
   * - Partition clock slew, TT, and port skew
     - 60 ps, 55.95 ps
     - 21.4 ps, 17.8 ps (SS)
     - ``signoff cpe_bank``
   * - Partition IR drop
     - 1.0%
     - 0.65%
     - ``signoff cpe_bank``
   * - Top setup, SS
     - 0 ps
     - +6.6 ps
     - ``signoff cpe``
   * - Top hold and removal, both modes
     - 0 ps
     - +9.3 ps hold at FF, removal +16.4 ps
     - ``signoff cpe``
   * - Top slew
     - 320 ps
     - 273.6 ps at SS, 256.3 ps at FF
     - ``signoff cpe``
   * - Top clock slew, TT, and port skew
     - 60 ps, 55.95 ps
     - 24.0 ps, 30.8 ps (FF)
     - ``signoff cpe``
   * - Top IR drop at the bump map
     - 2.0%
     - 1.70% at 240.0 mW
     - ``signoff cpe``
   * - DRC, LVS, routing
     - clean
     - clean at both levels
     - ``signoff``
   * - Flat timing
     - 0 ps
     - setup +5.9 ps at SS, hold +8.1 ps at FF in both modes (inside ``u_bank7``)
     - ``scripts/flat_timing.tcl``
   * - Port budgets, inputs' hold at FF
     - 0 ps
     - rx, qh, cr +23.7 ps and db +24.9 ps from the top's reference register, +17.3 and +18.5 ps from the engine-wide mean
     - ``scripts/port_budgets.tcl``
   * - Scan chains
     - every chain shifts
     - all ten top chains (5,378 bits each) and the partition's chain pass
     - ``scripts/scan_shift.sh`` (Verilator)
   * - Four-state reset
     - no unknown control output
     - pass at both levels
     - ``scripts/reset_sim.sh``
   * - Liberty abstracts against flat timing
     - within 5 ps
     - every port of both levels, at SS and FF, at the SDC load and at 2 and 10 fF (1,207 partition and 365 top ports)
     - ``make views-check``
   * - Pin orders and outlines
     - those of 1.0
     - equal (``doc/pins_cpe.rst``, ``doc/pins_cpe_bank.rst``)
     - ``scripts/pin_order.tcl``
   * - Sign-off verdict
     - SIGNOFF PASS
     - **partition PASS (28 passed), top PASS (29 passed)**; with ``--release``, 29 and 30 passed
     - ``signoff``

The final databases' SHA-256 digits from this run are: partition ODB
f0231966c6db10ae, GDS 34089232faf232b8; top ODB ffb07b8e1f8df980, GDS
822dc097f6f234b5.


Tenth run (51f836a), release 1.2
================================

``make signoff NUM_CORES=11`` on a fresh clone of 51f836a with an empty
``build/`` (cores 0 to 10 by affinity) built both levels with the views
indexed by slew and the top rebuilt on them. The partition reached its GDS
in 65 min, the top its final database in 77 more, the views 10 more, and
the sign-off steps 83 min, 3 h 55 min in all.

Partition::

  ROUTE REPAIR before: setup -10.8 ps, hold 5.7 ps, setup endpoints 31, hold endpoints 0, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup -0.1 ps, hold 8.1 ps, setup endpoints 1, hold endpoints 0, slew violations 0, capacitance violations 0
  CROSSING ECO after: worst crossing 0.7 ps, 0 of 566 below 0, setup 0.7 ps, hold 8.1 ps
  SIGNOFF PASS cpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's final ODB and GDS equal release 1.1's (f0231966c6db10ae...,
34089232faf232b8...), and so do its sign-off figures. Its views equal those
of the development build C2 but for the date line of their SPEF copies.

Top::

  ROUTE REPAIR before: setup -19.4 ps, hold 3.4 ps, setup endpoints 101, hold endpoints 0, slew violations 62, capacitance violations 0
  ROUTE REPAIR repaired: setup 2.2 ps, hold 13.0 ps, setup endpoints 0, hold endpoints 0, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup -16.3 ps, hold 9.5 ps, setup endpoints 13, hold endpoints 0, slew violations 0, capacitance violations 0
  THRESHOLD SWAP pass 1, 207 cells: setup 9.3 ps, hold 9.4 ps, setup endpoints 0, hold endpoints 0
  [INFO FLW-0940] 207 cells swapped to SLVT, 0 kept for hold; SLVT 1130 of 35511 cells
  SIGNOFF PASS cpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +9.3 ps at SS (``u_issue.lane_trim_id[27]`` to
``u_issue.gen_lane[4].u_lane.entry_word[2][0]``). Hold +11.1 ps at FF in
func and +8.8 ps in shift, removal +16.9 ps, slew 269.0 ps at SS, IR drop
1.59% at 240.0 mW, clock slew 20.5 ps at TT, port skew 41.5 ps at FF,
mutants 30 of 30 and 20 of 20.

Shift hold is below 1.1's (+9.3 ps). Its path runs from
``scan_in[9]`` through a hold buffer and ``scan_in9_buffer`` to
``u_reg_port.reg_rdata[18]/SI``, the last wire carrying 10.5 fF and 13.9 ps
of delay (47 ps of slew at the pin). The route repair took hold to
+13.0 ps on its global-route estimates of the nets that it changed. Once
every net was routed again and extracted, the flow read +9.5 ps, and
sign-off in shift mode reads +8.8 ps at that input. So the 13 ps margin
does not survive the new routing of the repaired nets.

Own steps:

- Flat timing passed in both modes at both corners: setup +5.9 ps at SS,
  hold +8.1 ps at FF, equal to 1.1. Shift setup at SS is +364.9 ps, since
  the gated registers are now timed in shift mode.
- Views check at both levels, both corners, three loads and both drives
  (``VIEWS cpe_bank PASS``, ``VIEWS cpe PASS``)::

    VIEWS cpe_bank slow (SDC load, SDC driver) 1208 ports, 0 beyond 5 ps, largest difference +2.0 ps (evt_w_flags[1] hold fall)
    VIEWS cpe_bank slow (SDC load, inputs at 100 ps, clock by BUFx10_R) 1208 ports, 0 beyond 5 ps, largest difference -0.2 ps (evt_w_tag[0] hold rise)
    VIEWS cpe_bank fast (SDC load, SDC driver) 1208 ports, 0 beyond 5 ps, largest difference -1.6 ps (rst_n setup fall)
    VIEWS cpe slow (SDC load, SDC driver) 367 ports, 0 beyond 5 ps, largest difference +0.7 ps (qh_data[38] hold rise)
    VIEWS cpe fast (2 fF, inputs at 100 ps, clock by BUFx10_R) 367 ports, 0 beyond 5 ps, largest difference +0.2 ps (cq_data[61] hold fall)

- Port clock: ``PORT_CLOCK PASS``. The reference registers of the top's
  sign-off are ``u_issue.lane_word[55]`` (556.1 ps at SS) and
  ``u_issue.lane_trim_id[0]`` (378.2 ps at FF).
- Port budgets: no endpoint below zero from either reference. From the top's
  reference register the rx, qh and cr inputs hold +25.9 ps at FF and db
  +28.0 ps (1.1: +23.7 and +24.9). From the engine-wide mean they hold
  +10.3 and +12.3 ps (1.1: +17.3 and +18.5). We measured the mean clock
  arrival at FF in a flat session of each build, set up as
  ``flat_timing.tcl`` sets it up, with the mean arrival that the sign-off
  command's SDC procedures measure, split by level (by hand, not part of
  make). The top's 5,212
  registers are clocked 10.5 ps later than in 1.1 (378.2 against
  367.7 ps), and the partitions' 23,928 registers 1.3 ps earlier (358.1
  against 359.4 ps), so the engine-wide mean moved only 0.8 ps (361.7
  against 360.9 ps). The inputs' registers at the top therefore capture
  about 10 ps later against that mean, and their hold from it fell by
  about 7 ps after the repair's extra padding. Port skew rose for the
  same reason, from 30.8 to 41.5 ps at FF (limit 55.95 ps), since the
  earliest port register (``u_qh_station/out_data[19]``, 336.8 ps) did
  not move with the top's mean.
- Pin orders written again from both final databases equal the tables of
  1.0 but for the checksum line, and the outlines are unchanged.
- Checksums (SHA-256): partition ODB f0231966c6db10ae..., GDS
  34089232faf232b8...; top ODB 3d57a70482afc088..., GDS 41c8a91c523924be....
- Spare check at both levels (112 and 272 spares) and ``check_top``
  (``SLVT 1130 of 35511 cells, 3.2%``) passed, and so did the reset
  simulation, both scan shifts (the top's ten chains of 5,378 bits) and the
  floorplan check.
- Partition edges against the top's sign-off, the 40 worst endpoints of
  each kind: func passes at SS and FF, shift passes at FF and fails at SS
  at ``scan_out[5]`` (``runs/flat-edges.rst``, The scan_out outlier)::

    FLAT func slow edge partition_to_top setup compared 40, largest optimism +2.0 ps at u_issue.lane_word[385]$_DFF_P_/D, largest pessimism -0.5 ps at u_issue.lane_word[377]$_DFF_P_/D
    FLAT func slow edge top_to_partition setup compared 40, largest optimism +1.8 ps at u_bank7/evt_w_flags[1], largest pessimism -3.1 ps at u_bank7/take_w_id[0]
    FLAT func fast edge partition_to_top hold compared 40, largest optimism +1.4 ps at u_issue.lane_word[134]$_DFF_P_/D, largest pessimism -0.7 ps at u_issue.lane_word[13]$_DFF_P_/D
    FLAT func fast edge top_to_partition hold compared 40, largest optimism +2.8 ps at u_bank0/take_w_id[3], largest pessimism +1.4 ps at u_bank0/take_w_bank[0]
    FLAT shift slow edge partition_to_top setup compared 40, largest optimism +6.2 ps at scan_out[5], largest pessimism -0.5 ps at u_issue.lane_word[377]$_DFF_P_/D
    FLAT shift slow edge top_to_partition setup compared 40, largest optimism +1.8 ps at u_bank7/evt_w_flags[1], largest pessimism -78.6 ps at u_bank6/scan_in
    FLAT shift fast edge top_to_partition hold compared 40, largest optimism +4.8 ps at u_bank1/scan_in, largest pessimism +0.7 ps at u_bank0/scan_in


The run ended with::

  failed: flat_edges_shift_slow
  signoff: 23 passed, 1 failed

Release
-------

From the project's folder, with ``build/`` linked to this run's build
folder and its record in ``runs/signoff.csv``, ``signoff run
signoff/NAME.toml --release -j 4`` (each with its own ``--out``, cores 11
to 14, the partition's while the run's own steps went on) gave::

  SIGNOFF PASS cpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutants at release were 30 of 30 and 20 of 20, the partition's
27 of 30 and 18 of 20. The release runs were made in the project's folder
at 51f836a, with this run's ``runs/signoff.csv`` copied in while these
records were written, so no layout input differed from the run's.

Repeat
------

The top of the development build C2 was built at 11 threads in
``/var/cache/khella/dev14c``, from release 1.1's partition database (equal to
this run's) and views equal to this run's, with the flow of 1eecc12 (no
layout input differs from 51f836a). Its stages were run one by one as the
fixes landed, the route repair and the threshold swap again after 1eecc12.
Its final ODB and GDS equal this run's::

  final.odb    3d57a70482afc088   3d57a70482afc088
  6_final.gds  41c8a91c523924be   41c8a91c523924be

So the top repeats bit for bit from the same inputs at 11 threads, as it did
for 1.1.

.. list-table:: Release 1.2 against 1.1
   :header-rows: 1

   * - Figure
     - 1.1 (725317d, ninth run)
     - 1.2 (51f836a, tenth run)
   * - Partition layout and figures
     - ODB f0231966c6db10ae, setup +5.9 / +0.7 ps, hold +8.1 ps
     - equal
   * - Top setup at SS, hold at FF (func, shift)
     - +6.6, +9.3 ps (+9.3, +9.3)
     - +9.3, +8.8 ps (+11.1, +8.8)
   * - Top removal, slew at SS
     - +16.4 ps, 273.6 ps
     - +16.9 ps, 269.0 ps
   * - Top cells, SLVT
     - 35,520, 302 (0.9%)
     - 35,511, 1,130 (3.2%)
   * - Top cell area, wire length
     - 5,346.3 um2, 326,954 um
     - 5,368.1 um2, 326,460 um
   * - Top IR drop, power
     - 1.70% at 240.0 mW
     - 1.59% at 240.0 mW
   * - Top clock slew at TT, port skew
     - 24.0 ps, 30.8 ps
     - 20.5 ps, 41.5 ps
   * - Flat timing, setup SS / hold FF
     - +5.9 / +8.1 ps
     - +5.9 / +8.1 ps
   * - Input hold budgets at FF, top reference (rx/qh/cr, db)
     - +23.7, +24.9 ps
     - +25.9, +28.0 ps
   * - Input hold budgets at FF, engine-wide mean
     - +17.3, +18.5 ps
     - +10.3, +12.3 ps
   * - Views check, largest difference (partition, top)
     - beyond 5 ps at 100 ps (2,724 partition checks, up to 26.0 ps)
     - 2.0 ps, 0.7 ps at both drives
   * - Edge comparison, largest optimism at SS (func)
     - +64.7 ps partition to top, +98.5 ps top to partition
     - +2.0 ps partition to top, +1.8 ps top to partition
   * - Edge comparison, shift at SS
     - +64.7 ps partition to top, +193.1 ps top to partition (on the 1.1 build, ``runs/flat-edges.rst``)
     - +6.2 ps at ``scan_out[5]``, FAIL
