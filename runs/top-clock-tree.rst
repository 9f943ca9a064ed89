======================================
Top clock tree on the routed partition
======================================

This run took the top through the clock tree with the views that the
partition writes from its routed database (83.3 x 96.1 um, each corner in a
session of its own), on the RTL of commit 66788d1, with the head lanes
registered at the top. The die came out 854.1 x 108.0 um, 7.9:1.

Trunk and balance
=================

``flow/cpe/clock_trunk.tcl`` builds the trunk in the north channel from the
root under ``clk`` at the middle of the partition row, through halves and
quarters to one tap over each partition's ``clk`` pin, and a west branch of
five buffers to the top logic. Registers east of ``u_bank0`` hang on a leaf
beside the nearest tap. CTS builds the leaf trees, the 18 gated nets and
``reg_clk`` only. ``flow/cpe/clock_balance.tcl`` then adds delay buffers
ahead of each leaf or tap until every group's mean arrival is within 10 ps of
the latest at the slow corner. A partition counts with its pin arrival plus
the midpoint of its view's ``min_`` and ``max_clock_tree_path`` (171 ps slow,
114 ps fast).

.. list-table:: Mean clock arrival of each group (ps)
   :header-rows: 1

   * - Group
     - Slow, before
     - Slow, after
     - Fast, after
   * - West top logic
     - 504.7
     - 538.6
     - 356.6
   * - Leaves over ``u_bank1`` to ``u_bank7``
     - 281.5 to 290.6
     - 529.7 to 539.7
     - 324.1 to 331.9
   * - Partitions (pin plus insertion)
     - 409.5
     - 541.3
     - 347.8

The groups agree within 12 ps at the slow corner and 33 ps at the fast one,
where the partition's own insertion delay shrinks less than the top's buffers.
Single registers spread further. ``report_clock_skew`` gives 276 ps of setup
skew, but it counts the partition pins without their insertion delay, and the
latest top register sees the clock at 588 ps::

    Clock clk
     587.64 source latency u_return.ret_set[0]$_DFFE_PP_/CLK ^
    -340.89 target latency u_bank7/clk ^

Timing after the tree
=====================

Repair ran with scan enable free, so that hold repair reached the SI pins of
the chains, and setup repair was capped at 300 moves.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Before repair
     - -118.7
     - -134,678
     - not read
   * - After repair (slow and fast corners, placement parasitics)
     - -17.9
     - -249.5
     - +9.9

Setup repair inserted 91 buffers and swapped 692 cells to LVT. Hold repair
inserted 1,219 buffers, mostly on the scan paths. The worst endpoints left are
in the lane buffers (``u_issue.gen_lane[*].u_lane``) and the window's clock
gate enables.

What failed
===========

Global routing stopped at pin access, because the west pins were drawn across
the M4 tracks::

    [ERROR DRT-0074] No access point for PIN/db_data[0].

Every one of the 208 west pins failed. ``flow/cpe/pins.tcl`` now draws a pin
along its layer. The pins of this database were redrawn by hand to reach
global routing, which then reported::

    [WARNING GRT-0281] Net scan_en has a large fanout of 5262 terminals.

Scan enable had no port buffer and no fanout tree, because the flow's SDC
holds it low and the resizer leaves a constant net alone. That run was stopped
in its overflow iterations. ``flow/cpe/resize.tcl`` now frees ``scan_en``
for ``repair_design`` ahead of detailed placement. In a separate session on
the same placement that built 224 buffers on it without an error.

Second run
==========

With both fixes, ``ENABLE_DPO = 0`` (the placement optimizer had moved a qh
station register out of its fence, DPL-0033) and the same views, the tree
balanced as before (529.7 to 546.4 ps at the slow corner). Repair after the
tree started from -261.5 ps, in the earliest-of-eight select
(``u_issue.select_word``, ``u_issue.take_id``), and left:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells, area (um2)
   * - Clock tree, after repair
     - -25.8
     - -2,345
     - +10.0
     - not routed
     - 34,595, 5,172.6
   * - Global routing, before its repair
     - -52.2
     - not read
     - not read
     - 0 after 4 extra iterations
     - not read
   * - Global routing, after its repair
     - +0.2
     - 0
     - +10.0
     - 0
     - 35,030, 5,218.0

Global routing found overflow on its first pass and cleared it in four extra
iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              766025        183033           23.89%             0 /  0 /  0
    M4              722449        134376           18.60%             0 /  0 /  0
    M6              464260         43649            9.40%             0 /  0 /  0
    M7              410860          4622            1.12%             0 /  0 /  0
    Total          3896321        554063           14.22%             0 /  0 /  0

Figures of the tree and global routing are the flow's own, with both corners
loaded in one session and the placement or global-route parasitics. Read
again at the slow corner alone with placement parasitics
(``report_worst_slack``), the global-route database gives +7.8 ps. Repair at
global routing inserted 52 buffers and 312 hold buffers, and
``repair_antennas`` found no violation (ASAP7 has no antenna rules).

The stages of this run from the tree on were started directly in the flow, so
their stamps in ``build/stamps`` are older than the settings, and the next
``make top-final`` will begin again at synthesis.

Not run
=======

Detailed routing, fill, the final database, the GDS, the SPEF and sign-off
have not been run on the top. Signoff ran only ``--early`` on the clock-tree
database (``build/signoff/cpe-early-cts``: lock, placement, exceptions,
constrained and sdc passed). The partition views were rewritten at 03:58 after
this run had copied them. The copy in ``build/cpe/abstract`` follows them by
content on the next build.
