===============================
cpe_bank, global route
===============================

``make bank-grt`` routes the clocked partition globally on M2 to M6 and
repairs setup and hold with the global-route parasitics. We judged overflow
and timing here before starting the detailed router.

The first run routed without overflow, but nine feedthroughs missed::

    [INFO FLW-0009] Clock clk slack -15.375
    final | 1 | 37 | 0 | 0 | 1 | +0.0% | -15.305 | -114.6 | -114.6 | 9 | head_w_way[11]

    1   21.4   13.2   21.3  861.9 v feedthrough_head_w_way_11/Y (BUFx12f_ASAP7_75t_SL)
              129.3   42.6  904.5 v head_w_way[11] (out)

The route guide of that net shows why. Its pins are on M4, but the router
took it up to the north edge and across the whole partition on M2, whose
resistance is more than twice that of M4::

    feedthrough_head_w_way_11
    0 94620 82080 95190 M2

The wire alone took 42.6 ps of the 55 ps. The same happened to status lanes
(``stat_w_code``, ``stat_w_credit``). We turned on resistance-aware global
routing (``ENABLE_RESISTANCE_AWARE`` = 1), which keeps timing-critical nets
on the layers of low resistance. M6 use rose from 30.6% to 40.0% and the
feedthroughs met.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Violating endpoints
     - Hold buffers added
     - M2 / M4 / M6 use
   * - plain
     - 0
     - -15.3
     - -114.6
     - 9
     - 172
     - 46.4 / 37.6 / 30.6%
   * - resistance-aware
     - 0
     - +0.2
     - 0
     - 0
     - 79
     - 44.5 / 33.0 / 40.0%

Hold is met at both corners with the 10 ps repair margin. The cell area is
3,352 um2 (23,464 cells, 3.3% SLVT), 55.7% of the 6,020 um2 of core beside
the SRAM band.
