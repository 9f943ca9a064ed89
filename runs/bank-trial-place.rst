======================================
cpe_bank, trial netlist to placement
======================================

The partition was synthesized at full size (``QUEUE_DEPTH`` = 32) and taken
through global placement on the designed floorplan with ``make bank-place``
(eight threads, 4 min 09 s from an empty build folder).

Synthesis
=========

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells
     - 23,875 (2,961.5 um2)
   * - Logic cells without buffers
     - 20,843 (2,734.8 um2)
   * - SRAMs
     - 3 (825.6 um2)
   * - SLVT share after placement
     - 5.2% (1,216 cells, nearly all port buffers)

Mapping with LVT, RVT and SLVT gave 28.5% SLVT, over the 25% limit, so the
mapper gets LVT and RVT and SLVT is left to the resizer and the port buffers.
``-noabc`` was kept, since without it the netlist was 2% smaller and 7 ps
slower.

Floorplan
=========

The height is fixed at 88.02 um by the strip. The cell area at scan-flop size
is 3,178 um2, which at 52% of the free area gives 6,112 um2 beside the
45.08 x 35.6 um SRAM band. The core is 89.91 x 85.86 um and the die
92.07 x 88.02 um, wider than the plan's first estimate of 76 um. There are
636 edge pins in 819 M4 and M6 slots, each west and east pair at the same
height and layer.

Timing at global placement
==========================

WNS was -83.0 ps and TNS -21,252 ps. Register-to-register paths met, the worst
at +17.5 ps. The five worst paths all started at ``take_w_bank[0]``::

    take_w_bank[0] -> u_queue.shown[2]          -83.0 ps
    take_w_bank[0] -> u_queue.head_trim_id[5]   -80.8 ps
    take_w_bank[0] -> u_queue.shown[0]          -80.5 ps
    take_w_bank[0] -> u_queue.head_trim_id[0]   -80.4 ps
    take_w_bank[0] -> u_queue.shown[3]          -79.6 ps

The queue used the take bus straight from the pins, ahead of its port
register, so 14 logic levels (541 ps) followed the 600 ps input budget. The
fix is in the RTL: the take bus is registered at B0 like the other buses.
Other misses were the take feedthrough sharing a buffer with 32 id comparators
(-74.6 ps), own outputs through QN, an inverter and two buffers (-44.5 ps),
and pure feedthroughs at the placement stage's average wire resistance
(-33.7 ps).

Not checked in this run: global routing, the clock tree, IR drop and DRC. The
placer's congestion estimate stayed at 1.22, so routing may be tight.
