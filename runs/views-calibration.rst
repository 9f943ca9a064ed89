==================================
Timing models against flat timing
==================================

The hand-off Liberty models of both levels are written by
``write_timing_model``, one session a corner. On the views of the bd9ec3b
build, ``scripts/check_views.tcl`` found 442 (SS) and 308 (FF) port checks
of the partition and 1,360 port checks of the top at each corner more than
5 ps off flat timing. We read the differences port by port:

* Input hold was 7 to 14 ps optimistic at the partition and about 35 ps at
  the top. ``write_timing_model`` ignores ``set_timing_derate``, so the
  check arcs carry neither the late derate of the capture clock nor the
  early derate of the data.
* Output hold was up to 19 ps optimistic on the partition's passed head
  lanes and 39 to 53 ps on the top's outputs. The model keeps one table an arc,
  the late one, and the next level reads it for hold too.
* Outputs of the top were 6 to 9 ps optimistic for setup once the SDC's
  drivers were kept. The model's clock-to-output tables take no slew at the clock
  port.
* ``rst_n`` and ``reg_rst_n`` had no arc for their falling edge, and the
  reset arcs were off by up to 517 ps.

Cause and fix
=============

``flow/views/calibrate.tcl`` (4ea31a3) runs after each model is written.
It takes the port slacks of the derated flat run and of the model, both
under the level's SDC with its drivers, at the SDC's output load and at
20 fF. Each port's arcs are then shifted until the two agree: the setup
constraints and the late arrivals in ``NAME_CORNER.lib``, read as the
maximum library, and the hold constraints and early arrivals in
``NAME_CORNER_min.lib``, read as the minimum one. An output's shift follows
its load, from the two loads. A missing constraint edge is copied from the
other edge's. A second round takes up the 5% that the next level's derate
adds to a shifted delay.

The check now reads both libraries and compares at the SDC's load and at 2
and 10 fF, so the load tables are tested away from the two loads of the
calibration. Two faults of the check itself were found on the way:

* OpenSTA keeps the old delays on a net with SPEF when ``set_load`` changes
  after the first timing update. One session with three loads read the
  same flat slack at every load. Each load now has a session of its own and
  is set before timing.
* An unconnected input (``reg_addr[1:0]``, unused ``cr_data`` and
  ``reg_wdata`` bits) and a port held by case analysis get a slack from
  OpenSTA, which no model has. Both are now untimed on both sides.

Results
=======

``make views views-check`` at 4ea31a3 on the build of the fifth clean run
(a1b6435), which 4ea31a3 leaves unchanged up to the views:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Checks off by more than 5 ps, bd9ec3b views
     - a1b6435 views, calibrated
     - Largest difference at 2 and 10 fF
   * - ``cpe_bank``, SS
     - 442
     - 0
     - 0.68 ps
   * - ``cpe_bank``, FF
     - 308
     - 0
     - 0.58 ps
   * - ``cpe``, SS
     - 1,360
     - 0
     - 0.30 ps
   * - ``cpe``, FF
     - 1,360
     - 0
     - 0.22 ps

The check passed at both levels. 58 of the top's 365 ports are untimed on
both sides, being unconnected inputs, scan ports and ports held by case
analysis. The largest shifts were 26.4 ps at the partition (``head_w_id[13]``, hold
at FF) and 525.3 ps at the top (the ``rst_n`` arc at SS).

Not done: the top's build and sign-off still read the partition's own
abstracts from ``flow/cpe_bank/views.tcl``, which are not calibrated. In the
fifth run the top's sign-off read +9.2 ps of hold at FF where flat timing
read +2.3 ps.
