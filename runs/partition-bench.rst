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
SRAM when run with ``+sram_reads``. A small counter
(``tb/cpe_bank_read_count.sv``) is bound to ``fakeregfile_128x64`` and counts the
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

The design check rejects any bench line that reaches inside the design,
the bind included, so the counter is built only into an extra bench that
repeats the partition bench's runs with ``+sram_reads`` (section Own bench at
a release).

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

At a release only the bench named in the design file counts. We made the
partition bench that bench for ``cpe_bank`` and gave the top bench to the
partition's configuration as an extra bench with its eleven runs. The
partition is then tested both on its own buses and as the eight copies
inside ``cpe``, and the release counts the bench that can reach every queue
slot.

The design check rejects a bind from the design's own bench into the
design::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/cpe_bank_tb.sv:206 bind fakeregfile_128x64

The read counter and its bind therefore moved to
``tb/cpe_bank_read_count.sv``. A second extra bench builds the partition
bench with that file and repeats its four runs with ``+sram_reads``, which
turns the read check on. Those runs still fail unless exactly three counters
are found, and the other runs skip the check.

We also added a run ``rate`` that offers one directory access in every
cycle, an event three times in four and a return otherwise, with takes as
fast as the top makes them. It counts the events that find no credit, and
prints the partition's ``bench_rate_permille``, which the design file names
as its goal figure. It took 4,000 accesses in 4,000 cycles and held no event.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Design's own bench
     - ``cpe_tb``
     - ``cpe_bank_tb``
   * - Caught by the own bench alone, all
     - 24 of 30
     - 27 of 30
   * - Caught by the own bench alone, control
     - 18 of 20
     - 18 of 20
   * - Caught by all benches, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - Own bench, simulation time of all runs
     - 11 runs, 5.5 s
     - 5 runs, 0.21 s
   * - Lines / branches, own bench alone
     - 100% / 100%
     - 100% / 100%

Before is the CI run of ``signoff run signoff/cpe_bank.toml --only
lock,design,bench,coverage,mutants`` at 2233793, after is the same command
on this change. The partition bench alone, with only the bind moved out and
no extra bench, already caught 27 of 30 and 18 of 20. The rate run added no
catch in this draw.

The own bench alone misses 5, 7, 25, 91 and 102. Mutant 7 changes only the
reads of ``u_sram0`` and is caught by the read-count runs. The other four
change nothing at the ports, as given above. The top bench misses the same
five and 14, 15 and 19, which need takes deeper than the top makes.

Power now takes the partition bench's first run (``traffic``), which toggles
every feedthrough and lane at random. ``signoff run signoff/cpe_bank.toml
--only power,ir`` on the partition of the 2233793 build read 28.35 mW and an
IR drop of 0.81% with it, against 24.22 mW and 0.39% with the top bench's
workload on the same database (limit 1.0%). We keep the busier run, since
the top's IR analysis takes each partition's power from the partition's own
run. The partition's run no longer gives the latency and skew figures that
``runs/signoff.csv`` held for ``cpe_bank``, so the next whole run records
anew.
