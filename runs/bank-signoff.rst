=================================
cpe_bank, GDS and first sign-off
=================================

``make bank-final`` took the resistance-aware global route through detailed
routing, fill, the final report and GDS, and ``make bank-views`` wrote the
LEF and the Liberty views. Detailed routing went from 8,845 violations to 1,372, 1,120, 35 and 0 in
its passes (31 min at eight threads, 10.8 GB). We then ran
``signoff run signoff/cpe_bank.toml -j 4`` with every check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final report
     - Sign-off
   * - Setup WNS, SS (ps)
     - -0.5
     - -0.5
   * - Hold WNS, FF (ps)
     - +5.0
     - +5.0
   * - Clock latency, mean, SS (ps)
     - 199.8
     - 199.8
   * - Port registers off the mean, SS (ps)
     - -14.4 to -4.0
     - 14.3 (port skew)
   * - Clock skew (ps)
     -
     - 33.0
   * - Clock slew at typical (ps)
     -
     - 58.1 (limit 60)
   * - Cell area (um2), cells
     - 3,352
     - 3,352, 23,464 placed
   * - Router and DRC violations
     - 0
     - 0 (12,938 markers of stock rules not judged)

The flow's final report reads the SPEF for each corner and agreed with
sign-off to 0.1 ps. The verdict was SIGNOFF FAIL on three causes.

* The netlist written from the database could not be read. A feedthrough
  buffer and its output net had the same name, so ``write_verilog`` left the
  net undeclared::

      final.v:113581: ERROR: Failed to detect width for identifier \feedthrough_evt_e_bank_0!

  This stopped gatesim, equiv, rtl, structure, crossings and power (with ir
  behind it), and the same clash left the 490 nets without parasitics. The
  placement hook now names the net ``NAME_feedthrough``.
* ``scan_en`` kept one driver for its 3,007 loads (66.5 ns of slew at the
  SE pins, against 320 ps). The flow read the functional SDC, which holds
  ``scan_en`` at 0, and repair passes over a constant net. The flow now
  reads ``constraints/cpe_bank_flow.sdc``, which is the functional SDC with
  ``scan_en`` and ``test_mode`` left free, so the net is buffered and the
  scan paths get hold repair.
* One tapped feedthrough missed by 0.5 ps (``evt_w_flags[3]`` to
  ``evt_e_flags[3]``). Its input buffer had stopped at BUFx6f in repair. The
  placement hook now gives the tapped feedthroughs the BUFx12f of the pure
  ones.

Coverage, bench, mutants (90% of both sets), clocks, sdc, constrained,
exceptions, placement, macros, grid, routing, lvs and drc passed. The record
check had no row yet.

Second run
==========

The three fixes changed the placement hook, so the partition was built again
from global placement (44 min to GDS at eight threads) and signed off again
with ``--record``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - Global placement
     - not timed
     - not timed
     - not timed
     - 3,217 (53.4% of the free core)
   * - Detailed placement, after setup repair
     - +0.05
     - 0
     - not timed
     - 3,218
   * - Clock tree, after repair
     - -4.5
     - -220
     - +10.0
     - 3,385
   * - Global route (no overflow)
     - -4.1
     - -6.9
     - +10.0
     - 3,388
   * - Final report, extracted
     - -1.4 (SS)
     - -4.6
     - +7.1 (FF)
     - 3,388 (56.3%)

Stage figures up to global route are the flow's own, over both corners, and
hold is quoted with the 10 ps repair margin. Detailed routing again ended
with no violation. The free core is the 6,020 um2 beside the SRAM band. The
clock reaches the 2,977 registers at 182.3 to 217.1 ps at SS (mean 200.3 ps)
and 111.8 to 138.0 ps at FF (mean 121.4 ps). The 148 port registers lie 15.3
to 4.1 ps before the mean at SS and 6.9 ps before to 1.4 ps after it at FF.

At global route the worst paths were again feedthroughs (``evt_e_flags[4]``,
a 32 ps wire with 98 ps of slew at the far pin), at -4.1 ps on two
endpoints. We let detailed routing run on it, as the miss was small and on
two endpoints only.

.. list-table:: Sign-off, before and after the fixes
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup WNS, SS (ps)
     - -0.5 (1 endpoint)
     - -1.4 (6 endpoints, -4.6 in all)
   * - Hold WNS, FF (ps)
     - +5.0
     - +7.1
   * - Worst slew at scan_en loads, FF
     - 70.5 ns
     - 332 ps (19 pins over 320 ps)
   * - Nets without parasitics
     - 490
     - 0
   * - Clock latency, skew, port skew (ps)
     - 199.8, 33.0, 14.3
     - 200.3, 32.2, 15.2
   * - Clock slew at typical (ps)
     - 58.1
     - 55.4
   * - Power (mW), IR drop
     - not run
     - 24.0, 0.63% (limit 1.0%)
   * - Cell area (um2), utilisation
     - 3,352, 55.4%
     - 3,388, 55.9%
   * - Checks passed
     - 17
     - 24

The second run gave SIGNOFF FAIL with structure, slack and electrical. The
netlist checks (gatesim, equiv, rtl, crossings), power, IR drop, DRC and LVS
now pass. What is left stands in the pending list.

* Setup at SS misses by 1.4 ps on five head-lane feedthroughs and by 1.1 ps
  on one path into the request queue (``u_ports.take_valid`` to
  ``u_queue.entries[913]``). The feedthrough nets run partly on M4, which
  costs about 10 ps over M6 on 84 um.
* 19 ``scan_en`` loads see 332 ps of slew at FF against 320 ps, since the
  repair of the new ``scan_en`` tree keeps no slew margin.
* ``test_mode`` is unread in the partition and has no ``[[allow]]`` entry.

Not done: an ECO stage on the routed database for the last setup misses,
a slew margin for the ``scan_en`` tree, and any way to hold the feedthrough
nets to M6. Sign-off utilisation counts taps and macros over the whole core.
The SRAM paths rest on a typical-only view with a 10% derate, so their slack
is an estimate.
