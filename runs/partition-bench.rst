=======================================
Partition bench, SRAM reads and mutants
=======================================

Three partition mutants survived the function checks, and two of them can't
change anything at the ports. The IR analysis assumes 1.5 mW for each SRAM,
so extra reads that nothing uses are a real fault even though the scoreboard
can't see them.

SRAM read check
===============

The partition bench (``tb/cpe_bank_tb.sv``) now counts the reads of each
SRAM. A small counter is bound to ``fakeregfile_128x64`` and counts the
cycles with ``ren_in`` not low, the macro model's own read condition. The
counter sits on the macro because the mutant and netlist runs flatten the
partition, so no hierarchical name from the bench reaches the macro in all
of them. After every edge each SRAM must have read exactly once if the model
moved an access into B2, and not at all otherwise. The edge at which the
reset register falls is not judged, because the access then in B1 still
reads and is dropped with the pipeline. The check also fails unless exactly
three counters are found.

We ran the bench on a copy of the RTL with ``tests/cases/sram_read_enable_stuck.patch``
applied (the read enable of ``u_sram0`` tied high, as mutant 7 does). All
four runs failed from the first cycle after reset::

  BENCH ERROR [traffic] cycle 17: cpe_bank_tb.dut.u_directory.u_sram0.u_macro.u_read_count read 1 times at the last edge, expected 0 for nothing in B1

On the unchanged RTL all four runs pass, for example ``[traffic] SRAM reads:
10150 accesses and 5304 idle edges judged, 0 mismatches``. The patch case is
not in ``scripts/check_cases.sh``, because it needs the bench built as
``signoff`` builds it.

The design check rejects any bench line that reaches inside the design, so
the count can't go into the top bench, which is the partition's own bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control
     - 18 of 20
     - 18 of 20
   * - By the own bench alone, all / control
     - 80.0% / 90.0%
     - 80.0% / 90.0%

Before is ``signoff run signoff/cpe_bank.toml`` on the route-repair partition,
after is ``--only lock,design,bench,mutants`` on this bench (dev build).
Survivors after: 5, 25, 91 and 102.

Survivors that no port can see
==============================

Mutants 25, 91 and 102 change B2 registers only in cycles with no access in
B2. ``b2_set`` and ``b2_way`` are loaded at every access in B1, and
``b2_valid`` is set in exactly the following cycle, so both are exact
whenever ``b2_valid`` is 1. In other cycles they reach only SRAM write pins
whose enables are low, logic gated by ``b2_valid``, and the queue's same-set
compare, which is used one cycle later only together with
``request_valid``. ``forward_meta`` is read only when ``b2_forward`` is 1 in a
valid B2 cycle, which needs a valid access in B2 in the cycle before, when
``forward_meta`` is loaded as well. A k-induction run of
``cpe_bank_directory`` against each mutant (depth 4) passed, and a variant
that does change the outputs failed it. That proof was run outside the
repository and is not committed.

Mutant 5 inverts the test pin of one slot's clock gate. With ``scan_en`` low
the gate then stays open, and the slot reloads its own entry or holds data
that nothing reads, so only clock power changes.

Own bench at a release
======================

At a release only the design's own bench counts, and for the partition that
is the top bench. It catches 24 of 30, against 26 needed. Besides 5, 7 and
25, it misses 14, 15 and 19, which the partition bench's ``deep`` test
catches. They change the queue's removal logic for takes at slots 13 to 25.
The top takes only entries that a bank has shown, and shown entries never
sit deeper than slot 6. A take lands at slot 9 or shallower. A monitor on
every bank queue in throwaway copies of both benches read the deepest shown
slot as 6 and the deepest take as 5 in all eleven top-bench runs, and takes
at every slot from 0 to 31 in ``deep``. No proof of that bound was run. No
test at the top's ports can reach these mutants, so the gap stays open
(``signoff/pending``).
