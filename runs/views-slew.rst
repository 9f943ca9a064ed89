=====================================
Timing views indexed by slew and load
=====================================

Release 1.1's hand-off views took no input slew. Every arc that
``write_timing_model`` wrote was indexed by load alone and fitted with the
SDC's ``BUFx4_ASAP7_75t_R`` on every input and on the clock, the constraints
were scalar, and the output transitions were the last cell's. At the top a
bank's inputs are driven by the neighbour's output wire at 63 to 93 ps, and
the top read the feedthrough chains 60 ps optimistic at SS
(``runs/flat-edges.rst``).

The calibration (``flow/views/calibrate.tcl``) now rebuilds every arc of
both levels' views as a table, from derated flat timing of the level under
its own SDC:

* Input to output by input slew (10, 40, 80 and 140 ps, a ramp at every data
  input) and load.
* Clock to output by the slew at the clock pin and load. The clock axis is
  made by driving the clock pin with ``BUFx16f_ASAP7_75t_L``,
  ``BUFx8_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R`` and ``BUFx2_ASAP7_75t_R`` in
  turn, and holds the slews that they give at the pin.
* Setup and hold by data slew and clock slew, as the sum of the change over
  each axis. Both libraries of a corner hold both kinds of constraint.
* Output transitions as the slew at the port.

Each side is timed by ``scripts/check_views.tcl``, one session a load, with
the conditions of both axes read in turn from one loaded design. Output
shifts follow the load linearly between the SDC's 5 fF and 20 fF, as
before, and a second round takes up the derate that the next level applies
to the model's delay arcs.

Clock ramps
===========

A first version drove the clock pin with ramps of 10, 25 and 50 ps. On the
release 1.1 layout its partition views passed the check with a ramp at
every input, but with the SDC's driver they were up to 4.7 ps off at SS
(``evt_w_*`` setup, ``head_w_*`` hold) and ``scan_out`` hold missed by 5.2
ps at 2 fF. The partition's clock net is resistive, and a driver sees less
than the lumped pin capacitance that the abstract gives it. With buffers on
the clock axis the same check found no port beyond 2.0 ps.

Calibration on the release 1.1 layout
=====================================

Run on the partition and top databases of the ninth clean run (725317d),
before the top was rebuilt::

  CALIBRATE cpe_bank slow data slews 10, 40, 80, 140 ps
  CALIBRATE cpe_bank slow clk slews 15.7, 29.8, 47.9, 81.2 ps from BUFx16f_ASAP7_75t_L, BUFx8_ASAP7_75t_R, BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R
  CALIBRATE cpe_bank slow largest shift 22.0 ps at {evt_w_bank[0]} hold fall_constraint, largest residual 0.1 ps at head_w_svc[124] d140_BUFx4_R 20
  CALIBRATE cpe_bank slow largest change over the data axis (offset) 24.7 ps at {ret_w_bank[0]} setup fall_constraint
  CALIBRATE cpe_bank slow largest change over the clock axis (offset) 15.0 ps at scan_in hold fall_constraint
  CALIBRATE cpe_bank fast clk slews 9.2, 14.7, 22.7, 37.3 ps from BUFx16f_ASAP7_75t_L, BUFx8_ASAP7_75t_R, BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R
  CALIBRATE cpe slow clk slews 9.5, 16.3, 21.4, 27.2 ps from BUFx16f_ASAP7_75t_L, BUFx8_ASAP7_75t_R, BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R
  CALIBRATE cpe slow reg_clk slews 11.8, 21.2, 31.1, 46.8 ps from BUFx16f_ASAP7_75t_L, BUFx8_ASAP7_75t_R, BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R
  CALIBRATE cpe slow largest change over the data axis (offset) 36.4 ps at {db_data[11]} setup fall_constraint

The check now times each port twice at every load, once with the SDC's
driver on every input and once with every data input at 100 ps and the
clock driven by ``BUFx10_ASAP7_75t_R`` (25 ps at the partition's clock pin
at SS, as from the top's tap). Both drives fall between the points of the
axes. The release 1.1 views and the new ones, on the same layout:

.. list-table::
   :header-rows: 1

   * - Level, corner, drive (SDC load)
     - Checks beyond 5 ps, 1.1 views
     - Largest difference, 1.1 views
     - Checks beyond 5 ps, new views
     - Largest difference, new views
   * - ``cpe_bank`` SS, SDC driver
     - 140
     - +7.8 ps (``evt_w_svc[4]`` setup)
     - 0
     - +2.0 ps (``evt_w_flags[1]`` hold)
   * - ``cpe_bank`` SS, 100 ps
     - 2724
     - +26.0 ps (``evt_w_svc[11]`` setup)
     - 0
     - -0.2 ps
   * - ``cpe_bank`` FF, SDC driver
     - 152
     - +8.8 ps (``evt_w_svc[4]`` setup)
     - 0
     - -1.6 ps (``rst_n`` setup)
   * - ``cpe_bank`` FF, 100 ps
     - 2588
     - +22.4 ps (``evt_w_svc[4]`` setup)
     - 0
     - -0.2 ps
   * - ``cpe`` SS and FF, both drives
     - not run
     - not run
     - 0
     - +0.8 ps (``qh_data[47]`` hold)

A check is one port's setup or hold at one edge. A difference is abstract
minus flat slack, so a positive one is optimistic.
The loads of 2 and 10 fF gave the same counts. The 1.1 check passed the 1.1
views because it read the feedthrough's setup slack at inputs that are
also captured (``evt_w_flags[0]``: 7.7 ps, the slack of ``evt_e_flags[0]``),
where the capture's is 564.0 ps. The new check reads the capture, and the
1.1 views were up to 8.8 ps optimistic there. Those inputs keep more than
500 ps of setup slack.

A copy of the new slow views with every table over data slew cut back to
its first row (``tests/cases/views_flat_slew.py``) passed at the SDC's
driver (largest difference +3.8 ps) and failed at 100 ps with 2588 checks
beyond 5 ps. The case script runs the same cut on the abstract that it
builds from the placed database and needs an ``evt_e_tag`` miss at 100 ps.
On that database, which has no clock tree, the clean abstract itself misses
at 100 ps on the ports timed from the clock, because one buffer drives the
clock net of every register, far off the clock axis.

The top on the new views
========================

The top was rebuilt on the new partition views in a development build
that kept the ninth clean run's partition (``/var/cache/khella/dev14``,
11 threads). Its whole flow, placement repair, clock tree and balance,
route repair, threshold swap and sign-off, reads the new libraries.

The first rebuild (A, a5fb9dc) passed every sign-off check but ``ir``::

  SIGNOFF FAIL cpe (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

VSS dropped 2.57% against the limit of 2.0%, at
``clkbuf_5_31_0_clk_leaf_west_regs`` in the first channel row above
``u_bank0``. Every cell on that row's VSS rail read 18 mV, and the row above
it 4.2 mV. The top's M5 straps stop at the partitions' grid halo (1 um), so
the rail of that row had 29 via stacks along the strip against 347 on the
next ones, all in the channels between the partitions. Release 1.1 also
had its worst drop on that rail (``clk_leaf_bank3_cell``, 11.9 mV), with
less logic on it. A placement blockage over the row made the global placer
diverge (GPL-0304), because it counted the blockage into each qh station
fence. The rows are now cut 1.2 um around the partitions in place of
1 um, which takes that row out (``flow/cpe/taps.tcl``, deddb69).

The rebuild with the rows cut (C) passed::

  SIGNOFF PASS cpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its setup (+5.6 ps) and hold (+8.4 ps) came out below release 1.1's. The
route repair had held 10 ps of hold, and its incremental route took 1.6 ps
(3.4 ps in A, 1.5 ps in 1.1). The threshold swap takes the paths within
5 ps of the period and left 5.6 ps. The route repair now holds 13 ps at the
top, and the swap takes the paths within 9 ps (1eecc12). The route repair
and the later stages were run again on C's detailed route (C2).

C2 passed the sign-off command at the top (``/var/cache/khella/dev14c``,
the route repair and later stages run again at 11 threads on C's detailed
route)::

  ROUTE REPAIR repaired: setup 2.2 ps, hold 13.0 ps, setup endpoints 0, hold endpoints 0, slew violations 0, capacitance violations 0
  ROUTE REPAIR after: setup -16.3 ps, hold 9.5 ps, setup endpoints 13, hold endpoints 0, slew violations 0, capacitance violations 0
  THRESHOLD SWAP pass 1, 207 cells: setup 9.3 ps, hold 9.4 ps, setup endpoints 0, hold endpoints 0
  SIGNOFF PASS cpe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare there, because that working copy has
no lock beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (725317d)
     - A
     - C
     - C2
   * - Top setup, SS
     - +6.6 ps
     - +6.5 ps
     - +5.6 ps
     - +9.3 ps
   * - Top hold, FF, func and shift
     - +9.3 ps, +9.3 ps
     - +6.6 ps, +6.6 ps
     - +8.4 ps, +8.4 ps
     - +11.1 ps, +8.8 ps
   * - Top IR drop (limit 2.0%)
     - 1.70%
     - 2.57% (fail)
     - 1.59%
     - 1.59%
   * - Top placed cells (sign-off)
     - 36,052
     - 36,215
     - 35,824
     - 36,043
   * - SLVT cells (``scripts/check_top.tcl``)
     - 302 of 35,520
     - not run
     - not run
     - 1,130 of 35,511 (3.2%)
   * - Flat setup SS, hold FF
     - +5.9 ps, +8.1 ps
     - +5.9 ps, +6.4 ps
     - not run
     - +5.9 ps, +8.1 ps
   * - Views check, partition and top
     - 1.1 check passed
     - pass, 0.7 ps (top)
     - not run
     - pass, 2.0 ps and 0.7 ps

C2's shift-mode hold is below release 1.1's by 0.5 ps, at ``scan_in[9]`` to
``u_reg_port.reg_rdata[18]/SI``, the first flop of chain 9 on ``reg_clk``.
The flow's own figure after the swap was 9.4 ps. Functional hold rose from
9.3 to 11.1 ps. The tenth clean run's record traces the shift figure
(``runs/make-signoff.rst``, tenth run).

On C2 the pin order written from the top's database equals the committed
table but for its checksum line, ``scripts/port_clock.tcl`` passed, and
``scripts/check_spares.tcl`` passed (272 spares). The port budgets from the
top's reference register give the inputs +25.9 ps (rx, qh, cr) and +28.0 ps
(db) of hold at FF, against +23.7 and +24.9 ps in 1.1.

Not run on these development builds: the partition's sign-off (its layout
is release 1.1's), the top's scan shift simulation, the reset simulation,
the port budgets from the engine-wide mean and ``signoff run --release``.
Those were run in the clean run of release 1.2.

The clean run
=============

The tenth clean run (51f836a, ``runs/make-signoff.rst``) built the same
views: every Liberty, LEF, GDS, Verilog and SDC view of the partition equals
C2's, and only the date line of the SPEF copies differs. Its calibration
printed the lines above, for example::

  CALIBRATE cpe_bank slow data slews 10, 40, 80, 140 ps
  CALIBRATE cpe_bank slow clk slews 15.7, 29.8, 47.9, 81.2 ps from BUFx16f_ASAP7_75t_L, BUFx8_ASAP7_75t_R, BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R
  CALIBRATE cpe_bank slow largest shift 22.0 ps at {evt_w_bank[0]} hold fall_constraint, largest residual 0.1 ps at head_w_svc[124] d140_BUFx4_R 20

and its views check passed at both levels with the partition within 2.0 ps
and the top within 0.7 ps at both drives, as on C2. The top rebuilt from
them has C2's final ODB and GDS.
