==============================
Top placement with scan chains
==============================

The top's flops became scan flops at the end of the floorplan step
(``flow/common/scan_flops.tcl``), 5,235 of them, and were stitched into chain 8
(5,178 flops on ``clk``) and chain 9 (57 flops on ``reg_clk``) after global
placement (``flow/cpe/scan.tcl``). Five attempts failed before placement
went through. All ran on the RTL of commit 66788d1, with the head lanes
registered at the top.

Scan enable in timing-driven placement
======================================

With ``scan_en`` free in the flow's SDC, the resizer inside timing-driven
global placement stopped on the scan enable port buffer::

    [CRITICAL RSZ-2008] buffering pin input708/Y: wire step options empty

``input708`` drives ``scan_en`` to the 18 clock gates and the eight partition
pins, 800 um apart. We keep ``scan_en`` held low by case analysis through
placement, as sign-off's functional mode does, and free it only for the
repair after the clock tree (``constraints/cpe_flow.sdc``), where hold repair
must see the shift paths into the SI pins.

Scan enable during global placement
===================================

With every SE pin joined to ``scan_en`` at the floorplan, global placement
ended with::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [WARNING GPL-0999] Revert to iter:  194 overflow: 0.233 HPWL: 141020558

and 22,436 cells lay over the partitions afterwards. We attribute this to the
scan enable net of 5,000 pins across the top logic, which the placer sees from
its first iteration. The SE pins are now
joined only when the chains are stitched, after global placement, and the
resizer builds the fanout tree in the next step. The same placement then left
4 cells over the partitions.

Cells over the partitions
=========================

A few cells that global placement leaves over a partition cannot be
legalized within reach::

    [INFO DPL-0035]  u_issue.gen_lane\[0\].u_lane.front_word\[7\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

``flow/cpe/place.tcl`` moves each such cell just past the nearest west, east
or north edge of its partition before legalization.

Routability-driven placement with the routed partition
======================================================

The routed partition is 83.3 x 96.1 um, against 91.0 x 88.0 um for the placed
one that stood in before. With it, routability-driven placement inflated the
top logic by 148% and again reverted to an unspread iteration, leaving 192
cells over the partitions and failing legalization (DPL-0036). We turned
routability-driven placement off for the top and judge congestion at global
routing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Partition view
     - Routability inflation
     - Cells over partitions
     - Result
   * - SE joined at floorplan
     - placed, 91.0 x 88.0 um
     - +172.6% and 0% in two runs
     - 11,876 and 22,436
     - DPL-0036
   * - SE joined after placement
     - placed, 91.0 x 88.0 um
     - 0%
     - 4
     - legal
   * - SE joined after placement
     - routed, 83.3 x 96.1 um
     - +148.4%
     - 192
     - DPL-0036
