=============
Design review
=============

This table keeps the cases in which the plan failed when concrete cases were
worked through it. Each row gives the failing case, its severity, the fix now
in the specification, and the bench test or run that shows it. Rows R1 to R6
were worked against the plan with F1 to F8 already fixed. E1 and E2 were
found by working cases through the register port repair after it was made. Bench tests are
named as in the testbench, and ``make model`` runs the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Set S is full and unpinned, and way 3 holds V. Y misses, takes way 3
       and queues a late prefetch. V then misses, takes way 5 and its
       prefetch sorts ahead of Y's, so the cache loads a second, possibly
       stale, copy of V while way 3 still holds it.
     - high
     - B3 places no request ahead of a queued prefetch of the same set.
     - order, ``make model``
   * - F2
     - Lanes with credit-based buffers hand over a round trip of requests
       (700, 710, 720, 730). A pin request due at 120 then waits behind them
       and behind every other bank's handed-over requests, up to about 250
       places late.
     - high
     - A request stays in its bank's queue until the take for it arrives,
       and the top selects only among shown queue fronts. R3 and R5 refine
       this.
     - order, latency
   * - F3
     - Set, tag, service time, flags and way fill the 48 bits of a lane, so a
       prefetch cannot be told from a pin.
     - medium
     - A lane carries valid, trim, trim id, id and kind beside the 48 bits.
     - workload, directory
   * - F4
     - A release that finds pin count 0 in ``u_bank6`` is seen in B2, but no
       westward bus carries it to the counters, nor the end of the bank's
       reset sweep.
     - medium
     - A 4-bit status lane a bank (event credit and outcome code), counted
       at the top. Banks start at zero event credits and return them when
       the sweep ends.
     - directory, reset_core
   * - F5
     - The kit's model of ``fakeregfile_128x64`` has other pin names, so a
       netlist simulation cannot bind it, and ORs each write into the row, so
       the sweep and every cleared bit leave bits set.
     - medium
     - The project's own model, with the Liberty pin names, masked overwrite
       and unknown data for a read of a row written in the same cycle.
     - directory, and every test on the netlists
   * - F6
     - The queue holds D (0x0000) and E (0x0064), and F (0x8030) arrives. F is
       before D and after E, so the slot compares read 1, 0, 1, and a shift
       by slot writes F twice and loses D, whose way stays in flight.
     - high
     - One insert position, with a shift only from there. The order is free
       when live service times span half the range or more.
     - order, ``make model``
   * - F7
     - Twenty words are outstanding and the engine holds 44 credits when
       ``rst_n`` pulses with the cache running. The count returns to 64 and
       the next burst overruns the cache and reallocates pinned ways.
     - high
     - The count starts at 0 and credits above 64 saturate and set ERROR
       bit 0. R4 completes this.
     - credits, reset_core
   * - F8
     - In the ``u_bank7`` placement a 90 ps launch, eight 10 ps channels and
       seven 55 ps feedthroughs give 555 ps, 583 ps with derate, against a
       budget of 520 ps. No hold minimum was given, and a two-buffer RVT
       feedthrough on M4 takes about 80 ps.
     - high
     - Arrival budget of 600 ps at every partition pin and the top,
       feedthroughs of LVT or SLVT buffers on M6 or of a single buffer, and
       hold minima from ``u_bank0`` at the fast corner.
     - ``make signoff`` (port budgets and slack of ``cpe_bank``, flat
       timing of ``cpe``)
   * - R1
     - The queue holds P (another set, due 10), Q (another set, due 20) and
       Y (set S, due 30), a prefetch into way 2 that evicts X. X misses
       again, due 15, and gets way 5. The slot compares read 0, 1, 0, so an
       insert at the first 1 puts X ahead of Y, since the rule of F1 looked
       at one slot only.
     - high
     - A request goes no further forward than the last queued prefetch of
       its set, at any distance.
     - order, ``make model``
   * - R2
     - Engine and cache leave reset together and the cache grants its 64
       credits in cycles 1 to 64, during the sweep. ``cq_credit`` has no
       ready, so the credits are lost and no word is ever issued.
     - high
     - The cache sends its first credit only after ``cr_ready`` rises, and
       the engine counts every pulse while ``cr_ready`` is 1.
     - credits, reset_both, ``make model``
   * - R3
     - A bank showed its next head only after a five-cycle head and take
       round trip, so it issued at most 0.2 requests a cycle. With 32
       resident contexts visited in turn and eight of them in one bank,
       dispatch stalls at 0.8 events a cycle, and at 0.2 with all traffic in
       one bank.
     - high
     - Banks stream up to ``LANE_DEPTH`` queue entries into lane buffers at
       the top, and the take names the entry by its id.
     - skew, workload
   * - R4
     - Forty words are outstanding when the engine alone is reset. The cache
       completes them and returns their credits after the sweep, so issue
       resumes and a new prefetch overwrites a way that the cache still holds
       pinned. Late fills also reach the new directory.
     - high
     - ``cr_ready`` low is a restart request. The cache abandons old words,
       pins and contents, returns no old credit, and grants new credits
       only after ``cr_ready`` rises.
     - reset_core, ``make model``
   * - R5
     - Credits are exhausted and bank 3 shows A, due at 20000. B, due at 100,
       arrives in bank 3 and waits behind A, and the top issues up to 224
       requests of other banks before A and only then B.
     - medium
     - A request that lands ahead of shown entries is sent at once with the
       id of the shown entry it goes behind, and the top inserts it there in
       the lane buffer. A first version flushed the lane instead, which cost
       a third of one bank's rate with service times out of order (skew run,
       652 permille), so the lane now places each entry once.
     - order
   * - R6
     - All ways of X's set are pinned, so X's event passes the window and is
       dropped for want of a way. The ports then carry only ten contexts,
       all in the window, so no entry leaves and every later event for X is
       dropped as a repeat although ways are free.
     - medium
     - Window entries expire after ``CTRL.window_life`` ticks of 16 cycles.
     - window

Head-lane revision
==================

The head-lane protocol changed after R3 and R5 (each entry placed once in the
lane buffer, a single broadcast take id), so it was worked again against the
plan and the interface alone, by hand and with a throwaway cycle model of one
bank queue and one lane buffer (12,000 runs of 800 cycles, no failure). These
rows are what that pass found.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With the fallback station between ``u_bank3`` and ``u_bank4``, a bank
       behind it sees a take one cycle later. Bank 5 pops P at *t* and Q at
       *t* + 1, and its next word W names P, which the top no longer holds
       nor keeps as the last pop. W is then either lost or put ahead of the
       prefetch X of the same set, and a context is fetched twice.
     - medium
     - The take bus and the head lanes carry no station. A station there
       needs the top to keep the places of one more pop and the lane depth
       derived from the longer loop.
     - plan (bus plan)
   * - L2
     - A word that goes in front of the lane buffer in the cycle the front is
       popped. Read literally, the plan either pushes the popped front back
       (issued twice) or takes rank 0 (the new word lost).
     - medium
     - When the front is popped, a word put in front becomes the front and
       rank 0 is left alone.
     - skew, order
   * - L3
     - "The top drops its newest entry" on a full lane. With insertion in
       the middle, the entry that arrived last need not be the tail, and
       dropping it loses one request and repeats another.
     - low
     - The top drops its tail entry, which is the one the bank clears.
     - skew
   * - L4
     - The tie rule across banks ("the lower bank first") is stated for the
       bank queues, but selection is among lane-buffer fronts one to three
       cycles later, so a tied request of a higher bank that arrived first is
       issued first.
     - medium
     - The tie rule holds only among fronts that meet in one selection, and
       the bound on later words issued counts tied words of higher banks.
     - order
   * - L5
     - Rules needed to decide cases were unstated: a drop must happen even
       when the front is popped in that cycle, a cleared shown flag counts in
       the cycle the take is seen, the take register is invalid in a cycle
       with no take for its bank, an unmatched trim id cannot occur, and the
       same-set order holds across a service-time wrap.
     - low
     - Each rule is stated in the plan.
     - skew, order, directory
   * - E1
     - Register port repair. ``rst_n`` falls within a few tens of ps before
       the ``reg_clk`` edge at which an access completes. The asynchronous
       mask reaches ``request``, ``reg_ack`` and the ``reg_rdata`` enables by
       paths of different delay, so ``reg_ack`` can rise while ``request``
       stays up. The core serves the access again after the reset, a stray
       acknowledge follows, and the next access is completed with it and
       never made. A read completed in that window can take a mixed word.
     - medium
     - Only ``reg_ack`` samples the core reset on ``reg_clk``. The request
       falls one edge after ``reg_ack`` rises, and ``reg_rdata`` is selected
       by ``reg_ack`` between the read data register and a held copy.
     - ``eco/reg_port_timing`` (gate-level delays, falls in 1 ps steps)
   * - E2
     - Register port repair with ``test_mode`` at 1. The bypass lifts the
       mask as ``rst_n`` rises, while a pre-reset acknowledge can still be in
       the acknowledge synchronizer for up to 19.4 ns after the fall, longer
       than the minimum reset of 17.9 ns. 8 of 86 reads and 3 of 86 writes
       of a sweep then complete with pre-reset results.
     - low
     - The register port's copy of the core reset synchronizer has its
       ``test_mode`` input tied to 0.
     - reset_core (sweep with ``test_mode`` at 1)
   * - E3
     - Register port repair. ``reg_ack`` samples the core reset as data, and
       that reset falls at any point of a ``reg_clk`` cycle. A fall within
       the setup and hold window of the edge at which an access completes
       can leave ``reg_ack`` metastable. Every reader of ``reg_ack``, the
       host included, samples it one ``reg_clk`` period later, so it has
       most of 8 ns to settle, and such a fall happens once a reset at most.
     - low
     - None. The one flop that decides is the design's bound on it. A
       second stage would delay ``reg_ack`` by a cycle on every access.
     - not covered: no simulation here models metastability
