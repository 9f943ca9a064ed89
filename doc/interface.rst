=========
Interface
=========

The context prefetch engine ``cpe`` receives upcoming work as events on three
links, keeps an exact directory of the context cache, and sends the cache one
request word for each context that must be prefetched or pinned. An event
first passes a lookahead window that drops repeats. It is then hashed to one
of eight banks and looked up in that bank's directory. A miss allocates a way
and becomes a prefetch request, and a resident hit becomes a pin request.
Each bank keeps its requests sorted by predicted service time, and the top
issues the earliest of them while it holds a prefetch credit. The cache
returns fills and pin releases, and the registers are reached through a
request/acknowledge port on a clock of their own.

The units behind the ports are described in the implementation plan.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 14 50

   * - Port
     - Width
     - Dir
     - Clock
     - Edge of the die
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - north
     - Core clock, 893 MHz (period 1119 ps)
   * - ``rst_n``
     - 1
     - in
     - none
     - west
     - Core reset, active low, asynchronous assertion
   * - ``rx_valid``
     - 1
     - in
     - ``clk``
     - west
     - Receive lookahead event valid
   * - ``rx_data``
     - 48
     - in
     - ``clk``
     - west
     - Receive lookahead event word
   * - ``rx_ready``
     - 1
     - out
     - ``clk``
     - west
     - Engine can take a receive lookahead event
   * - ``db_valid``
     - 1
     - in
     - ``clk``
     - west
     - Doorbell event valid
   * - ``db_data``
     - 48
     - in
     - ``clk``
     - west
     - Doorbell event word
   * - ``db_ready``
     - 1
     - out
     - ``clk``
     - west
     - Engine can take a doorbell event
   * - ``qh_valid``
     - 1
     - in
     - ``clk``
     - north, east quarter
     - Queue-head event valid
   * - ``qh_data``
     - 48
     - in
     - ``clk``
     - north, east quarter
     - Queue-head event word
   * - ``qh_ready``
     - 1
     - out
     - ``clk``
     - north, east quarter
     - Engine can take a queue-head event
   * - ``cq_valid``
     - 1
     - out
     - ``clk``
     - south, west quarter
     - A request word is sent to the cache
   * - ``cq_data``
     - 64
     - out
     - ``clk``
     - south, west quarter
     - Request word
   * - ``cq_credit``
     - 1
     - in
     - ``clk``
     - south, west quarter
     - One prefetch credit returned by the cache
   * - ``cr_valid``
     - 1
     - in
     - ``clk``
     - south, west quarter
     - Cache return valid
   * - ``cr_data``
     - 40
     - in
     - ``clk``
     - south, west quarter
     - Return word (fill or release)
   * - ``cr_ready``
     - 1
     - out
     - ``clk``
     - south, west quarter
     - Engine takes returns. Low is a restart request to the cache.
   * - ``reg_clk``
     - 1
     - in
     -
     - west
     - Register clock, 125 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - none
     - west
     - Register port reset, active low, asynchronous assertion
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - west
     - Register access request
   * - ``reg_we``
     - 1
     - in
     - ``reg_clk``
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - in
     - ``reg_clk``
     - west
     - Byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - west
     - Write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - west
     - Access done
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - west
     - Read data
   * - ``scan_en``
     - 1
     - in
     - shift
     - west
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - west
     - When 1, the reset synchronizers pass their reset pin straight through
   * - ``scan_in``
     - 10
     - in
     - shift
     - west
     - Scan chain inputs
   * - ``scan_out``
     - 10
     - out
     - shift
     - west
     - Scan chain outputs

In shift mode every clock runs at 100 MHz. The chains are listed in the
implementation plan, section Scan.

Port timing
-----------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rx_*``, ``qh_*``, ``cr_valid``, ``cr_data``, ``cq_credit``
     - ``clk``
     - 450 ps
     -
   * - ``db_valid``, ``db_data``
     - ``clk``
     - 615 ps
     -
   * - ``rx_ready``, ``db_ready``, ``qh_ready``, ``cq_valid``, ``cq_data``,
       ``cr_ready``
     - ``clk``
     -
     - 505 ps
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns
     - 4 ns
   * - ``scan_*``, ``test_mode`` (shift mode)
     - every clock
     - 3 ns
     - 3 ns

The port delays count from the engine's reference clock. At each corner
it is the mean clock arrival over the top logic's own registers, the
partitions' registers left out, and sign-off names it by the clock pin of
the register nearest that mean. The table gives that pin and its insertion
delay from the ``clk`` or ``reg_clk`` pin, midway between early and late
arrival, in the build of release 1.1 (725317d, ``scripts/port_clock.tcl``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register
     - Insertion delay
   * - ``clk``
     - SS
     - ``u_issue.cq_data[36]``
     - 542.2 ps
   * - ``clk``
     - FF
     - ``u_issue.gen_lane[7].u_lane.entry_id[2][5]``
     - 367.7 ps
   * - ``reg_clk``
     - SS
     - ``u_reg_port.reg_rdata[2]``
     - 145.8 ps
   * - ``reg_clk``
     - FF
     - ``u_reg_port.request``
     - 88.4 ps

Counted instead from the mean over every register of the engine, the
reference stands earlier at FF (12.6 ps in the 1.0 build). The inputs must
meet hold under either reference, so the top pads their hold paths against
an arrival 15 ps before the budget.

Event word
==========

``rx_data``, ``db_data`` and ``qh_data`` carry the same word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``ctx_id``
     - Context ID
   * - 39:24
     - ``svc_time``
     - Predicted service time, a 16-bit serial number
   * - 47:40
     - ``flags``
     - Carried unchanged into the request word, not interpreted

Service times are compared in serial-number order. Time *a* is earlier than
*b* when (*b* - *a*) modulo 2\ :sup:`16` lies in 1 to 32767. Equal times are
a tie.

Transfers
=========

The rx, db, qh and cr links are valid/ready links. A word is transferred at
each rising edge of ``clk`` at which valid and ready are both 1. Ready is
driven from a register and does not depend on valid in the same cycle. The
engine places no other rule on the sender, so valid may fall without a
transfer.

The cq link is a valid/credit link. A word is sent at each ``clk`` edge at
which ``cq_valid`` is 1, and the cache must take it. ``cq_data`` has meaning
only with ``cq_valid``. Each ``clk`` edge at which ``cq_credit`` is 1 returns
one credit, so credits may come in consecutive cycles.

``cr_ready`` is 1 except in reset and the directory sweep, so the engine takes
every return.

Request word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``ctx_id``
     - Context ID, restored from bank, set and tag by the inverse hash
   * - 39:24
     - ``svc_time``
     - From the event
   * - 47:40
     - ``flags``
     - From the event
   * - 50:48
     - ``way``
     - Way of the set
   * - 57:51
     - ``set``
     - Set of the bank
   * - 60:58
     - ``bank``
     - Bank
   * - 61
     - ``kind``
     - 0 prefetch (a miss, way allocated), 1 pin (a resident hit)
   * - 63:62
     -
     - 0

Return word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``ctx_id``
     - Context ID of the word being answered
   * - 26:24
     - ``way``
     - Echoed from the request word
   * - 33:27
     - ``set``
     - Echoed from the request word
   * - 36:34
     - ``bank``
     - Echoed from the request word
   * - 37
     - ``op``
     - 0 fill, 1 release
   * - 39:38
     -
     - Reserved, ignored

The engine takes bank, set and way from the echo and the tag from
``hash(ctx_id)[23:10]``. It does not check that the echo agrees with
``ctx_id``.

Hash
====

Bank, set and tag come from a fixed invertible linear map over GF(2). Every
value is 24 bits wide, and bits shifted out are dropped.

::

   y = x ^ (x >> 12)
   z = y ^ (y << 7)
   h = z ^ (z >> 5)

   bank = h[2:0]    set = h[9:3]    tag = h[23:10]

The inverse undoes the three steps in reverse order.

::

   z = h ^ (h >> 5) ^ (h >> 10) ^ (h >> 15) ^ (h >> 20)
   y = z ^ (z << 7) ^ (z << 14) ^ (z << 21)
   x = y ^ (y >> 12)

.. list-table:: Examples
   :header-rows: 1

   * - ``ctx_id``
     - ``h``
     - bank
     - set
     - tag
   * - 0x000001
     - 0x000085
     - 5
     - 16
     - 0x0000
   * - 0x000400
     - 0x021420
     - 0
     - 4
     - 0x0085
   * - 0x123456
     - 0x08CB8A
     - 2
     - 113
     - 0x0232
   * - 0xABCDEF
     - 0x4A2DA5
     - 5
     - 52
     - 0x128B

Since the map is a bijection, a context always falls in the same bank and set
and no two contexts share a tag there.

Directory
=========

Each bank holds 128 sets of eight ways. A way is invalid, in flight (its
prefetch has been decided and its fill not yet seen) or resident. Each way
also has a tag, a pin count from 0 to 63 and a used bit. An event or a return
makes one access to the set that the hash gives, with the results below.

.. list-table:: Events
   :header-rows: 1

   * - Tag found in the set
     - Request
     - Directory change
     - Counted in
   * - Resident, pin count below 63
     - Pin word (kind 1) for that way
     - Pin count + 1, used bit set
     - PINS when issued
   * - Resident, pin count 63
     - None
     - None
     - PIN_MAX
   * - In flight
     - None
     - None
     - INFLIGHT_HITS
   * - Not found, a victim exists
     - Prefetch word (kind 0) for the victim way
     - Victim becomes in flight with the new tag, pin count 1, used bit set
     - PREFETCHES when issued
   * - Not found, no victim
     - None
     - None
     - NO_FREE_WAY

The victim is the first of these that exists:

#. the lowest-numbered invalid way,
#. the lowest-numbered resident way with pin count 0 and used bit 0,
#. the lowest-numbered resident way with pin count 0.

A way in flight is never a victim, nor is a pinned way. The used bits follow
the not-recently-used rule. An access that pins, allocates or fills a way sets
its used bit, and if all eight bits would then be 1, the other seven are
cleared. Releases and accesses that change nothing leave the bits alone.

.. list-table:: Returns
   :header-rows: 1

   * - Return
     - Condition at (bank, set, way)
     - Directory change
     - Counted in
   * - Fill
     - In flight with the return's tag
     - Resident, used bit set, pin count kept
     - FILLS
   * - Fill
     - Anything else
     - None
     - FILLS and FILL_MISMATCH
   * - Release
     - Resident or in flight with the return's tag, pin count above 0
     - Pin count - 1
     - RELEASES
   * - Release
     - Anything else
     - None
     - RELEASES and RELEASE_MISMATCH

A prefetch word holds one pin for the packet that caused it, and each pin
word holds one more. The cache sends one fill for every prefetch word once
the context is loaded, and one release for every word when its packet is
done. A mismatched return is counted and changes nothing, and none stops the
engine.

Lookahead window
================

The window holds the context IDs of the last 16 events passed on, oldest out.
An event whose ``ctx_id`` matches a live entry is dropped and counted in
WINDOW_DROPS. Any other event is passed on and entered. A match does not
refresh the entry, and the event passed on in the previous cycle is
compared like any other.

An entry lives for ``CTRL.window_life`` ticks of 16 cycles, counted by a
free-running prescaler. Writing *L* for ``window_life`` and *d* for the number
of cycles between the entry and a repeat reaching the window, the repeat is
dropped when *d* is at most 16 (*L* - 1) and passed on when *d* is more than
16 *L*. Between these the outcome depends on the prescaler phase and is
free. With the reset value of 16 this is 240 and 256 cycles. A
``window_life`` of 0 turns the window off. Events passed while
``window_life`` is 0 are still entered. A new value applies to every entry,
including those already made. In an otherwise idle engine *d* equals the
distance between the two transfers at one port.

Issue
=====

A request is issued once, as one word on ``cq``. The top selects at most one
request a cycle and holds it until a prefetch credit is available, and the
selected request is the next word sent. A selection is made among the front
requests of the eight bank queues by a tournament of serial-number compares
(bank 0 against 1, 2 against 3, 4 against 5, 6 against 7, then the winners,
then the winners). The higher-numbered side wins only if it is strictly
earlier, so ties go to the lower bank, and a bank with no request loses.

Within a bank, requests are kept in order of service time, with ties in the
order of arrival. A request is never placed ahead of a prefetch of the same
set that is still queued in its bank. It then waits behind that prefetch even
when it is due earlier, so a context cannot be fetched into a second way
before the word that evicts it from the first has gone to the cache.

When a request R is entered in its bank's queue (at the seventh ``clk`` edge
after its event's transfer at the rx or db pins in an idle engine, the eighth
after qh), at most four words due later than R are sent on ``cq`` from the
second edge after that until R is sent. The words of every bank count. This
bound does not cover requests held behind a same-set prefetch as above.

All of this assumes that the live service times, those of every request
queued or selected, lie within half the range of each other. When the
shortest arc of the 16-bit circle that holds them is 32768 or longer, the
issue order is free, but no request is lost or issued twice.

Prefetch credits
================

The engine counts prefetch credits from 0 to 64. The count is 0 after
``rst_n``, goes down by one for each word sent, and goes up by one for each
``cq_credit`` pulse taken while ``cr_ready`` is 1. Pulses while ``cr_ready``
is 0 are ignored. When a pulse would take the count above 64, the count stays
at 64 and ERROR bit 0 is set. No word is sent while the count is 0.
``STATUS[8:2]`` reads the count.

Cache-side rules
================

The engine relies on the cache for the following.

* ``cr_ready`` low after it has been high, and low out of a reset, is a
  restart request. The cache abandons every outstanding request word, every
  pin and every context that it holds for this engine, returns no credit for
  an abandoned word, and sends no return while ``cr_ready`` is 0.
* The cache sends its first credit only after ``cr_ready`` rises. From then
  on, the credits it has granted less the words it has taken are at most 64.
* The cache takes every word sent on ``cq`` and echoes bank, set and way in
  every return for it.

Registers
=========

Registers are 32 bits wide at byte addresses, with ``reg_addr[1:0]`` ignored.
Counters are 32 bits, wrap, and are cleared only by ``rst_n``. Outcome
counters add every bank's outcomes, several in one cycle if need be. A write
to a read-only or unmapped address is acknowledged and ignored, and a read of
an unmapped address returns 0. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x4B435045
     - Constant
   * - 0x0004
     - CTRL
     - RW
     - 0x00000010
     - [4:0] ``window_life`` in ticks of 16 cycles, 0 turns the window off
   * - 0x0008
     - STATUS
     - RO
     - 0x00000000
     - [0] ready, all eight directory sweeps done. [1] credit overflow,
       a copy of ERROR[0]. [8:2] prefetch credit count.
   * - 0x000C
     - ERROR
     - W1C
     - 0x00000000
     - [0] credit overflow, sticky, cleared by writing 1
   * - 0x0010
     - EVENTS_RX
     - RO
     - 0
     - Events transferred on rx
   * - 0x0014
     - EVENTS_DB
     - RO
     - 0
     - Events transferred on db
   * - 0x0018
     - EVENTS_QH
     - RO
     - 0
     - Events transferred on qh
   * - 0x001C
     - WINDOW_DROPS
     - RO
     - 0
     - Events dropped by the window
   * - 0x0020
     - PREFETCHES
     - RO
     - 0
     - Words sent with kind 0
   * - 0x0024
     - PINS
     - RO
     - 0
     - Words sent with kind 1
   * - 0x0028
     - FILLS
     - RO
     - 0
     - Returns taken with op 0
   * - 0x002C
     - RELEASES
     - RO
     - 0
     - Returns taken with op 1
   * - 0x0030
     - NO_FREE_WAY
     - RO
     - 0
     - Misses with no victim
   * - 0x0034
     - PIN_MAX
     - RO
     - 0
     - Resident hits at pin count 63
   * - 0x0038
     - FILL_MISMATCH
     - RO
     - 0
     - Fills that matched no way in flight
   * - 0x003C
     - RELEASE_MISMATCH
     - RO
     - 0
     - Releases that matched no pinned way
   * - 0x0040
     - INFLIGHT_HITS
     - RO
     - 0
     - Events whose context was in flight

An access is a four-phase handshake on ``reg_clk``:

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   while ``reg_ack`` is 0, and holds them until ``reg_ack`` is 1.
#. The engine performs the access in the ``clk`` domain and raises
   ``reg_ack``. After a read, ``reg_rdata`` is valid with it.
#. The host lowers ``reg_req``.
#. The engine lowers ``reg_ack``, and the next access may start.

Outside resets, ``reg_ack`` rises within 8 ``reg_clk`` cycles of ``reg_req``
rising and falls within 8 of ``reg_req`` falling. ``reg_rdata`` holds until
the next acknowledge, and its value after a write is not specified. A counter
read while it counts returns its value at some cycle during the access.

Latency and throughput
======================

In an idle engine, a word is sent on ``cq`` at the 13th ``clk`` edge after
the transfer of its event at the rx or db pins, and at the 14th after a
transfer at the qh pins. The limits are 17 and 20 cycles. This holds for
every bank and for both kinds of request. Idle means that the ports, queues
and lanes are empty, at least one prefetch credit is held, no return reaches
the same bank at the same time, and the window passes the event.

The engine takes one event a cycle, sustained, from any mix of the three
ports, both with events spread over the banks and with every event in one
bank. Events dropped by the window or ending without a request count towards
this rate. It holds as long as the cache returns each credit within 60 cycles
of its word and no bank gets more than one access a cycle, events and returns
together. A bank makes one directory access a cycle, and a return goes
first.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Events on different ports
     - They are merged round-robin. An event can be passed on the way to the
       window by at most two events of each other port taken at the same
       edge or later if it came on rx or db, and by at most four if it came
       on qh. Which of two events for one context taken at one edge is passed
       on, and which is dropped as its repeat, is free.
   * - Two events for one context within the window lifetime
     - The second is dropped and counted in WINDOW_DROPS.
   * - Two events for one context, window off or lifetime passed
     - The second sees the first's result. It is an in-flight hit after a
       miss, or a pin after a resident hit.
   * - Accesses to one set in consecutive cycles
     - Each sees the directory as the one before left it, as if they were
       made one at a time in the order the bank takes them.
   * - A return and an event reaching a bank in the same cycle
     - The return is applied first.
   * - A return transferred at edge *c* and an event for the same set
     - The return is applied first when the event's transfer is at edge
       *c* - 2 or later on rx or db, or *c* - 3 or later on qh. For an
       earlier event the order is free.
   * - A request whose set has a prefetch queued in its bank
     - It is placed behind that prefetch, even if due earlier. Prefetches of
       one set are issued in the order they were decided.
   * - Equal service times
     - In one bank, order of arrival. Across banks, the lower bank first
       among requests that have reached the top in the same cycle. A tied
       request of a higher bank that reached the top earlier can go first.
   * - A request due earlier than words already shown to the top
     - The bank sends it to the top, which places it ahead of them. At most
       four words due later are sent before it, as given under Issue.
   * - Prefetch credits at 0
     - One selected request waits and is the first word sent when a credit
       comes. Behind it the queues fill (QUEUE_DEPTH requests a bank), then
       each bank's event buffer, then the ports stop taking events. No event
       or return is lost, and ``cr_ready`` stays 1.
   * - A bank's event buffer full
     - Dispatch holds that bank's next event and every event behind it,
       whatever their bank, until the bank takes an event. Ready falls at the
       ports once their buffers fill.
   * - A credit pulse at a count of 64
     - The count stays at 64 and ERROR bit 0 is set.
   * - Live service times spanning half the range or more
     - Issue order is free. No request is lost or issued twice.
   * - Fill or release that matches no way
     - Counted, no change.
   * - Write to ``CTRL.window_life`` while events flow
     - Which events near the write see the old value is free.

Reset
=====

The two resets are independent, and each may be asserted alone, in the
middle of traffic, or together with the other in any overlap.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Effect
     - Left as it was
   * - ``rst_n`` alone
     - Every core register, window, queue, lane, credit count, counter and
       ERROR returns to its reset value and CTRL to 0x00000010. Every
       bank then sweeps its 128 sets to invalid with pin counts and used
       bits 0. A register request pending during the reset (``reg_req``
       raised and ``reg_ack`` not yet raised when ``rst_n`` falls) is served
       after it, with the new state.
     - The register port side, which holds a pending request while
       ``rst_n`` is low. ``reg_ack`` stays 0 until the request is served.
   * - ``reg_rst_n`` alone
     - The register port side returns to idle with ``reg_ack`` and
       ``reg_rdata`` 0. The next access starts only after the core side has
       finished any access that it had begun and shows its acknowledge low,
       so no stale acknowledge completes a new request. A write under way at
       the reset may or may not take effect.
     - Every core register and counter, and traffic.
   * - Both
     - The engine starts as from power-up.
     -

No port takes a transfer while the logic behind it is in reset or in the
directory sweep.

* ``rx_ready``, ``db_ready``, ``qh_ready``, ``cr_ready`` and ``cq_valid`` are
  0 from the fourth ``clk`` edge after ``rst_n`` falls until every bank has
  ended its sweep. A transfer at the first three edges is discarded by the
  reset, and the cache abandons any word sent then (restart).
* ``cq_credit`` pulses are ignored while ``cr_ready`` is 0.
* The four ready outputs rise no later than 150 ``clk`` cycles after
  ``rst_n`` rises, and STATUS bit 0 reads 1 from then. A transfer in the
  first cycle with ready at 1 is taken.
* ``reg_ack`` is 0 from the first ``reg_clk`` edge after ``reg_rst_n`` falls,
  and no access is acknowledged while the core is in reset. Register accesses
  are served during the sweep.
* An access completes at the ``reg_clk`` edge at which ``reg_ack`` rises. If
  ``rst_n`` falls before that edge, the access is held and served after the
  reset. A fall within the edge's setup time may count as before or after
  it, but the register port takes it the same way for ``reg_ack``, the
  request to the core and ``reg_rdata``.
* The first access after ``reg_rst_n`` rises is acknowledged within 16
  ``reg_clk`` cycles of its ``reg_req`` rising, and one pending during a core
  reset within 8 after ``rst_n`` rises.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Minimum low
     - What it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The pin is asynchronous (1 cycle). The synchronizer asserts at once
       and feeds two pipeline flops at the top and one register in each
       partition (3 cycles). Clock gates are forced open by the reset
       (1 cycle), and every register then takes its synchronous reset
       (1 cycle). In these 6 cycles the core side of the register handshake,
       the words in flight on the status lanes and the take bus, and every
       buffer are cleared. A second synchronizer of ``rst_n``, on
       ``reg_clk``, also asserts at once and releases two ``reg_clk`` edges
       after ``rst_n`` rises, in ``test_mode`` as well. Until then the
       register port raises no ``reg_ack``, and the core has dropped its
       acknowledge from before the reset by then. The rest is margin, which
       also covers one more reset station in the north channel should
       placement need it.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The pin is asynchronous (1 cycle), and the register port side takes
       its synchronous reset at the next edge (1 cycle). The core side of the handshake is not reset. It sees
       the request fall within 4 ``clk`` cycles and lowers its acknowledge,
       which the register side waits for after the reset. The rest is
       margin.

In ``test_mode`` every reset synchronizer passes its reset pin straight through,
except the register port's copy of the core reset, which drives no reset
pin.
