===================================
Mutants: the lane test and the rest
===================================

Release 1.0 left four mutants of the top and five of the partition alive,
each level still within its limits. The draw is sign-off's own and was not
changed. The partition's numbers stayed the same after the queue's
``entries`` array was declared packed.

Top: the lanes test
===================

Mutants 6 (``hit_first`` stuck at 0), 92 and 95 (``third_rank`` bits stuck
at 1) and 99 (``recent_ahead`` stuck at 0) are all in
``rtl/cpe_lane_buffer.sv``. The lane buffer's own extra bench could not
catch them, since its top is ``cpe_lane_buffer`` built from the unchanged
source while sign-off puts the mutant into the flattened ``cpe``. Under
mutant 6 it read BENCH PASS.

The engine bench got a test ``lanes`` (``+test=lanes``, the twelfth run of
``designs/cpe.json``) that checks the Issue rule of the interface for every
word. A request enters its bank's queue seven edges after its transfer at
the rx pins, and in an idle engine it is selected at the fourth edge after
that. At most three words of its bank that are due later may be issued after
it entered, and a later-due word selected after that fourth edge and issued
ahead of it is out of order. The edge at which the word before it left is
taken as the earliest that a word could have been selected, so words that
wait for credits do not fail it. Each bank gets trials that pause credits
just as new words name entries popped one to three cycles before.

- The unchanged design passes, with at most 3 later-due words over 3,456
  words judged.
- On the all-lane patches in ``tests/cases`` (``lane_*.patch``), the order
  rule fails for 6 and 99 and the count fails for 99 too. 92 and 95
  duplicate or corrupt entries, which the scoreboard reports.

.. list-table:: ``signoff run signoff/cpe.toml --only lock,design,bench,coverage,mutants``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - Control mutants
     - 17 of 20 (85%)
     - 20 of 20 (100%)
   * - By the own bench alone, as at release
     - 96.7%, 85.0%
     - 100.0%, 100.0%
   * - Coverage, lines and branches
     - 99.848%, 99.31%
     - the same

Sign-off's lines after the change::

  6,all,caught,test=lanes,rtl/cpe_lane_buffer.sv:218: u_issue.gen_lane[4].u_lane.hit_first stuck at 0
  92,control,caught,test=lanes,rtl/cpe_lane_buffer.sv:86: u_issue.gen_lane[7].u_lane.third_rank[3] stuck at 1
  95,control,caught,test=lanes,rtl/cpe_lane_buffer.sv:86: u_issue.gen_lane[3].u_lane.third_rank[1] stuck at 1
  99,control,caught,test=lanes,rtl/cpe_lane_buffer.sv:231: u_issue.gen_lane[0].u_lane.recent_ahead stuck at 0

The runs took 13 min 53 s before and 7 min 30 s after, on 4 threads.

Partition: why none of the rest can be caught
=============================================

For each remaining mutant no value at the ports or the SRAM pins that the
design uses can change. The partition stays at 28 of 30 and 18 of 20, and
27 of 30 at release.

- 5, slot 5's clock gate with its test enable inverted. With ``scan_en``
  low the slot's clock never stops, and with it high the gate follows
  ``slot_enable[5]``. An extra edge matters only where ``slot_enable[5]``
  is 0. Either no insert or take happens, so every move signal is 0 and
  the slot keeps its value, or slots 4 and 5 are empty (the queue is packed
  from slot 0), and nothing reads an empty slot, since every read is gated
  by ``occupied`` or by ``next_slot``, ``ahead_one`` and ``ahead_two``.
  The RTL has no scan chain (``scan_out`` is tied low), so only the slot's
  clock power changes.
- 25, ``b2_set[0]`` forced to 0 while B2 is idle. Whenever ``b2_valid`` is 1,
  ``b2_set`` was loaded by the access of the cycle before. While B2 is idle
  it reaches the SRAM write address with every write enable low, the
  ``b2_forward`` compare, which is ANDed with ``b2_valid``, and
  ``request_set`` and ``upcoming_set``, which load or are used only with a
  valid B2 or B3.
- 91, ``b2_way`` loaded in every cycle. In a cycle with ``b2_valid`` at 1 the
  value is the one loaded before, since B1 accessed at the previous edge.
  ``b2_way`` reaches only ``fill_way`` and ``release_way``, which feed SRAM
  write data while the enables are low, registers that load only with a
  valid B2, and an outcome gated by ``b2_valid``.
- 102, ``forward_meta`` loaded in every cycle. It is used only when
  ``b2_forward`` is 1 in a valid B2 cycle, which needs a valid B2 in the
  cycle before, when both versions load the same ``new_meta``. Otherwise
  only SRAM 2's write data changes while ``write_meta`` is low.
- 7, ``u_sram0``'s read enable stuck at 1. B2 uses only the data of reads at
  B1's access edges, where both versions read the same row. The extra reads
  change ``ren_in`` and ``rdata_out`` of the macro, which nothing reads.
  Only a counter on the macro sees them, in the read-count runs of the
  ``[[extra_bench]]`` of ``signoff/cpe_bank.toml``. A release counts only the
  level's own bench, and the counter cannot join it: with
  ``tb/cpe_bank_read_count.sv`` and ``+sram_reads`` in the bench of
  ``designs/cpe_bank.json``, ``signoff run --only lock,design`` failed with
  "bench/inside: 1 places where the bench reaches inside the design:
  tb/cpe_bank_read_count.sv:24 bind fakeregfile_128x64", so the file was put
  back.

The mutants check passes at both levels, so these reasons stand here and in
the README, not in ``signoff/pending``, where a row under which nothing
fails must be removed. ``signoff run --release`` takes no ``--only``
("a release runs every check: drop --only"), so the release figures come
from the eighth clean run.
