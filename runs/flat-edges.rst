=======================================
Flat timing against the partition views
=======================================

The top is signed off on the partition's calibrated Liberty views, and
``scripts/flat_timing.tcl`` times the chip flat with both netlists. In the
eighth clean run (e280778) the two disagreed by 11.7 ps of hold on the
partition-to-top paths at FF. We found two causes, one in flat timing and
one in the views. The first is fixed. The second is understood and stays
open in ``signoff/pending`` (row ``flat_edges``).

All figures below were taken on the databases, SPEF and views of the eighth
clean run (``/var/cache/khella/clean12``, e280778), with the scripts of
725317d.

Parasitics at the partition pins
================================

Flat timing read the top's SPEF and, under each instance path, the
partition's. OpenSTA does not join the pieces of a net at a partition pin,
so a net that crosses one kept only part of its wire. On the head-lane
feedthrough from ``u_bank1`` into ``u_bank0`` the pieces are 16.46 fF inside
``u_bank1``, 1.75 fF at the top and 0.39 fF inside ``u_bank0``. The flat
session saw 6.93 fF of wire, and its wire delay to ``u_bank0``'s buffer was
6.95 ps, where the partition alone has 13.7 ps to its own pin. Flat timing
was therefore optimistic for setup and pessimistic for hold at every
partition port.

``scripts/flat_spef.py`` now writes every net that reaches a partition pin
as one D_NET (``edges.spef``), joined at the pin, and leaves the other nets
in copies of the two extractions. Coupling is grounded, as OpenSTA does by
default. ``flat_timing.tcl`` reads the result and stops with ``FLAT ERROR``
if any driver with a load is left unannotated or partly annotated::

  flat_spef: 5183 top nets joined with 9090 partition pieces, 566 partition port nets on no top net, 23009 partition and 35268 top nets unchanged
  FLAT func fast parasitics unannotated 2804 loaded 0 partial 0

The 2804 unannotated drivers have no load (clock load cells, spare outputs,
unused SRAM read data and register write data). ``test_mode`` is a partition
port without a wire and is listed by the join.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e280778)
     - Joined (725317d)
   * - Wire on ``u_bank1/head_w_tag_18_feedthrough`` (FF)
     - 6.93 fF
     - 18.60 fF
   * - Its wire delay to ``u_bank0/feedthrough_head_w_tag_32/A`` (FF)
     - 6.95 ps
     - 16.27 ps
   * - Flat setup, func, SS
     - +5.8 ps
     - +5.8 ps
   * - Flat hold, func, FF
     - +1.6 ps
     - +8.1 ps
   * - Run time a corner (wall)
     - 2 min
     - 2 min 15 s

Flat hold at FF is now +8.1 ps, against +3.2 ps in 1.0. The 1.0 figure was
taken with the same loss at the partition pins.

The join was seen to fail on an unparsed line, a dropped port and a renamed
port node (``tests/cases/flat_spef_*.sed`` on the strip that
``tests/cases/flat_spef_strip.sh`` writes, run by ``scripts/check_cases.sh``).
A port whose wire was removed (``tests/cases/flat_spef_port_unwired.sed`` on
the partition's FF extraction) passes the join, and flat timing then stopped
with::

  FLAT func fast parasitics unannotated 2804 loaded 0 partial 8
  FLAT ERROR 0 drivers with loads unannotated and 8 partly annotated

That last case was run once by hand and is not in the case script, because
it needs a routed build.

The views at the top
====================

The edge comparison now times flat at the top's worst endpoint of each kind,
since the two worst endpoints were often different registers::

  FLAT func fast edge partition_to_top hold at u_issue.lane_word[112]$_DFF_P_/D flat 23.3 ps, top 13.3 ps, difference -10.0 ps
  FLAT func fast edge top_to_partition hold at u_bank3/rst_n flat 10.2 ps, top 9.5 ps, difference -0.7 ps
  FLAT func slow edge partition_to_top setup at u_issue.lane_word[384]$_DFF_P_/D flat 539.9 ps, top 600.6 ps, difference +60.7 ps
  FLAT func slow edge top_to_partition setup at u_bank7/evt_w_bank[0] flat 198.3 ps, top 258.7 ps, difference +60.4 ps

The top's sign-off is 10 ps pessimistic on that hold path and 60 ps
optimistic on the two setup paths. Both setup paths run through six or seven
feedthroughs and keep more than 190 ps of slack flat. We lined up each path
in two sessions, one with the views as sign-off reads them and one flat, and
found no difference in derates, clock uncertainty or reconvergence
pessimism. The differences come from the calibration
(``flow/views/calibrate.tcl``):

* The model's arcs are indexed by load only. Calibration drives each input
  with the SDC's ``BUFx4_ASAP7_75t_R``, which gives the feedthrough buffer
  about 19 ps of input slew at SS. At the top, a bank's input is driven by
  its neighbour's 80 um output wire, with 63 to 93 ps. The same
  ``BUFx12f_ASAP7_75t_SL`` at 22 fF takes 19.6 ps with 18 ps in and 28.4 ps
  with 63 ps in. Timed alone with the slews that the top delivers, the
  partition's arcs came out 8.5 to 13.0 ps a stage slower than the view.
  Summed over the stages this predicts 62.9 ps on the flags chain (59.3
  seen) and 48.4 ps on the event chain (48.4 seen).
* The clock port was calibrated with the same driver, which gives a 52 ps
  slew at the partition's first clock buffer against 24 to 28 ps from the
  top's tap. The clock-to-output arcs are 7.8 ps late at SS and 0.7 ps at FF.
* The transition tables stay as ``write_timing_model`` wrote them, at the
  internal buffer's output. The view gives 17 to 24 ps at a port where the
  partition has 39 to 92 ps, which makes the receiving register's setup
  time 8.3 ps too short at ``lane_word[384]``.

Patched copies of the two libraries, with the arcs of these three paths
shifted to the slews that the top delivers, gave 24.5 against 23.3 ps,
540.3 against 539.9 ps and 196.2 against 198.3 ps. The rest is about 0.3 ps
a stage, from fitting the shifts at 5 fF rather than at the top's loads. The
view flow was not changed. Doing so needs the input slew from the
neighbouring bank's output at each input, a clock driver like the top's tap,
and shifted transition tables, and it moves the top's build, so it needs a
clean run of its own. Until then flat timing stands for the paths across
the partition edges.

Ninth clean run
===============

In the ninth clean run (725317d), with the joined parasitics, hold at FF
agrees at both kinds of edge and setup at SS still differs by 60 ps::

  FLAT func fast edge partition_to_top hold at u_issue.lane_word[36]$_DFF_P_/D flat 12.3 ps, top 12.6 ps, difference +0.3 ps
  FLAT func fast edge top_to_partition hold at u_bank3/rst_n flat 15.1 ps, top 14.1 ps, difference -0.9 ps
  FLAT func slow edge partition_to_top setup at u_issue.lane_word[386]$_DFF_P_/D flat 535.8 ps, top 595.6 ps, difference +59.8 ps
  FLAT func slow edge top_to_partition setup at u_bank7/evt_w_bank[0] flat 205.7 ps, top 266.6 ps, difference +60.9 ps

Calibration at the top's drive
==============================

A calibration that drives the clock with ``BUFx16f_ASAP7_75t_L``, drives
each input that a neighbouring bank feeds with the flat slew at that bank's
matching output, adds input slew as a second table index (fitted from two
flat sessions 40 ps of slew apart), shifts the transition tables and fits
the inputs on their capture paths alone was tried in a separate working
copy, on the e280778 build's partition, with the views check run on it at
slow and fast (1207 ports, none beyond 5 ps, largest difference 0.7 ps).
The top was timed with the new views in a plain ``sta`` session:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flat (ps)
     - Views as built (ps)
     - Views at the top's drive (ps)
   * - FF hold ``u_issue.lane_word[112]``
     - 23.3
     - 13.3
     - 23.8
   * - SS setup ``u_issue.lane_word[384]``
     - 539.9
     - 600.7
     - 538.3
   * - SS setup ``u_bank7/evt_w_bank[0]``
     - 198.3
     - 258.7
     - 198.1
   * - FF hold ``u_bank3/rst_n``
     - 10.2
     - 9.5
     - 11.1

Over the 40 worst endpoints of each kind, 26, 26, 39 and 8 were within
1 ps of flat, against 0, 0, 11 and 3. Outliers remain at SS
(``u_bank5/evt_w_bank[0]`` -6.2 ps) and at ``u_bank0``'s west inputs at FF
(the top up to 4.4 ps optimistic, on endpoints with more than 44 ps of hold
slack). The change moves the top's build and has not been through ``make
views``, the top's flow or the sign-off command, which has not read
two-index tables from this project, so it is not in the release. It was
kept outside main (6fffcb7, on cf6ba10). Release 1.2 builds the views anew
from that start (``runs/views-slew.rst``).

The edge comparison follows a flat path through the partition pin to any
endpoint. For a pin that is both fed through and captured, that can be a
different path from the one the top's view judges there.

Forty endpoints through the same pins
=====================================

The comparison above judged one endpoint of each kind and let the flat path
run through any partition pin to it. A pin that is both fed through and
captured could then be matched with a flat path to another register than
the one that the view's arc stands for. ``FLAT_EDGES`` now takes the 40
worst endpoints of each kind from the top's ``sta.tsv`` (distinct
endpoints, by slack) and times each one flat through exactly the partition
pins of the top's own path. Setup is compared at SS and hold at FF, in both
modes, and ``scripts/signoff.sh`` runs the four steps
``flat_edges_MODE_CORNER``.

The top's paths come from a second session, ``scripts/edge_paths.tcl``,
which reads the top's final database, SPEF, libraries, SDC and analysis
settings as its sign-off does. Each endpoint is timed from the start that ``sta.tsv`` names
and must come out within 0.5 ps of the report's slack, or the run stops
with ``FLAT ERROR``. The flat path then runs:

* from the top's start point, or from every register of the partition
  instance where the top's path starts at a partition output,
* through every partition pin of the top's path, in order,
* to the top's endpoint, or to any endpoint inside the partition instance
  where the top's path ends at a partition pin, so that it never continues
  through a feedthrough.

The top may be at most 5 ps optimistic (top slack less flat slack) at every
compared endpoint. All runs were made on the ninth clean run's build
(725317d) with 4 threads, the shift rows with the clock gate copies
described under Scan shift. The views session agreed with ``sta.tsv`` to
0.00 ps at all 320 endpoints.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Kind
     - Compared
     - Largest optimism (ps)
     - Largest pessimism (ps)
     - Verdict
   * - func SS
     - partition to top
     - 40
     - +64.7 ``u_issue.lane_word[387]``
     - +34.5 ``u_issue.lane_trim_id[42]``
     - FAIL
   * - func SS
     - top to partition
     - 40
     - +98.5 ``u_bank7/ret_w_op``
     - +39.8 ``u_bank5/evt_w_bank[0]``
     - FAIL
   * - func FF
     - partition to top
     - 40
     - +0.3 ``u_issue.lane_word[34]``
     - -6.7 ``u_issue.lane_trim[1]``
     - PASS
   * - func FF
     - top to partition
     - 40
     - -0.8 ``u_bank6/rst_n``
     - -10.2 ``u_bank0/evt_w_svc[8]``
     - PASS
   * - shift SS
     - partition to top
     - 40
     - +64.7 ``u_issue.lane_word[387]``
     - -7.4 ``scan_out[0]``
     - FAIL
   * - shift SS
     - top to partition
     - 40
     - +193.1 ``u_bank7/scan_in``
     - +23.1 ``u_bank0/scan_in``
     - FAIL
   * - shift FF
     - partition to top
     - 40
     - +0.3 ``u_issue.lane_word[34]``
     - -6.7 ``u_issue.lane_trim[1]``
     - PASS
   * - shift FF
     - top to partition
     - 40
     - -0.8 ``u_bank6/rst_n``
     - -14.8 ``u_bank1/scan_in``
     - PASS

At SS every compared endpoint is optimistic at the top, by 34 to 99 ps,
which is the calibration cause above over up to seven feedthroughs. The
worst is the return op bit, which fans out inside every bank it crosses::

  FLAT func slow edge top_to_partition setup at u_bank7/ret_w_op (u_bank7/u_ports.return_op$_DFFE_PP_/D) through u_bank0/ret_w_op,u_bank0/ret_e_op,...,u_bank7/ret_w_op flat 313.1 ps, top 411.6 ps, difference +98.5 ps

At FF the top is pessimistic on every compared hold path but three, which
are 0.3 ps optimistic. The outputs of ``u_bank0`` into ``u_issue`` and the
west inputs of ``u_bank0`` are up to 10.2 ps pessimistic.

Scan shift
----------

In shift mode flat timing finds no path from ``scan_in[N]`` into the
partition, which is 8 endpoints at SS and 2 at FF, so both shift runs stop
with ``FLAT ERROR`` after comparing the rest::

  FLAT ERROR no flat setup path from scan_in[7] through u_bank7/scan_in to u_bank7/scan_in
  FLAT ERROR 8 of 80 endpoints not timed flat
  FLAT shift slow EDGES FAIL

The first flop of each chain (``u_queue.entries[37]``) is clocked through an
``ICGx2_ASAP7_75t_R``. Flat timing reads the kit's sequential libraries, in
which the gate's clock-to-output arc carries ``when : "(ENA) + (!ENA *
SE)"``. With ``scan_en`` at 1 the timer disables that arc, so the slot
registers behind every clock gate have no clock in shift mode and their
paths are unconstrained. The top's sign-off reads its own copies of these
libraries with that condition removed, and so does ``edge_paths.tcl``.

``scripts/clock_gate_library.tcl`` now writes run-time copies of the
sequential libraries without that condition, which equal the sign-off's
own copies but for blank lines, and ``flat_timing.tcl``, ``edge_paths.tcl``
and the views' mode constraints (``flow/views/constraints.tcl``) read
them. It stops if it removes other than one condition for each clock gate.
Flat shift setup at SS went from +976.5 to +457.0 ps, which is the top's
own worst shift path (``u_reg_port.address[2]`` to ``u_regs.read_data[30]``,
456.98 ps in its report). Hold stayed at +27.7 ps (SS) and +8.1 ps (FF), and
no func figure moved. Every shift endpoint is now timed flat::

  FLAT shift slow edge top_to_partition setup compared 40, largest optimism +193.1 ps at u_bank7/scan_in, largest pessimism +23.1 ps at u_bank0/scan_in
  FLAT shift fast edge top_to_partition hold compared 40, largest optimism -0.8 ps at u_bank6/rst_n, largest pessimism -14.8 ps at u_bank1/scan_in
  FLAT shift fast EDGES PASS

The mode constraints of the views took other reference registers in shift
mode with the kit's libraries than the sign-off takes. With the copies
they take the sign-off's SS choices (``u_issue.cq_data[36]`` for ``clk``
and ``u_reg_port.reg_rdata[2]`` for ``reg_clk`` at the top,
``u_queue.same_set_stored[1]`` in the partition).

Bad input
---------

``tests/cases/flat_edges_top_slack.sed`` lowers the top's hold slack at
``u_issue.lane_word[36]`` in a copy of the func FF ``sta.tsv`` by 10 ps
(12.619 to 2.619 ps). Pointed to by ``FLAT_TOP_REPORT``, it stopped the
run with exit 2::

  FLAT ERROR views slack 12.62 ps at u_issue.lane_word[36]$_DFF_P_/D, the top's report 2.62 ps
  FLAT func fast views partition_to_top hold 40 endpoints, largest difference from the top's report 10.00 ps
  FLAT ERROR the session on the partition views stopped

The case needs a routed build and was run once by hand. It is not in
``scripts/check_cases.sh``.

Run time and memory
-------------------

Each run took 3 to 3.7 min wall on 4 threads. The flat session peaks at
3.5 GB and the views session at 1.1 GB, 4.5 GB together, since the flat
session stays loaded while the views session runs.

Not checked: the ``ret_w_op`` and ``scan_in`` outliers were not traced
stage by stage, and the comparison covers setup at SS and hold at FF only.

Release 1.2 views
=================

With the views indexed by slew and load (``runs/views-slew.rst``) and the
top rebuilt on them, the same comparison was run on the development builds
A (``/var/cache/khella/dev14``) and C2 (``/var/cache/khella/dev14c``). The
views session again matched ``sta.tsv`` to 0.00 ps at every endpoint.
Largest optimism of the top against flat, over the 40 worst endpoints of
each kind:

.. list-table::
   :header-rows: 1

   * - Mode, corner, kind
     - 1.1 views (725317d)
     - A
     - C2
   * - func SS, partition to top
     - +64.7 ps
     - +3.5 ps
     - +2.0 ps (``u_issue.lane_word[385]``)
   * - func SS, top to partition
     - +98.5 ps
     - +1.7 ps
     - +1.8 ps (``u_bank7/evt_w_flags[1]``)
   * - func FF, partition to top
     - +0.3 ps
     - +1.2 ps
     - +1.4 ps (``u_issue.lane_word[134]``)
   * - func FF, top to partition
     - -0.8 ps
     - +3.0 ps
     - +2.8 ps (``u_bank0/take_w_id[3]``)
   * - shift SS, partition to top
     - +64.7 ps
     - +3.5 ps
     - **+6.2 ps** (``scan_out[5]``)
   * - shift SS, top to partition
     - +193.1 ps
     - +1.7 ps
     - +1.8 ps
   * - shift FF, partition to top
     - +0.3 ps
     - +1.2 ps
     - +1.4 ps
   * - shift FF, top to partition
     - -0.8 ps
     - +3.0 ps
     - +4.8 ps (``u_bank1/scan_in``)

The largest pessimism on C2 was -3.1 ps (func SS, ``u_bank7/take_w_id[0]``)
and -78.6 ps (shift SS, ``u_bank6/scan_in``). Func passes at both corners,
and so does shift at FF. Shift at SS fails by 1.2 ps on the path from
``u_bank5``'s last scan flop to ``scan_out[5]``, which has 6.3 ns of
slack::

  FLAT shift slow edge partition_to_top setup at scan_out[5] through u_bank5/scan_out flat 6318.2 ps, top 6324.4 ps, difference +6.2 ps
  FLAT shift fast edge top_to_partition hold at u_bank1/scan_in (u_bank1/u_queue.entries[37]$_DFFE_PP_/SI) through u_bank1/scan_in flat 92.8 ps, top 97.6 ps, difference +4.8 ps

Both outliers are scan ports, which are used only in shift mode, while the
views are fitted and checked in functional mode. The mode alone does not
explain it. At the partition alone in shift mode, with the SDC's driver and
load, ``scan_out`` read 6606.10 ps of setup slack flat and 6606.11 ps on the
C2 views.

The scan_out outlier
--------------------

We timed the path to ``scan_out[5]`` at SS in shift mode on C2 twice, in
the top's sign-off session on the views and in the flat session
(``report_checks -to scan_out[5]``). The clock reaches ``u_bank5/clk`` at
405.0 ps in both. The two reports part on the net from the partition's
``scan_out_buffer`` (``BUFx4f_ASAP7_75t_SL``, inside the partition) to the
top's ``place4888`` (``BUFx3_ASAP7_75t_L``), one wire of 20.4 fF whose far end
lies 37.5 ps of wire delay from the driver::

  top, views   u_bank5/scan_out    arrival 741.72  slew  71.93
               place4888/A         arrival 764.83  slew  98.02  (wire 23.12)
               place4888/Y         arrival 812.07               (cell 47.24)
  flat         scan_out_buffer/Y   arrival 729.83  slew  51.71
               place4888/A         arrival 767.32  slew 121.78  (wire 37.48)
               place4888/Y         arrival 818.16               (cell 50.84)

The views give the slew at the pin as if the whole load sat there, and the
top degrades that slew over its own wire only. Flat timing degrades the
driver's slew over the whole wire, which gives 23.8 ps more slew at
``place4888``. That costs 2.5 ps of wire delay and 3.6 ps in the buffer,
and the rest of the path agrees within 0.1 ps. Every bank's ``scan_out``
leaves the partition on the same internal wire, and ``u_bank5``'s top piece carries
the most wire (16.6 fF in the top's SS extraction, against 0.3 to 11.5 fF
on the other banks). The views cannot carry the
partition's wire, so the fix belongs at the top: a buffer next to the pin
keeps the wire beyond the pin short.

We tried that on a copy of C2's final database with
``scripts/scan_out_buffers.tcl`` (4 threads, not part of make). It puts a
``BUFx6f_ASAP7_75t_L`` on each bank's ``scan_out`` net at the pin, legalizes
the eight cells with every other cell locked, routes the changed nets
incrementally and places fill again. Its detailed route took 31 minutes
and ended with no violation. ``signoff run --only slack`` on the result
passed (39 items, setup +9.5 ps, hold +8.8 ps), and the edge comparison in
shift mode then read:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - C2
     - C2 with the buffers
   * - ``scan_out[5]``, top against flat
     - +6.2 ps
     - -0.2 ps
   * - every other ``scan_out``
     - -0.3 to +1.3 ps
     - -0.2 ps
   * - shift SS, largest optimism
     - +6.2 ps
     - +2.0 ps (``u_issue.lane_word[385]``), PASS
   * - shift FF, largest optimism
     - +4.8 ps (``u_bank1/scan_in``)
     - +4.8 ps (``u_bank1/scan_in``), PASS

The buffers change the top's layout, and they were found while the clean
run of release 1.2 was already under way, so 1.2 does not have them and
``flat_edges`` stays in ``signoff/pending`` for it.

We then tried to place the buffers inside the top's route repair, ahead of
its repair, on a copy of the tenth run's build
(``/var/cache/khella/dev15``). Neither form ran:

* ``insert_buffer`` in the flow's session stopped with signal 8 inside the
  legalizer (``dpl::Opendp::pointOffMacro`` from
  ``rsz::Resizer::insertBufferPostProcess``), although the same command ran
  in the script's own session.
* Cells made and connected in the database stopped ``repair_design`` with
  ``[ERROR EST-0104] inconsistent parasitics state``.

So the buffers are not in the flow yet. A stage of their own on the routed
database, as the trial script is, ran clean. The top's ``scan_in``
nets have the same shape on the input side. There the views are
pessimistic at SS (up to -78.6 ps at ``u_bank6/scan_in``, whose top net
carries 121 fF) and +4.8 ps optimistic at FF at ``u_bank1/scan_in``, inside
the bound.

In that shift session the flat side left ``scan_in`` untimed, because
``scripts/check_views.tcl`` reads the kit's sequential libraries with the
clock gates' scan enable condition. It times functional mode only, where
the condition does not disable the arc.
