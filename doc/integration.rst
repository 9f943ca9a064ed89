===========
Integration
===========

The chip places ``cpe`` as one hard block, once for each of its two ports.
The block is a strip of 854.064 x 108.000 um that lies between the transmit
scheduler to the north and the context cache to the south. Its west end
faces the receive path, the host doorbells and the register bus. Inside,
the top logic fills the west end and the eight partitions stand in one row
east of it, under a north channel that carries the clock trunk. The chip
supplies one core clock pin, the register clock, two resets, the test pins
and a bump map on M9, and reaches every signal pin from outside the
outline.

Unless a figure names another run, the layout figures below come from the
final databases and sign-off outputs of the ``make signoff`` run of c577842
(run record *make signoff from a clean checkout*, seventh run), which is
release 1.0. In that run both levels passed sign-off. The pin orders and
port budgets in this folder are from the same build. The README lists what
is closed and open.

Placement and pins
==================

The block must be placed in R0. A mirror or rotation would move the queue
heads away from the scheduler's port in the north-east, or the cache links
away from the cache's west end.

.. list-table::
   :header-rows: 1
   :widths: 12 36 8 24 20

   * - Edge
     - Pins
     - Layer
     - Span (um from the lower-left corner)
     - Neighbour
   * - west
     - 208: ``rx_*``, ``db_*``, ``reg_*``, ``rst_n``, ``scan_*``,
       ``test_mode``
     - M4
     - y 1.020 to 107.004
     - receive path, host, register bus, test controller
   * - north
     - 50: ``qh_*``
     - M5
     - x 640.572 to 853.068
     - transmit scheduler
   * - north
     - 1: ``clk``
     - M5
     - x 472.140
     - chip clock tree
   * - south
     - 108: ``cq_*``, ``cr_*``
     - M5
     - x 1.020 to 91.404
     - context cache
   * - east
     - none
     -
     -
     -

The position of every pin is in the *cpe pin order*, which ``make
pin-orders`` writes from the final database. Port budgets, drive and load
are specified in the interface specification, section Port timing, and the
measured slack of each port group stands in *Port budgets against measured
slack*.

Inside the outline the top logic takes x up to about 92 um at full height.
The partitions (83.322 x 96.120 um each, in R0) start at x = 102.384 um with
10.422 um channels between them and east of ``u_bank7``. The north channel
above them is 8.07 um tall.

Clocks
======

``clk`` enters on the north edge above the middle of the partition row. From
there a balanced trunk in the north channel branches to the halves and
quarters and ends in one tap over the ``clk`` pin of each partition. A west
branch of matched delay feeds the top logic. The qh registers stand at the
qh pins and hang on the leaves beside the taps of the eastern partitions.
``reg_clk`` enters on the west edge at y = 44.028 um and feeds only the
register port side. The two clocks are asynchronous, so the chip defines no
phase relation between them.

The port budgets count from the engine's reference clock, the mean clock
arrival over the top logic's own registers, which sign-off names by the
register nearest it (interface, section Port timing). In the build of
c577842 (release 1.0) that is ``u_issue.lane_word[215]`` at 543.4 ps at SS
and ``u_issue.gen_lane[5].u_lane.entry_word[2][8]`` at 369.8 ps at FF after
the ``clk`` pin. In the build of release 1.1 (725317d) it is
``u_issue.cq_data[36]`` at 542.2 ps and
``u_issue.gen_lane[7].u_lane.entry_id[2][5]`` at 367.7 ps. The mean over
every register of the engine, the partitions' included, stands earlier (by
12.6 ps at FF in the 1.0 build), and from 1.1 on the inputs meet hold under
either reference. In the register port ECO's database of 14d3a14, routed on
the build of the eleventh ``make signoff`` (run record *Register port ECO,
second repair*, Mended ECO, routed), it is
``u_issue.gen_lane[1].u_lane.entry_word[0][46]`` at 556.6 ps at SS and
``u_issue.lane_word[246]`` at 378.9 ps at FF, and the mean over every
register stands 17.1 ps earlier at FF. The chip must clock the flops that talk to the engine
about one insertion delay after the edge at the engine's ``clk`` pin, or
budget the difference on its side. The table gives the insertion delay from
each clock pin to the registers that capture the inputs and launch the
outputs of each interface, midway between early and late arrival, from
``scripts/port_clock.tcl`` on the flat netlists and SPEF of both levels.
"All links" is rx, db, qh, cq, cr and the register port together, and
"every sink" is every flop and SRAM clock pin of the flat design.

.. list-table:: Clock insertion delay at the port registers (ps), register port ECO of 14d3a14 on the eleventh make signoff build
   :header-rows: 1

   * - Interface
     - Clock
     - Registers
     - SS min
     - SS max
     - SS mean
     - SS skew
     - FF min
     - FF max
     - FF mean
     - FF skew
   * - rx
     - ``clk``
     - 51
     - 558.0
     - 560.1
     - 559.0
     - 2.1
     - 380.4
     - 382.7
     - 381.5
     - 2.3
   * - db
     - ``clk``
     - 51
     - 557.5
     - 560.5
     - 559.2
     - 3.0
     - 379.9
     - 383.1
     - 381.7
     - 3.3
   * - qh
     - ``clk``
     - 50
     - 532.4
     - 559.8
     - 541.9
     - 27.3
     - 336.9
     - 354.8
     - 342.9
     - 17.9
   * - cq
     - ``clk``
     - 64
     - 555.8
     - 559.5
     - 557.9
     - 3.6
     - 378.8
     - 382.6
     - 381.0
     - 3.8
   * - cr
     - ``clk``
     - 37
     - 557.5
     - 560.6
     - 558.9
     - 3.1
     - 380.0
     - 382.8
     - 381.6
     - 2.9
   * - register port
     - ``reg_clk``
     - 86
     - 143.7
     - 151.9
     - 147.6
     - 8.3
     - 83.4
     - 95.0
     - 90.0
     - 11.6
   * - ``rst_n`` synchronizer
     - ``clk``
     - 2
     - 559.9
     - 559.9
     - 559.9
     - 0.0
     - 382.1
     - 382.1
     - 382.1
     - 0.0
   * - ``rst_n`` synchronizer, register port copy
     - ``reg_clk``
     - 2
     - 144.2
     - 144.2
     - 144.2
     - 0.0
     - 87.8
     - 87.8
     - 87.8
     - 0.0
   * - ``reg_rst_n`` synchronizer
     - ``reg_clk``
     - 2
     - 145.4
     - 145.5
     - 145.5
     - 0.0
     - 89.1
     - 89.2
     - 89.2
     - 0.0
   * - scan chain ends
     - ``clk``
     - 18
     - 529.0
     - 563.8
     - 549.8
     - 34.8
     - 347.5
     - 380.9
     - 358.8
     - 33.4
   * - scan chain ends
     - ``reg_clk``
     - 2
     - 150.4
     - 151.8
     - 151.1
     - 1.4
     - 93.4
     - 94.8
     - 94.1
     - 1.5
   * - all links
     - ``clk``
     - 253
     - 532.4
     - 560.6
     - 555.4
     - 28.1
     - 336.9
     - 383.1
     - 373.8
     - 46.3
   * - all links
     - ``reg_clk``
     - 86
     - 143.7
     - 151.9
     - 147.6
     - 8.3
     - 83.4
     - 95.0
     - 90.0
     - 11.6
   * - every sink
     - ``clk``
     - 29140
     - 513.2
     - 576.9
     - 553.0
     - 63.7
     - 336.9
     - 389.2
     - 361.8
     - 52.3
   * - every sink
     - ``reg_clk``
     - 95
     - 143.7
     - 151.9
     - 147.4
     - 8.3
     - 83.4
     - 95.0
     - 89.9
     - 11.6

The west and south links agree within 2 ps at both corners. On average the
qh registers see the clock 17.1 ps earlier than the rx registers at SS and
38.6 ps earlier at FF, so the scheduler's side of the qh link should be
balanced to the qh row and not to the west links. On the same database the
sign-off command held every port register to within 5% of the period of the
top's mean clock arrival, with a worst port skew of 42.0 ps at FF in the
functional mode.

Register port
=============

The register port works on ``reg_clk`` alone, with budgets of 4 ns each way.
The host raises ``reg_req`` with address, write flag and data and holds
them until ``reg_ack`` rises (the four-phase handshake of the interface
specification, section Registers). Inside, the request and the acknowledge
each cross through a two-flop synchronizer, and ``reg_rdata`` crosses as
data qualified by the acknowledge. ``reg_ack`` alone samples the core
reset, which reaches the register side asynchronously through a copy of the
core reset synchronizer on ``reg_clk``. An access completes at the edge at
which ``reg_ack`` rises. Otherwise it stays pending, and the core serves it
again after the reset, so no access is acknowledged with a result that the
reset undoes. The request to the core falls one edge after ``reg_ack``
rises, and ``reg_rdata`` shows the read data register while ``reg_ack`` is
high and a held copy of it otherwise. The engine's own SDC bounds these
crossings to one core period and keeps them out of hold checks, so the chip
needs no exception of its own beyond treating ``clk`` and ``reg_clk`` as
asynchronous.

Power
=====

The top grid stands over the whole strip and lands on the M6 supply pins of
every partition. Its M9 straps are the supply pins of the abstract.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width
     - Pitch of a VDD and VSS pair
   * - M7
     - north-south
     - 0.544 um
     - 5.4 um
   * - M8
     - east-west
     - 1.6 um
     - 5.4 um
   * - M9
     - north-south
     - 2.0 um
     - 10.8 um

The chip feeds the grid through the planned bump map on M9, which
``flow/cpe/bumps.tcl`` derives from the floorplan and which the sign-off
configuration of ``cpe`` uses as its supply points.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bumps
     - 40 pads of 16 um, 20 VDD and 20 VSS
   * - Rows
     - y = 27.0 and 81.0 um (a quarter and three quarters of the height)
   * - Columns
     - 20, from x = 8.428 um every 43.2 um, each centred between a VDD and a
       VSS strap of M9
   * - Nets
     - VDD and VSS alternate along each row and between the rows, VDD at
       the lower-left
   * - Feed points
     - every M9 strap of its net that a pad covers, at three points, 117 for
       VDD and 120 for VSS

The engine draws 238.9 mW at the sign-off workload (TT). The top's run
counts each partition at the 28.04 mW of the partition's own run, whose
workload (the partition bench's ``traffic`` run) toggles every bus bit at
random, so the figure is above what the engine's own workload alone gives
(24.2 mW a partition with the top bench's workload, run record *Partition
bench, SRAM reads and mutants*).

Static IR drop is shared out as 1.0% within a partition and 2.0% at the
top, 3% in all, with ideal supplies at the feed points and 1.5 mW for each
SRAM. The drop of the chip's package and bumps comes on top of it. A
partition's drop adds to the top's drop at its supply pins, so we add the
two levels' worst figures.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Partition (limit 1.0%)
     - Top (limit 2.0%)
     - Sum (limit 3%)
   * - make signoff of 7db20c2, with the first grid (M8 and M9 pairs every
       21.6 um, 60 feed points a net)
     - VDD 0.37%, VSS 0.63%
     - VDD 3.71%, VSS 4.44%
     - VDD 4.08%, VSS 5.06%
   * - route repair runs with the grid above (run record *Repair margins and
       route repair, both levels*)
     - 0.51%
     - 1.46%
     - 1.97%
   * - make signoff of e2b8eb1, the present grid, partitions at 28.05 mW
     - 0.68%
     - 1.58%
     - 2.26%
   * - make signoff of bd9ec3b, partitions at 28.04 mW
     - not computed: the supply pins of the 566 crossing buffers were on no
       net (fixed in 42100dc); 0.70% in the trial build of the crossing ECO
     - 1.58%
     - 2.28% with the trial's partition figure
   * - make signoff of a1b6435, partitions at 28.04 mW
     - VDD 0.65%, VSS 0.70%
     - VDD 1.55%, VSS 1.58%
     - VDD 2.20%, VSS 2.28%
   * - make signoff of 685511d, partitions at 28.04 mW
     - VDD 0.65%, VSS 0.70%
     - VDD 1.55%, VSS 1.58%
     - VDD 2.20%, VSS 2.28%
   * - make signoff of c577842 (release 1.0), partitions at 28.04 mW
     - VDD 0.65%, VSS 0.70%
     - VDD 1.55%, VSS 1.58%
     - VDD 2.20%, VSS 2.28%

Routing layers
==============

The partitions route signals on M1 to M6 and the top on M1 to M7, and M8
and M9 carry the grid. The abstract is written with every used layer
blocked, so it obstructs M1 to M9 over the whole outline. The chip can
therefore route no signal across the engine and reaches its pins from
outside the edges. Only the Pad layer above M9 is left to the chip, for the
bumps and their connections.

Views
=====

``make views`` writes the hand-off views of both levels from their final
databases into ``build/views/cpe/`` and ``build/views/cpe_bank/``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File (``cpe``, and the same for ``cpe_bank``)
     - Use
   * - ``cpe.gds``
     - Full layout with the partitions, for the chip's GDS, DRC and LVS. The
       ``fakeregfile_128x64`` cells are empty, because the kit has no layout
       for them.
   * - ``cpe.lef``
     - Abstract for floorplanning, placement and routing
   * - ``cpe_slow.lib``, ``cpe_typical.lib``, ``cpe_fast.lib``
     - Timing abstracts at SS, TT and FF for setup, read as the maximum
       library (see below)
   * - ``cpe_slow_min.lib``, ``cpe_typical_min.lib``, ``cpe_fast_min.lib``
     - The same for hold, read as the minimum library
   * - ``cpe.v``
     - Netlist without fill, tap and decap cells, for timing and simulation
   * - ``cpe_physical.v``
     - Netlist with every cell and supply connection, for LVS
   * - ``cpe_slow.spef``, ``cpe_typical.spef``, ``cpe_fast.spef``
     - Parasitics. The kit has one extraction model, so the three files are
       the same.
   * - ``cpe_func.sdc``, ``cpe_shift.sdc``
     - Constraints of each mode, with each port budget naming its reference
       register

Each Liberty abstract is built from the derated flat timing of its level
(``flow/views/calibrate.tcl``), since ``write_timing_model`` ignores the
derates, keeps one table an arc, indexes every arc by load alone and gives
the slew of the last cell rather than the slew at the port. Read
``NAME_CORNER.lib`` as the maximum library and ``NAME_CORNER_min.lib`` as the
minimum one (``read_liberty -max`` and ``-min``). Both hold setup and hold
constraints, and a single library of a corner can stand alone.

Every arc is a table, as in a characterized cell:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Arc
     - First index
     - Second index
   * - Input to output (feedthroughs)
     - Input slew: 10, 40, 80 and 140 ps
     - Output load, the tool's seven points
   * - Clock to output
     - Clock slew at the clock pin
     - Output load
   * - Setup and hold
     - Data slew: 10, 40, 80 and 140 ps
     - Clock slew at the clock pin
   * - Output transition
     - As the arc's delay
     - As the arc's delay

The data axis runs from the SDC driver's slew (10 to 25 ps) past the 63 to
93 ps that a bank's input gets from its neighbour's output wire inside the
engine. Each point is timed flat with every data input driven by a ramp of
that slew. The clock pin is driven by four buffers of the kit in turn
(``BUFx16f_ASAP7_75t_L``, ``BUFx8_ASAP7_75t_R``, the SDC's
``BUFx4_ASAP7_75t_R`` and ``BUFx2_ASAP7_75t_R``), and the clock axis holds
the slews that they give at the pin's capacitance (15.7 to 81.2 ps at SS,
9.2 to 37.3 ps at FF for ``cpe_bank``). Buffers are used rather than
ramps, because the partition's clock net is resistive and a driver sees
less of it than the lumped pin capacitance, which a ramp at the pin leaves
out (up to 4.7 ps of port slack at SS with the SDC's driver). The top's clock
tap gives 24 to 28 ps at a partition's clock pin at SS, inside the axis. A
constraint is the sum of its change over each axis, because the data and
clock paths of an input meet only at the capturing register. Output tables
follow the load linearly between fits at the SDC's 5 fF and at 20 fF.

The views hold within the axes and at loads from 2 to 20 fF. Outside them
Liberty extrapolates linearly. They leave out:

* The clock tree paths (``min_clock_tree_path``, ``max_clock_tree_path``),
  which stay scalar at the tool's ideal clock edge. The top's clock balance
  reads them as the partition's insertion delay.
* Arcs of one output from several inputs, or from an input and the clock,
  which share the shift of the output's worst path.
* Coupling between ports and any change of derate with the path's depth,
  since every figure is timed with the SDC's flat derates.
* Wire beyond an output pin. Each output is fitted with its load lumped at
  the pin, and the transition table gives the slew there. A long top wire
  before the first load then reads less slew at that load than flat timing,
  because the partition's own wire to the pin is not in the view. At the
  top, ``scan_out[5]`` (20.4 fF from the partition's buffer to the top's
  first buffer) came out 6.2 ps optimistic in shift mode at SS, with 6.3 ns
  of slack. A top buffer next to the pin removes the error
  (``runs/flat-edges.rst``, The scan_out outlier).
* Shift mode. The views are fitted and checked in functional mode. The
  partition's ``scan_out`` alone agrees with flat timing within 0.03 ps in
  shift mode.
* A data driver's shielding by the input wire, which the clock axis takes
  in. With the SDC's driver on every input the views stay within 2 ps of
  flat timing.

``scripts/check_views.tcl`` (``make views-check``) times every port of each
level flat and on its abstract at SS and FF, at the SDC's load and at 2 and
10 fF, once with the SDC's driver on every input and once with every data
input at 100 ps and the clock driven by ``BUFx10_ASAP7_75t_R`` (25 ps at
SS). It fails if any port differs by more than 5 ps. The run that gives the
current figures is named in the README.

Chip timing across the partition edges can also be run flat, with
``cpe.v`` and ``cpe_bank.v`` linked together. Each net that crosses a
partition pin must then be one parasitic network, because OpenSTA does not
join a top SPEF to a partition SPEF read with ``-path``.
``scripts/flat_spef.py`` writes the joined files, and
``scripts/flat_timing.tcl`` reads them for the engine alone.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer at the west end. ``rst_n`` also has a second one on
``reg_clk``, through which the register port sees the core reset. Every other register takes a
synchronous reset, so each clock must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Minimum low
     - Notes
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The core leaves reset in one cycle, then every bank sweeps its
       directory. Ready outputs rise within 150 ``clk`` cycles of the
       release. A register access pending during the reset is served after
       it, with the new state.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Resets the register port side only. Traffic and the core registers
       are left as they were.

The lengths are derived in the interface specification, section Reset. The
cache must take a low ``cr_ready`` as a restart request (interface
specification, section Cache-side rules), which also covers a reset of the
engine alone. Either reset may come from any clock domain, because the path
from each pin to its synchronizer is bounded to one period of its clock and
has no hold check.
When ``test_mode`` is 1 every reset synchronizer passes its pin straight through,
and the tester drives the resets. The register port's copy of the core
reset is the exception. It feeds no reset pin, and it must still wait for
the core's acknowledge from before the reset to clear.

Scan
====

Every flop except the six flops of the three reset synchronizers is a scan flop. The chains
shift with ``scan_en`` at 1 and ``test_mode`` at 1, with every clock at
100 MHz. ``scan_en`` also opens every clock gate. Scan ports are timed to
3 ns in shift mode. The counts below come from the Verilator shift
simulation (``scripts/scan_shift.sh``) on the final databases of the c577842
run, which passed 5,378 bits through each of the ten chains, but for chain
9. The register port ECO splices a held flop behind each of the 32 read
data flops there, which makes 89. A shift simulation of chain 9 alone on the
mended ECO's database, routed on the build of the eleventh ``make signoff``,
passed 289 bits through its 89 flops (run record *Register port ECO,
second repair*, Mended ECO, routed).

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in`` and ``scan_out`` bit)
     - Flops
     - Shift clock
     - Output
   * - 0 to 7, one in each partition ``u_bank0`` to ``u_bank7``
     - 2,974 each
     - ``clk``
     - as shifted in
   * - 8, top logic on ``clk``
     - 5,178
     - ``clk``
     - as shifted in
   * - 9, register port side
     - 89
     - ``reg_clk``
     - inverted

Each scan flop drives the next from its inverting output, so a chain with an
odd number of flops (chain 9) returns the complement of what was shifted in.
A full load takes 5,178 shift cycles, set by chain 8.
