===================
Implementation plan
===================

``cpe`` is built as top logic at the west end of an 8:1 strip and eight
copies of one hardened partition, ``cpe_bank``, placed in a row as
``u_bank0`` (west) to ``u_bank7`` (east). Events go east to the banks on one
bus, and the banks' requests come back west on eight lanes to the top, which
issues them to the cache on the south edge. The queue heads from the
scheduler enter at the north edge in the east quarter and reach the west end
through a channel above the partitions. The ports and their rules are
specified in the interface document.

.. list-table::
   :header-rows: 1

   * - Item
     - Name or value
   * - Top level
     - ``cpe``
   * - Partition
     - ``cpe_bank``, instances ``u_bank0`` to ``u_bank7``
   * - Clocks
     - ``clk`` and ``reg_clk``, asynchronous to each other
   * - Resets
     - ``rst_n`` and ``reg_rst_n``, active low
   * - Modes
     - ``func`` and ``shift``
   * - Request queue depth
     - ``QUEUE_DEPTH`` = 32 entries a bank (16 to 48 accepted)
   * - SRAM
     - ``fakeregfile_128x64``, 1R1W, 128 x 64 bits, three a bank
   * - Package
     - ``cpe_pkg`` holds widths, codes, the hash and its inverse

Top logic
=========

The top logic is one pipeline from the ports to the event bus, a return path,
and the issue stage that collects the bank lanes.

* Port registers. rx and db have a register and skid buffer at the west pins.
  qh has one register stage at the qh pins, one cycle of bus west along the
  north channel, and a skid buffer at the west end that covers the two-cycle
  ready loop, so qh also sustains one event a cycle.
* Merge. Round-robin over rx, db and qh, starting after the last winner, one
  event a cycle.
* Lookahead window. The ``ctx_id`` entries, oldest out, are compared in
  parallel, each with a 5-bit age that counts ticks of a free-running 4-bit
  prescaler and saturates at 31. An entry matches while its age is below
  ``CTRL.window_life``.
* Hash and dispatch. The hash is an XOR network of one cycle. Dispatch holds
  an event credit count for each bank, at most the depth of the bank's event
  FIFO, and sends an event only to
  a bank with a credit. Otherwise it stalls, and every event behind waits.
  Each count starts at 0 and the banks return their credits when their sweep
  ends.
* Return path. ``cr`` port register, hash of ``ctx_id`` for the tag, return
  bus register. One return a cycle, never stalled.
* Lane buffers. One buffer of ``LANE_DEPTH`` words for each bank lane,
  holding the queue entries that the bank has shown, in queue order.
* Select. A tournament over the eight buffer fronts picks the earliest. The
  winner is popped into the select register, and its take (one-hot bank and
  id) is loaded into the take register at the same edge. While the select
  register waits for a prefetch credit, nothing else is popped.
* Issue. When a credit is held, the selected word is restored to ``ctx_id`` by
  the inverse hash and registered onto ``cq``.
* Prefetch credit counter, 0 to 64.
* Status lanes. Event credits go to the dispatch counts and outcome codes to
  the counters.
* Register block. Core-domain registers reached from ``reg_clk`` through the
  four-phase handshake. The request and the acknowledge each cross through a
  two-flop synchronizer, and ``reg_rdata`` crosses as data qualified by the
  acknowledge. A copy of the core reset synchronizer on ``reg_clk`` tells the
  register side that the core is in reset from the moment ``rst_n`` falls,
  with its test-mode bypass off. Only ``reg_ack`` samples it, so an access
  completes at the edge at which ``reg_ack`` rises or stays pending, and the
  core serves it again after the reset. The request falls one edge after
  ``reg_ack`` rises, and ``reg_rdata`` is selected by ``reg_ack`` between the
  read data register and a held copy of what it showed.

Bank
====

Each bank is a four-stage pipeline around its three SRAMs and its request
queue.

* B0. Registers for the event, return and take buses. The event and return
  registers load when bit 0 of their one-hot bank field is set, and the take
  register loads every cycle. Events go into the event FIFO, which is
  bypassed when empty.
* B1. Select a return before an event. An event is popped only when the
  queue count plus the event in B2 and the request in B3 is below
  ``QUEUE_DEPTH``, so an allocated way never loses its request. The event in
  B2 counts whether or not it will make a request. The set address goes to all three
  SRAMs.
* B2. Read-modify-write in the cycle after the read. Eight-way compare,
  classify, victim choice, pin count and used bit update, write back, and
  the request and outcome code. When the previous access was to the same
  set, its result replaces the SRAM data, because the SRAM returns unknown
  data for a row written in the same cycle.
* B3. Sorted insert into the queue of ``QUEUE_DEPTH`` entries (id, kind, way,
  set, tag, svc_time, flags). For slot *i*, *ahead[i]* is 1 when the slot is
  empty or the new request is strictly earlier than its entry, and
  *blocked[i]* is 1 when some entry at *i* or later is a prefetch of the same
  set. The request goes into the first slot with *ahead* and not *blocked*,
  and only the slots from there shift. A non-transitive compare near the wrap
  can then misorder, but never drop or repeat an entry.
* Ids. Each entry takes a 6-bit id from a free list of ``QUEUE_DEPTH`` + 8
  ids, reused in FIFO order. After reset the free list holds ids 0 to
  ``QUEUE_DEPTH`` + 7 in ascending order.
* Take. A take for this bank removes the entry with its id, wherever it
  stands, and frees the id. When a take and an insert fall in one cycle, the
  removal goes first.
* Status lane. A credit bit for each event popped from the FIFO, and an
  outcome code (0 none, 1 no free way, 2 pin count at maximum, 3 fill
  mismatch, 4 release mismatch, 5 in-flight hit).
* Reset sweep. For 128 cycles after reset the bank writes every set invalid
  with zero pin counts and used bits, takes no event or return, and then
  returns its 8 event credits, one a cycle.

Directory layout
----------------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Contents of the row for one set
   * - 0
     - Ways 0 to 3, way *w* at bits [16(*w* mod 4)+15 : 16(*w* mod 4)]
   * - 1
     - Ways 4 to 7, placed in the same way
   * - 2
     - Pin count of way *w* at [6\ *w*\ +5 : 6\ *w*], used bits at [55:48],
       [63:56] zero

A way is ``{tag[13:0], state[1:0]}`` with state 0 invalid, 1 in flight and
2 resident. State 3 is never written and reads as invalid.

The SRAM is instantiated behind a wrapper and simulated with the project's
own model, which has the Liberty pin names, overwrites under the bit mask,
and returns unknown data for a read of a row written in the same cycle. The
kit's model uses other pin names and ORs each write into the row.

Heads, takes and placement
--------------------------

A bank sends each queue entry to the top once, on its head lane, and keeps it
until its take arrives. Every entry carries a shown flag, which moves with it
when the queue shifts. The top keeps the entries it has been shown and not yet
taken in its lane buffer, in queue order.

The take bus is registered in B0 like the other buses. Each take pin drives
its feedthrough buffer and one flop, with no reset or enable in front of it,
and the bank reads only the registered copy. A take therefore reaches the bank
two cycles after its pop, and the top keeps what the bank cannot know yet.

The head lanes are registered at the top as they leave ``u_bank0``, before
the lane buffers. The words of ``u_bank7`` arrive there after seven
feedthroughs, at about 560 ps in the placed top, and the id compares and the
insert took another 600 ps (-102.5 ps of slack), so the lane buffer works
from the lane register instead. This costs one cycle of latency and one more
kept entry.

* Each cycle the bank sends the first entry that is not shown, if the top has
  room for it. The bank counts its shown entries less the one whose take is
  in its take register, and there is room while the count is below
  ``LANE_DEPTH``. The count still includes the entries popped in the last
  three cycles, so when the word is placed the top may hold up to three
  fewer.
* A word that has shown entries behind it in the queue is sent with
  ``trim`` set. Its ``trim_id`` names the nearest shown entry ahead of it,
  passing over the entry in the take register, and the top puts the word
  directly behind the named entry. When there is no such entry, the word
  names itself and goes to the front.
* A word without ``trim`` goes behind every buffered entry.

Only one take a cycle reaches a bank, so the bank looks at two candidates.
It names the shown entry directly ahead of the word, or the one ahead of that
when the first is in the take register.

We follow a word that the bank chooses in cycle *x*. It is on the lane in
*x* + 1, in the lane register in *x* + 2, and the top places it at the end
of *x* + 2.

* Entries popped at *x* - 3 or earlier have left the queue, and the one
  popped at *x* - 2 is in the take register and is passed over.
* Entries popped at *x* - 1, *x* and *x* + 1 can still be named. The top
  keeps all three, for each lane, as the oldest, the older and the recent
  popped entry.
* The entry popped at *x* + 2 is the front while the word is placed, and a
  word that names it becomes the new front.

For each kept entry the top records how many live entries lie ahead of it in
queue order (0 or 1 for the recent one, 0 to 2 for the older one, 0 to 3 for
the oldest one), and for each pair of kept entries which of the two comes
first. That order never changes once the entries have left the buffer. A word
that names a kept entry goes to that place, which is the front or the place
behind the front, behind queue rank 0 or behind queue rank 1. At the end of
every cycle:

* The popped front becomes the recent entry, with one live entry ahead of it
  when the word of that cycle went in front and none otherwise. It comes
  before each other kept entry that had a live entry ahead of it, because
  that entry was the front that was popped.
* The recent entry becomes the older one and the older entry the oldest. Each
  count gains the word of that cycle when the word went ahead of the entry,
  and loses the front when the front was ahead of it and was popped.

A word goes ahead of a kept entry when it names no held or kept entry, when
it names a held entry that is ahead of the kept entry (the front, or queue
rank 0 for the older entry with two ahead of it), or when it names another
kept entry that comes first.

When the count is at ``LANE_DEPTH`` and a new entry is due ahead of shown
ones, the bank sends it anyway and clears the shown flag of its last shown
entry in the same cycle, so that entry is sent again later. The top can work
out the count that the bank used, so no answer from the top is needed.

* At its choice in cycle *x*, the bank counts every word sent up to *x* - 1,
  less the words it took back and the entries popped up to *x* - 2.
* When the word is placed at *x* + 2, the top holds every word sent up to
  *x* - 1, less the words it dropped and the entries popped up to *x* + 1.
* Drops and withdrawals pair up, so the bank's count is the number of
  buffered entries plus the pops of *x* - 1, *x* and *x* + 1.

A word with ``trim`` that arrives at that full count makes the top drop its
last entry in queue order (its tail). That entry is the bank's last shown one. Had it been popped in
the last four cycles, every other counted entry would lie ahead of it and
have been placed in the pop cycle or later, which allows at most four, fewer
than ``LANE_DEPTH``. The top holds no more than the bank counts, so the buffer
never overflows.

The lane buffer is a front register and a circular queue of ``LANE_DEPTH`` - 1
entries. A word put in front pushes the old front into queue rank 0. A word
put at queue rank *k* moves the entries from rank *k* on back by one slot.
The id compares against the six buffered entries and the three kept entries,
and the slot moves, all work from the lane inputs and registers. The pop
still only chooses between holding the front and taking queue rank 0 (or the
new word when it goes to rank 0).

The lane buffer is always an in-order subsequence of the bank queue, and it
holds every shown entry that has not been taken. We argue this over the
words in the order they arrive.

* Entries of one bank never change their relative order, since the queue
  only inserts and removes.
* A word without ``trim`` has no shown entry behind it, so every buffered
  entry is ahead of it.
* A word with ``trim`` names *K*, and every shown entry between *K* and the
  word has been taken. Every buffered entry behind *K* is therefore behind
  the word, and every other one is ahead of it.
* When *K* was popped in one of the two previous cycles, *K* was the front
  then, so every entry buffered at that time lies behind it. Only the words
  placed in its pop cycle or later can have gone ahead of *K*, and the kept
  count says how many of them are still held.
* When the word names itself, every shown entry ahead of it has been taken,
  so every buffered entry is behind it.
* A word sent at the full count makes the top drop its tail entry, which is
  the last shown one, and the bank clears that flag in the same cycle.
* No other entry is sent twice, so the top never has to discard a word.

.. list-table:: Timing of a take and of a lane word
   :header-rows: 1

   * - Event
     - Cycle
   * - Top pops an entry and loads the take register
     - *t*
   * - Take on the bus
     - *t* + 1
   * - Top keeps the popped entry for words that name it
     - *t* + 1 to *t* + 3
   * - Take in the bank's take register. The bank counts it as room, stops
       naming the entry and removes it from the queue
     - *t* + 2, gone from *t* + 3
   * - Bank loads a word into its head register
     - *x*
   * - Word on the lane
     - *x* + 1
   * - Word in the lane register, placed in the lane buffer at the end of the
       cycle
     - *x* + 2
   * - Word can be selected at the front
     - *x* + 3

Partition ports
===============

All eight copies are identical and carry no position strap. Directions are
seen from the partition.

.. list-table::
   :header-rows: 1
   :widths: 40 8 7 8 37

   * - Ports
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - 1 each
     - in
     - north
     - Clock, reset, scan
   * - ``scan_out``
     - 1
     - out
     - north
     - Scan chain output
   * - ``evt_w_bank[7:0]``, ``evt_w_set[6:0]``, ``evt_w_tag[13:0]``,
       ``evt_w_svc[15:0]``, ``evt_w_flags[7:0]``
     - 53
     - in
     - west
     - Event bus, one-hot bank
   * - ``ret_w_bank[7:0]``, ``ret_w_set[6:0]``, ``ret_w_way[2:0]``,
       ``ret_w_tag[13:0]``, ``ret_w_op``
     - 33
     - in
     - west
     - Return bus, one-hot bank
   * - ``take_w_bank[7:0]``, ``take_w_id[5:0]``
     - 14
     - in
     - west
     - Take bus, one-hot bank and the id of the taken entry
   * - ``evt_e_bank[6:0]`` and the event data fields
     - 52
     - out
     - east
     - Event bus onward
   * - ``ret_e_bank[6:0]`` and the return data fields
     - 32
     - out
     - east
     - Return bus onward
   * - ``take_e_bank[6:0]``, ``take_e_id[5:0]``
     - 13
     - out
     - east
     - Take bus onward
   * - ``head_w_valid[7:0]``, ``head_w_trim[7:0]``, ``head_w_trim_id[47:0]``,
       ``head_w_id[47:0]``, ``head_w_kind[7:0]``, ``head_w_way[23:0]``,
       ``head_w_set[55:0]``, ``head_w_tag[111:0]``, ``head_w_svc[127:0]``,
       ``head_w_flags[63:0]``
     - 504
     - out
     - west
     - Head lanes, 63 bits a lane, own lane 0
   * - ``stat_w_credit[7:0]``, ``stat_w_code[23:0]``
     - 32
     - out
     - west
     - Status lanes, 4 bits a lane, own lane 0
   * - ``head_e_*``, the same fields for 7 lanes
     - 441
     - in
     - east
     - Head lanes from the east
   * - ``stat_e_credit[6:0]``, ``stat_e_code[20:0]``
     - 28
     - in
     - east
     - Status lanes from the east

Lane shifting
-------------

Position comes from the wiring alone. A partition takes bit 0 of every
one-hot bank vector arriving from the west and passes the remaining bits east
one place down. It puts its own head and status on west lane 0 and passes
east lane *k* to west lane *k* + 1. The data fields of the event, return and
take buses pass through unchanged. Only one take leaves the top a cycle, so
``take_w_id`` is a single id for whichever bank its one-hot bit selects.
Every feedthrough is a buffer chain with no register. The top ties the east
inputs of ``u_bank7`` to 0, and the top bit of each one-hot vector entering
``u_bank1`` to ``u_bank7``.

Bus plan
========

Every bus crosses a partition as combinational feedthrough and takes one
cycle from its launch register to its capture register in any placement.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 18 10 14 12 6

   * - Bus
     - Width at the west edge of ``u_bank0``
     - Direction
     - Partition ports
     - Layers
     - Stations
     - Feedthroughs
     - Cycles
   * - Event
     - 53
     - west to east
     - ``evt_w_*`` in, ``evt_e_*`` out
     - M4, M6
     - none
     - combinational
     - 1
   * - Return
     - 33
     - west to east
     - ``ret_w_*`` in, ``ret_e_*`` out
     - M4, M6
     - none
     - combinational
     - 1
   * - Take
     - 14
     - west to east
     - ``take_w_*`` in, ``take_e_*`` out
     - M4, M6
     - none
     - combinational
     - 1
   * - Head lanes
     - 504 (8 x 63)
     - east to west
     - ``head_e_*`` in, ``head_w_*`` out
     - M4, M6
     - none
     - combinational
     - 1
   * - Status lanes
     - 32 (8 x 4)
     - east to west
     - ``stat_e_*`` in, ``stat_w_*`` out
     - M4, M6
     - none
     - combinational
     - 1
   * - Queue heads
     - 50, in the north channel
     - east to west
     - none, top only
     - M4, M6
     - qh registers at the pins
     - none
     - 1
   * - Clock, reset, scan
     - 6 a partition
     - north channel down
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - M5, M7
     - two reset flops in the channel
     - none
     - reset 3

A west pin and the east pin that continues it sit at the same height and on
the same layer, so each channel crossing is a straight wire. The fallback, if
placed timing needs it, is a station in the channel between ``u_bank3`` and
``u_bank4``, at one cycle each way for banks 4 to 7, on the event, return and
status buses only. The take bus and the head lanes carry no station, because
a bank behind one would see each take a cycle later than the top's record of
recent pops allows for.

Idle-engine latency
===================

Each row is one register stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - From the rx and db pins
     - From the qh pins
   * - 1
     - Port register
     - qh register at the pins
   * - 2
     - Merge
     - qh bus west into the skid buffer
   * - 3
     - Window
     - Merge
   * - 4
     - Hash and dispatch register
     - Window
   * - 5
     - Event bus to the bank's B0 register
     - Hash and dispatch register
   * - 6
     - B1, SRAM read
     - Event bus
   * - 7
     - B2, read-modify-write
     - B1
   * - 8
     - B3, sorted insert
     - B2
   * - 9
     - Head register
     - B3
   * - 10
     - Lane bus into the lane register
     - Head register
   * - 11
     - Lane buffer
     - Lane bus
   * - 12
     - Select, take sent
     - Lane buffer
   * - 13
     - Credit check, ``cq`` register
     - Select
   * - 14
     -
     - Credit check, ``cq`` register
   * - Against the limit
     - 13 of 17
     - 14 of 20

The spare cycles are for stations or stages that placed timing asks for. The
fallback station adds one cycle each way for banks 4 to 7, which then take
15 and 16 cycles. The lane register at the top took one spare cycle, as the
placed timing of the lane buffer asked.

Partition port budgets
======================

One set of budgets holds in all eight placements. It comes from the worst
placement, a bus launched in ``u_bank7`` or at the top that crosses seven
partitions and eight channels. With a 90 ps launch, 10 ps a channel and
55 ps a feedthrough at the slow corner this is 90 + 8 x 10 + 7 x 55 = 555 ps,
and 583 ps with the 5% derate, which we round up to 600 ps. A launch that
uses the whole 100 ps departure budget below arrives at 593 ps, still within
it.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Budget
     - Value
     - Corner
   * - Latest arrival of any bus at a partition input or at the top, after
       the clock
     - 600 ps
     - slow
   * - Feedthrough, input pin to the output pin that continues it
     - 55 ps
     - slow
   * - Latest departure of a bank's own outputs and of the top's bus
       outputs, after the clock
     - 100 ps
     - slow
   * - Earliest arrival at a partition input or at the top, after the clock
     - 25 ps
     - fast

Own outputs leave from LVT or SLVT flops at the pins. Feedthroughs use LVT or
SLVT buffers on M6, or a single buffer, because a two-buffer RVT feedthrough
on M4 takes about 80 ps. The hold minimum comes from ``u_bank0``, where a bus
arrives one flop and one buffer after its launch at the top: 20 ps SLVT clock
to output and 10 ps buffer in the fast Liberty with the early derate, rounded
down to 25 ps. The measured worst figure of each port group stands in the
port budget tables.

Floorplan
=========

* The die is 854.064 x 108.0 um (7.9:1). The top logic fills the west end
  at full height, 90.3 um wide. These are the figures of the top floorplan
  with the routed partition's outline, and replace the first estimate of
  768 x 96 um.
* A north channel 8 um tall runs the length of the strip above the
  partitions. It holds the clock trunk, the qh registers and repeaters, the
  reset pipeline, and the scan and test wires. M7 runs north-south and M8
  and M9 carry power, so this channel is the top's only east-west path
  outside the feedthroughs.
* The partitions sit below it in one row, with 10 um channels between the top
  logic and ``u_bank0``, between partitions, and east of ``u_bank7`` for the
  tie cells. A channel is at most 12 um.
* A partition is 83.322 x 96.120 um (first estimate 76 x 88 um).

  .. image:: images/cpe_bank_routed.png
     :width: 300px
     :alt: Routed partition with the three SRAMs along the south edge
* Inside a partition the three SRAMs stand side by side along the south edge
  at the west end, in orientation R0 so that their pins face west, each with
  a 5 um routing channel on its pin side. B1 and B2 sit north of them and
  the queue fills the middle.
* Partition pins. The bus pins use the west and east edges above the SRAMs
  (y from 37.7 um to 2 um below the north edge). A feedthrough pair (a west
  pin and the east pin that continues it) stands on M6 where the band has an
  M6 slot, at every second track clear of the straps, and on M4 otherwise:
  366 pairs on M6 and 200 on M4. The eastward pairs (evt, ret, take) take
  the lowest M6 slots, next to the directory, and the westward pairs (passed
  head and status lanes) the rest. The bank's own bus pins (bank bit 0,
  lane 0) are on M4, and every M4 slot keeps 0.048 um from the row edges,
  where the followpin rails rise to the M5 straps in via stacks. Each
  crossing's buffer stands in the row of its input pin against the core
  edge, held there through legalization and repair, and the crossing is
  routed straight on its pin's layer from it. After the route repair, each
  crossing within 2 ps of its budget is routed again together with the
  nets that hold pieces of its track (crossing ECO). ``clk`` is centred on the north edge,
  with the reset, scan and test pins beside it on M5.
* The top's M6 straps have the partition's pitch (5.4 um) and heights, so
  that in the channels they stand in line with the partition's straps and
  clear of every crossing.
* Top pins. rx, db, the register port, ``rst_n``, ``reg_clk``,
  ``reg_rst_n`` and the test pins on the west edge. ``cq_*`` and ``cr_*`` on
  the south edge within the top logic (x up to 70 um). ``qh_*`` on the north
  edge in the east quarter, above the east end of the north channel. ``clk``
  on the north edge above the middle of the partition row.
* Channel rows beside a macro are under 14 um long, so the flow places no
  taps there, and the top floorplan script places taps in every channel row.

Clocks and resets
=================

* ``clk`` runs in a balanced binary trunk in the north channel from the pin,
  branching at the middle of the partition row, the quarters and the eighths.
  Each eighth tap feeds one partition's ``clk`` pin at the centre of its north
  edge, and a branch of matched delay feeds the top logic. The trunk buffers
  are placed by script and CTS builds only the leaf trees. The top balances
  each partition's insertion delay from its abstract.
* Inside the partition, each SRAM's two clock pins get a leaf buffer of their
  own beside the register leaf nearest them, driven from the same net, so the
  SRAMs are clocked at the depth of the flops around them without loading a
  register leaf.
* ``reg_clk`` feeds only the register port side in the top logic.
* Synchronizers, reset synchronizers (``cpe_reset_sync``) and clock gates are
  behind wrappers. A clock gate opens on ``scan_en`` and during reset.
* ``rst_n`` and ``reg_rst_n`` each have a synchronizer at the west end with
  asynchronous assertion and synchronous release, and ``rst_n`` has a second
  one on ``reg_clk`` for the register port, whose output only ``reg_ack``
  samples. With ``test_mode`` at 1 the first two pass their pin straight
  through, and the register port's copy still releases on ``reg_clk``. The
  synchronizer flops are the only non-scan flops. Every other flop has a
  synchronous reset or none.
* The core reset goes through two pipeline flops in the north channel to
  every partition's ``rst_n`` pin and is registered once more inside. The top
  logic and the qh registers take their reset at the same depth, so the whole
  core leaves reset in one cycle. The ready outputs and ``cq_valid`` are
  gated by this last reset stage, so no port takes a transfer in the cycle
  in which its logic enters reset.

Power
=====

* Partition grid. M1 and M2 rails, M5 straps over the SRAMs' M4 supply pins,
  and M6 straps as the partition's supply pins.
* Top grid. M7 straps down onto the partitions' M6 pins, with M8 and M9
  above, fed from a planned bump map on M9.

The top grid is sized against the partitions' own power (24 mW each at the
sign-off workload) and the top logic's, 206 mW in all.

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap width
     - Pitch of a VDD and VSS pair
     - Signals
   * - M7 (north-south)
     - 0.544 um
     - 5.4 um
     - top signals share the layer
   * - M8 (east-west)
     - 1.6 um
     - 5.4 um
     - none
   * - M9 (north-south)
     - 2.0 um, the layer's widest
     - 10.8 um
     - none

The current enters at 16 um bumps in two rows, at a quarter and three
quarters of the die height, with a column every 43.2 um and VDD and VSS
alternating. The first grid had M8 and M9 pairs every 21.6 um, so the
current ran up to 10.8 um along the thin M7 straps to each partition's M6
pins. That grid dropped 3.71% on VDD and 4.43% on VSS. Lowering each layer's
resistance tenfold in a copy of the analysis showed M7 as the main cause
(1.26% on VDD), so M8 pairs now stand every 5.4 um and the run along M7 is
at most 2.7 um.

* Partitions route signals up to M6, the top up to M7.
* Static IR drop is shared out as 1.0% within a partition and 2.0% at the
  top, 3% in all, with 1.5 mW for each SRAM. In the make signoff run of
  e2b8eb1 each partition drew 28.05 mW under its own bench's busier
  workload, and the top, which counts every partition at that figure,
  238.9 mW. The drops were 0.68% and 1.58%.

Scan
====

Every flop except the two in each reset synchronizer is a scan flop. The
chains are stitched after synthesis by the project's own script.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Flops
     - Shift clock
   * - 0 to 7
     - ``u_bank0`` to ``u_bank7``, one chain each through the north edge
     - ``clk``
   * - 8
     - Top logic on ``clk``
     - ``clk``
   * - 9
     - Top logic on ``reg_clk``
     - ``reg_clk``

Spare cells
===========

Once a level is handed off, a functional fix must be a metal-only ECO, so
both levels carry spare cells from 1.1 on. They are placed by
``flow/common/spares.tcl`` on the global placement, with each level's
groups in ``flow/cpe_bank/spares.tcl`` and ``flow/cpe/spares.tcl``, and they
keep their names (``spare_*``) and places through every later stage.

Cluster
-------

A typical control fix is a flop or two, a few gates and one bit of a
register read mux. One cluster holds that much.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - Flop, the scan flop of the rest of the design, usable with or without its scan input
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - Mux bit with an inverter on its select, or a hold-feedback enable for a spare flop
   * - ``AOI22x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
     - 1 each
     - Complex gates
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - Simple gates, select and output inversion (the flops have only QN)
   * - ``BUFx2``
     - 1
     - Repeater for a net longer than the reach below
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - The cluster's tie-low net holds every spare input, and the tie-high cell is a spare constant

ASAP7 has no MUX2 cell, so the mux is the AO22 with an inverter. A cluster
is 16 cells and 138 sites (7.45 um of row), 2.0 um\ :sup:`2`.

Reach
-----

A new net from an existing driver to a spare, unbuffered on M2 to M4,
costs about 0.88 ps/um of drive delay from an x1 gate at SS (5.07 ps/fF,
``INVx1_ASAP7_75t_L``) and 0.0028 ps/um\ :sup:`2` of wire delay with the
platform's signal wire figures (32.3 ohm/um, 0.173 fF/um). We allow such a
net 50 ps, about 4.5% of the 1,119 ps period, so that a fix closes on a path
of ordinary slack without resizing. That gives a reach of 50 um, at a slew
of about 100 ps against the 320 ps limit. Every register group that a
cluster serves lies within that reach of it.

Number and places
-----------------

Each cluster serves a group of registers, found by name, since only flops
keep their module's name after synthesis. The cluster's target is the
group's centroid (or the centroid of each part, for a group split along its
longer spread), and the cluster goes to the least filled 4.32 um bin within
8 um of it, or to the nearest open bin. Its cells then take the nearest free
sites, are fixed, and tie to the power rails.

* Partition, 7 clusters (112 cells). B1 (``upcoming_*``, ``sweep_*``), B2
  (``b2_*``), B3 (``request_*``), the port return and input registers, the
  queue's free list and load, and the queue's slot control in two parts.
  Rows that hold a crossing buffer take no spare, nor do the port buffers'
  band within 6.5 um of the west and east edges and the north pin band.
  This leaves the area east of the SRAMs below the crossings and a few free
  rows between them, so the directory clusters sit east of the SRAM band and
  the queue's two in the free row at 82.6 um.
* Top, 17 clusters (272 cells). The register block in two parts, the
  register port (on ``reg_clk``), the issue lanes in three parts, the return
  path, the window and dispatch, and the ingress stations, all within the
  top logic, and one cluster in the north channel above each partition,
  among the qh registers and repeaters. The channel clusters stand 93.4 um
  apart, so every point of the channel is within 47 um of one.

In the ninth clean run (725317d, release 1.1) the spares add 14.08 um\ :sup:`2` to the
partition (0.43% of its cell area, utilisation 56.48% at sign-off against
56.25% without them) and 34.20 um\ :sup:`2` to the top (0.69%). Neither
outline moves.

Clocks, scan and ECO use
------------------------

* The spare gates and tie cells are ``dont_touch``. The spare flops are not,
  since a ``dont_touch`` flop stops the tree builder (ODB-0370). All spares
  are FIRM, which repair, resizing and legalization respect.
* A spare flop's clock pin is on the level's clock net (``clk``, or
  ``reg_clk`` for the register port cluster) before the tree is built, so
  the tree builder clocks it as an ordinary sink of the leaf around it. Its
  D, SI and SE pins are on the tie-low net, so it holds 0 (QN at 1) in every
  mode. It is in no scan chain.
* To use a spare flop, an ECO takes D off the tie-low net and connects the
  new logic. To keep it in scan, the ECO also connects SE to ``scan_en`` and
  splices it into the nearest chain (SI from the chain's previous QN, its QN
  to the next SI), and the scan shift simulation is run again. To use a
  spare gate, an ECO takes the inputs it needs off the tie-low net, connects
  them and the output, and clears ``dont_touch`` on the gate and on the
  tie-low net before it disconnects a pin (ODB-0370, ODB-0372).

Main sizes and margins
======================

Figures in this section are estimates, except those read from the LEF and
Liberty files and the measured column below. The measured counts come from
the flow's synthesis at the slow corner (``make bank-synth`` and
``make top-synth`` at commit e401309), standard cells including buffers.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, estimate
     - Cells, measured
     - Area, measured (um2)
   * - ``cpe_bank``, each
     - 22,000
     - 23,875 (20,843 without buffers)
     - 2,962
   * - ``cpe`` top logic
     - 18,000
     - 30,180
     - 3,999
   * - Whole block
     - 194,000
     - 221,180
     - 27,695

``QUEUE_DEPTH`` stays at 32. A generic synthesis of the partition (Yosys
``synth``, before the head-lane revision) gave 15,583 cells at 32 entries and
21,721 at 48, so 16 entries move the mapped count by roughly 9,000 cells
(an estimate by proportion), and 32 is the depth nearest the estimate of
22,000. The top logic is 68% over its
estimate with its function complete. Most of the difference is the issue
stage, whose eight lane buffers (six entries of 63 bits each) hold about
2,700 flops, and the register block with its 32-bit counters. Nothing was
added or cut to reach a size.

Partition area
--------------

At 0.12 um\ :sup:`2` a cell, 22,000 cells take 2,640 um\ :sup:`2`. The three
SRAMs take 3 x 8.36 x 33.6 = 843 um\ :sup:`2`. At 52% utilization this needs
6,698 um\ :sup:`2`, which was the first estimate of 76 x 88 um.

The floorplan script now sizes the partition from its synthesized netlist,
with every flop counted as its scan twin, at 52% of the core outside the
SRAM band, and a fixed die height of 96.12 um. That height was chosen so that
the strip comes to 8:1 with the top logic at its measured width. The routed
partition (``make bank-final`` at 3094cbc) measures as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 83.322 x 96.120 um
   * - Core outside the SRAM band and its channels
     - 6,020 um\ :sup:`2`
   * - Standard cells, without fill, decap and taps
     - 23,409 cells, 3,388 um\ :sup:`2`
   * - Utilization at global placement
     - 53.4% (3,217 um\ :sup:`2` of cells)
   * - Utilization at RTL freeze, routed
     - 56.3%
   * - SLVT share
     - 3.4% of cells

Clock-tree buffers, hold buffers and the repair of the scan enable tree
added the difference between placement and routing. At 52% the routed cell
area needs 6,515 um\ :sup:`2` of free core, 495 um\ :sup:`2` more than now,
which at the same height gives a die of 88.59 x 96.12 um.

Strip
-----

The partition row is 8 x 83.322 um of partitions and 8 x 10.1 um of channels.
The top logic takes 4,703 um\ :sup:`2` of cells, 90.3 um wide at 50%. The strip
is 854.064 x 108.0 um, 7.9:1. With the 52% partition outline of 88.59 um it
would be about 896 x 108 um, 8.3:1.

Pins against tracks
-------------------

The technology LEF gives a horizontal pitch of 48 nm on M4 and 64 nm on M6,
and a vertical pitch of 48 nm on M5 and 64 nm on M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Tracks
     - Used
   * - Partition west
     - 636
     - 54.4 um
     - 1,133 M4 + 850 M6
     - 32%
   * - Partition east
     - 566
     - 54.4 um
     - 1,133 M4 + 850 M6
     - 29%
   * - Partition north
     - 6
     - 76 um
     - 1,583 M5
     - below 1%
   * - Top west
     - 208
     - 96 um
     - 2,000 M4 + 1,500 M6
     - 6%
   * - Top south, x up to 70 um
     - 108
     - 70 um
     - 1,458 M5 + 1,093 M7
     - 4%
   * - Top north, east quarter
     - 50
     - 192 um
     - 4,000 M5 + 3,000 M7
     - 1%
   * - North channel, east-west wires
     - about 70
     - 8 um
     - 166 M4 + 125 M6
     - 24%

Even with a pin on every second track, the west edge of a partition uses 64%
of the places. The 566 feedthroughs take 29% of the horizontal tracks in the
band, and at one or two buffers each they add 566 to 1,132 cells a
partition.

B2 after the SRAM read
----------------------

The SRAM has a typical Liberty view only, with a read of 218 ps. We derate it
by 10% for the slow corner. The logic is counted at about 30 ps a gate level.

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - Clock period
     - 1119
   * - Uncertainty
     - 35
   * - SRAM read, 218 ps + 10%
     - 240
   * - Forwarding select
     - 30
   * - Tag compare over eight ways
     - 120
   * - Classify
     - 60
   * - Victim choice
     - 120
   * - Pin count and used-bit update
     - 150
   * - Write data and request select
     - 60
   * - Wire to the SRAM pins
     - 60
   * - SRAM write setup (Liberty)
     - 50
   * - Left
     - 194

Event FIFO depth
----------------

The event credit loop is five cycles: dispatch register, event bus, FIFO pop
with the credit bit registered, status lane to the top, count update. A bank
fed one event a cycle needs five credits. The event FIFO holds 8, so a bank can
spend three cycles on returns or wait for queue room before dispatch stops.

Lane depth
----------

The take loop is five cycles. The top pops an entry at *t*, the bank sees the
take in its take register at *t* + 2 and sends another word, and that word is
on the lane at *t* + 3, in the lane register at *t* + 4 and can be selected at
*t* + 5. An entry is counted from the cycle after it is sent until its take
reaches the take register, which is four choices when it is popped as soon as
it can be. With one pop a cycle the bank therefore counts four entries (the
word on the lane, the word in the lane register and the entries popped in that
cycle and the one before), while the buffer itself holds one. A bank sends one
request a cycle, as it must when every event goes to one bank, when
``LANE_DEPTH`` is at least 5. ``LANE_DEPTH`` = 6 is kept and leaves room for
entries due ahead of those already shown, and for a lane
that fills while other banks win the selection.

Ids
---

At most ``QUEUE_DEPTH`` ids are live, and the free list hands out a pool of
``QUEUE_DEPTH`` + 8 ids in FIFO order, so a freed id waits behind at least 8
others. The pool of 56 at the largest ``QUEUE_DEPTH`` fits in 6 bits. No entry
is sent twice, so the top needs no filter for takes in flight. An id is freed
when its entry is removed at the end of *t* + 2, and by then the top holds no
copy of it. The only places an old id is still compared are the two kept
entries, in cycles *t* + 1 and *t* + 2, and the entry is still live in its
bank then.

Protocol models
===============

Two Murphi models, checked with rumur by ``make model`` (``murphi/run.sh``), come before the bank RTL. Each must end with no error within five minutes.

The directory model (``murphi/directory.m``) holds one set of one bank with two ways, three contexts, a request queue of three entries with service times 0 to 2, two prefetch credits, the cache and the links between them. The messages are request words (prefetch or pin, with way), fills, releases and credit pulses, and a message that its receiver does not expect fails an assertion. Requests of another set only occupy queue slots and credits. One lone engine reset may fall anywhere, with the cache restart rule of the interface. We check that the cache never holds a context twice, never loads a pinned or loading way and never receives a word without a free slot, that every fill and release matches the directory, that directory pins cover cache pins, that credits are conserved, that no state is stuck, and that the engine can always drain with every credit back. Each access is one atomic step, which the pipeline model justifies.

The pipeline model (``murphi/pipeline.m``) runs the bank cycle by cycle: a two-entry event FIFO, B1 select (a return before an event, and the room stall), the three SRAMs with unknown data for a read of a row written at the same edge, B2 with the directory update as specified, the forward register, B3 insert into a three-entry queue with takes, and the reset sweep. Set 0 takes events and returns on three tags. Set 1 takes only returns, so it stays empty and exposes a forward taken from the wrong set. In every B2 cycle we check that the row used equals the state after all earlier accesses, and at every insert that the queue has room.

=========  =========  ===========  =====================
Model      States     Rules fired  Time, four threads
=========  =========  ===========  =====================
directory  223,024    1,107,417    4 s
pipeline   255,200    13,240,249   11 s
=========  =========  ===========  =====================

The models leave out the lookahead window, the hash, the other banks, the head lanes with their lane buffers and the placement of lane words (the top simply issues the queue head), the wrap of service times, pin counts above 2, and NRU victim choice in the directory model, where any invalid or unpinned resident way may be chosen so that every replacement order is covered. A pipeline run with events to both sets (10,484,266 states, 530 s) found no error but is too long for ``make model``.

Each counterexample below comes from the committed model with one rule changed. Steps count rule firings after the start state.

==========================================  =====  ==================================  ======================================
Rule changed                                Steps  Failure                             Outcome
==========================================  =====  ==================================  ======================================
B3 sorts by service time only               16     cache loads a second copy           same-set rule in B3, test
Same-set prefetch blocks its own slot only  17     cache loads a second copy           blocked at any distance, test
Cache grants credits during the sweep       3      credits lost, engine stuck          grant after cr_ready rises, test
Lone reset, cache not restarted             11     stale fill reaches swept directory  cr_ready low is a restart, test
Credit counter refilled by reset            7      cache pins a way the engine frees   counter starts at 0, test
Cache keeps a return waiting on cr_valid    11     stale fill reaches swept directory  waiting return is withdrawn, test
No forward in B2                            5      B2 uses unknown SRAM data           forward, test
Forward without the set compare             6      B2 uses the other set's row         set compare, test
SRAM write registered one cycle after B2    6      B2 uses unknown SRAM data           write launched from B2
Room check ignores the access in B2         14     queue overflow                      room rule counts B2 and B3
==========================================  =====  ==================================  ======================================

The models required these rules, which the interface states:

- A prefetch carries the first pin, so the cache sends exactly one release for every prefetch word and every pin word, and sends the fill of a prefetch before any release of that way.
- The cache takes request words in issue order and evicts the old context when it takes the prefetch.
- When cr_ready falls, the cache also withdraws a return waiting on cr_valid. cr_ready rises only after the cache has restarted, which the minimum reset length ensures.
- The SRAM write is launched from B2 at the edge of the next read, so one forward register holding the previous B2 result covers every hazard. It needs no reset, because B2 is empty throughout the sweep.
- B1 pops an event only while the queue count plus the event in B2 and the request in B3 is below QUEUE_DEPTH. The event in B2 counts whether or not it will make a request.

Head-lane rules
===============

These rules decide the cases where a lane word, a pop and a take meet in one
cycle. The testbench checks their outcome at the ports.

- When the top pops the front of a lane buffer in the cycle a word is put in
  front, the new word becomes the front and rank 0 is left as it is.
- On a full lane the top drops its tail entry, which is the entry the bank
  takes back. The drop happens even when the front is popped in that cycle.
- A shown flag that a take clears counts from the cycle the take is seen, for
  the shown count, the first entry not shown and the trim id. The trim flag
  still counts the entry in the take register as shown, which places the
  word the same way, because the top keeps that entry as a popped one.
- The shown count subtracts the take register whenever it is valid. The top
  only takes entries it has been shown, so the count never goes wrong.
- The take register is invalid in every cycle without a take for its bank.
- A trim id always names an entry that the lane buffer holds or has popped
  within the last three cycles. Any other trim id is a design error, and the
  testbench treats a lost or repeated request as a failure.
- The same-set rule holds across a service-time wrap. Only the order among
  requests of different sets is free there.


RTL freeze
==========

The RTL is frozen at commit 66788d1, the lane register at the top. The
partition's full pass (clock tree, routing, GDS and the sign-off command) and
the top's placement ran on it and called for no further RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message. Coverage runs in CI from the freeze on: 99.8% of lines and 99.3% of
branches at the top, 100% of both in the partition.
