================================
Top placed timing, lane register
================================

The placed top missed by 102.5 ps on ``u_bank7``'s head lane. The lane words
reach the top after seven feedthroughs at about 560 ps, and the trim-id
compare, the insert position and the shift of 55-bit entries took about
600 ps more in the same cycle. Synthesis alone gave 467 ps for that logic
with no wires, so no rewrite of the compare logic would have left the margin
that routing needs.

We registered every head lane as it leaves ``u_bank0`` and gave the lane
buffer a third kept popped entry, since a word is now placed one cycle later
than the bank assumes. Latency rose by one cycle to 13 from the west pins and
14 from the queue-head pins (limits 17 and 20). The bench still gives a rate
of 1000 permille with every event in one bank.

The run is ``flow/common/place_repair.tcl`` on the top's global placement of
66788d1 (lane register), with the partition abstract of the 88 um partition
outline, slow corner, 5% derate, 35 ps uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - ec5611a
     - -102.5
     - -92,944
     - ``u_bank7`` head lane into the lane buffer
   * - 66788d1
     - -17.6
     - -1,815
     - lane buffer read pointer to a queue slot

The worst path now starts at a lane buffer's read pointer, whose queue ranks
feed the live flags, the insert position and the slot write enables, which
fan out to 55 bits::

    u_issue.gen_lane[3].u_lane.read_pointer[1] (SDFHx2)   101.5
    ... 12 gates, rank and write-enable logic              762.7
    load_slew4487/Y (BUFx24)                               971.2
    u_issue.gen_lane[3].u_lane.entry_word[1][27]/D        1073.0   slack -17.6

It is within the placed target of -56 ps and is left to the repair after the
clock tree. The first fix, if it stays, is to keep each slot's rank in a
register instead of deriving it from the read pointer.

Nothing was routed in this run, and the strip still had the 88 um partition
outline (9.22:1).
