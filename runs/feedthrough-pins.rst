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
