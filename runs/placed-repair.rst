==========================
Placed timing, both levels
==========================

``make bank-repair`` and ``make top-repair`` run ``repair_design``,
``repair_timing`` and legalization on the global placement at the slow corner,
with the 5% derate, the 35 ps setup uncertainty and ideal clocks
(``flow/common/place_repair.tcl``). The top reads the partition abstract that
``make top-abstract`` writes from the repaired partition.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before repair (ps)
     - WNS after repair (ps)
     - TNS after repair (ps)
   * - ``cpe_bank``
     - -105.3
     - -30.8
     - -15,469
   * - ``cpe``
     - -405.9 (older abstract)
     - -102.5
     - -92,944

Partition
=========

Registering the take bus at B0 removed the input path that set the first
figure (``take_w_id`` through the id compare into ``head_trim_id``, 14 levels
after a 600 ps arrival). The worst endpoints left are the bank's own lane-0
outputs and the feedthroughs::

    head_w_svc[10] (output)    100.00  130.82  -30.82
    head_w_svc[103] (output)   655.00  682.62  -27.62
    head_w_tag[53] (output)    655.00  682.61  -27.61

Both rest on the placement wire estimate, which averages the layers. The
feedthroughs are to run on M6 once routed.

Top
===

The worst path runs from ``u_bank7`` along the head lane through seven
feedthroughs into a lane buffer::

    u_bank7/head_w_trim_id[1]   26.0
    u_bank0/head_w_trim_id[43]  560.3   (seven feedthroughs at about 76 ps)
    ... trim compare, insert position, entry select ...
    u_issue.gen_lane[7].u_lane.entry_word[1][9]/D   1178.1   -102.5

The lane words arrive inside the 600 ps budget, but the lane buffer compares
the trim id and chooses the insert position in the same cycle, about 600 ps of
logic. The abstract's feedthrough arcs (about 76 ps against the 55 ps budget)
come from the partition's placement wire estimate. The fix that we expect to
take is a register on every head lane at the top's west edge, which adds one
cycle to the idle latency (13 and 14 against 17 and 20) and lengthens the take
loop by one, so the lane protocol's marker of recent pops and the lane depth
must be derived again. Neither has been done.

Not run here: hold, the fast corner, shift mode and any step after placement.
