=====================================
Register port ECO, second repair
=====================================

The first register port repair (``register-port-eco``, layout of 495142f)
held an access pending over a core reset by masking the synchronized
acknowledge with a copy of the core reset on ``reg_clk``. It left two cases
of the same rule wrong:

* The mask falls asynchronously with ``rst_n`` and reached the next state of
  ``request``, ``reg_ack`` and the 32 ``reg_rdata`` enables by paths of
  different delay. With ``rst_n`` falling tens of ps before the edge at which
  an access completes, ``reg_ack`` could take the unmasked value and
  ``request`` the masked one. The host then had its acknowledge, the core
  made the access a second time after the reset, and that acknowledge
  completed the host's next access, which was never made.
* With ``test_mode`` at 1 the copy's bypass lifted the mask as ``rst_n``
  rose, while the core's acknowledge from before the reset could still be
  in the acknowledge synchronizer after a minimum reset, so an access
  pending at the fall could complete with its pre-reset result.

Repair
======

``eco/rtl.patch`` now makes ``reg_ack`` the one flop that decides whether an
access completes before or after a core reset:

* ``finish = request & acknowledge_sync & !reg_ack``, and
  ``reg_ack <= (finish & core_rst_n) | (reg_ack & request_pin)``. Only this
  flop reads the core reset.
* ``request <= start | (request & !reg_ack)``: the request to the core
  falls one edge after ``reg_ack`` rises, so it follows the decision
  instead of sampling the reset itself. While the reset holds ``reg_ack``
  at 0, ``request`` stays up and the core serves the access again after
  the reset.
* ``reg_rdata`` (the capture register) loads the core's read data whenever
  ``finish`` is 1. The port shows ``reg_ack ? reg_rdata : rdata_held``,
  where ``rdata_held`` is a new register that holds what the port showed
  one edge before. A word captured for an access that the reset then held
  is never shown, and the shown word changes only at the edge at which
  ``reg_ack`` rises.
* ``u_core_reset_reg_sync`` has its ``test_mode`` input tied to 0, so in
  test mode as well its output rises two ``reg_clk`` edges after ``rst_n``,
  by which time the core has dropped its acknowledge from before the reset.

The latency of an access is unchanged (``reg_ack`` five ``reg_clk`` edges
after ``reg_req`` in the bench). ``reg_ack`` samples a signal that falls
asynchronously, so a fall within its setup and hold window can leave it
metastable. That window is now the only one, and it is listed in the design
review (E3).

Tests
=====

Two tests were added and were run on the first repair's patch
(``eco/superseded/rtl.patch``) and on the new one.

``eco/tb.patch`` repeats the ``reset_core`` sweep of a minimum ``rst_n``
over a pending access with ``test_mode`` at 1: 49 falls 0 to 40 ns after
``reg_req`` in steps of 0.833 ns for a write and a read of CTRL, and 25 and
24 for a read of ERROR and its write-1 clear, with ``rst_n`` low for 16
``clk`` periods plus 0 to half a period. It also checks that ``reg_rdata``
reads 0 after ``reg_rst_n`` until the next acknowledge.

``signoff run signoff/cpe_eco.toml --only design,bench`` with the new
bench and the first repair's RTL, in a scratch checkout with
``eco/rtl.patch`` replaced by ``eco/superseded/rtl.patch`` (-j 4, 58 s),
failed ``reset_core`` with 3 errors::

  BENCH ERROR [reset_core] cycle 95994: read of CTRL pending over the core reset in test mode returned 0000000a, expected 00000010, acknowledged 18.90 ns after rst_n fell
  BENCH ERROR [reset_core] cycle 109096: write of CTRL with rst_n falling 35.83 ns after reg_req in test mode, low for 18.32 ns: CTRL reads 00000010 after the reset, expected 00000007 (pending over it)
  BENCH ERROR [reset_core] cycle 109294: read of CTRL pending over the core reset in test mode returned 0000000a, expected 00000010, acknowledged 18.57 ns after rst_n fell

``eco/reg_port_timing/run.sh`` takes the patched ``cpe_reg_port``, its
synchronizers and the two reset synchronizers on ``reg_clk`` as ``cpe.sv``
instantiates them, maps them with Yosys to simple gates, and gives every
gate and flop a delay: one set with 12 ps a gate and 25 ps clock or reset
to Q, and three drawn at random (seeds 1 to 3, 5 to 40 ps a gate, 15 to
40 ps a flop). A model of the core side answers as the core does. For a
read, a write and a read then write, ``rst_n`` falls from 300 ps before to
200 ps after the edge at which the first access completes, in 1 ps steps,
and a second access follows: 1,503 points a delay set. Each access must
complete once, before the reset with its old result or after it with the
new state, and no acknowledge may answer an access that was not made.

On the first repair's patch (this session's run, 13 s)::

  reg_port_timing: fixed: 1503 of 1503 points, 72 failing, read then write acknowledged before the reset for leads -200 to 84 ps
  reg_port_timing: seed1: 1503 of 1503 points, 219 failing, read then write acknowledged before the reset for leads -200 to 141 ps
  reg_port_timing: seed2: 1503 of 1503 points, 213 failing, read then write acknowledged before the reset for leads -200 to 170 ps
  reg_port_timing: seed3: 1503 of 1503 points, 225 failing, read then write acknowledged before the reset for leads -200 to 142 ps
  reg_port_timing FAIL eco/superseded/rtl.patch: 729 failing points, 6012 of 6012 points run in 4 delay sets

The fixed set fails for falls 61 to 84 ps before the edge, the band of the
case as it was first worked. On the new patch::

  reg_port_timing: fixed: 1503 of 1503 points, 0 failing, read then write acknowledged before the reset for leads -200 to 60 ps
  reg_port_timing: seed1: 1503 of 1503 points, 0 failing, read then write acknowledged before the reset for leads -200 to 95 ps
  reg_port_timing: seed2: 1503 of 1503 points, 0 failing, read then write acknowledged before the reset for leads -200 to 89 ps
  reg_port_timing: seed3: 1503 of 1503 points, 0 failing, read then write acknowledged before the reset for leads -200 to 107 ps
  reg_port_timing PASS eco/rtl.patch: 6012 points in 4 delay sets, none failing

A fall up to 60 to 107 ps before the edge, by delay set, is still too late
for ``reg_ack`` at that edge, and the access then completes after the
reset. The test allows falls up to 200 ps before the edge to count either
way. ``tests/cases/reg_port_request_masked.sed`` puts the request back on
the masked acknowledge, and the test then fails at 6 points of seed 2
(falls 125 and 126 ps before the edge); ``scripts/check_cases.sh`` expects
that failure.

The unit model has ideal flops: it shows which flops take a fall at an
edge, not metastability.

Clean run (eleventh ``make signoff``)
=====================================

``make signoff NUM_CORES=11`` on a fresh clone of b8991bc with an empty
``build/``, started 20:21 on cores 0 to 10:

* Partition and release top rebuilt equal to release 1.2: partition ODB
  f0231966c6db10ae, GDS 34089232faf232b8; top ODB 3d57a70482afc088, GDS
  41c8a91c523924be (SHA-256, first 16 digits).
* ``make eco`` added 109 cells, took out 1,080 fill cells, touched 188 nets
  and took up the wires of 79; detailed routing ended with 0 violations.
  A sub-make of the views read ``$(wildcard $(CPE_BANK_GDS))`` in the top's
  final stamp once the partition's GDS existed, so it rebuilt the top's
  final stage (same ODB) and ran the ECO a second time (same GDS
  2b3856bca8303cce; the ODB's checksum differed, 3ff70b60b4ecd739 then
  671e08a4fb194782, and was not examined). From 458e5d3 the stamp hashes
  the partition's GDS in every make and waits for its copy.
* ``signoff cpe_bank``: SIGNOFF PASS, 28 passed. ``signoff cpe``: SIGNOFF
  PASS, 29 passed. Flat timing passed in both modes (hold +8.1 ps at FF).
  The edge comparison failed in shift mode at SS only, +6.2 ps at
  ``scan_out[5]``, as in release 1.2.
* ``signoff cpe_eco``: SIGNOFF FAIL, 28 passed, failed equiv and rtl::

    FAIL  equiv        5 of 6 items passed, 537 s
            fail registers: 88 of 5298 registers' next states differ from the synthesised netlist: u_issue.gen_lane[5].u_lane.front_id[0], ...
    FAIL  rtl          4 of 6 items passed, 711 s
            fail registers: 1177 of 5097 registers' next states differ from the RTL: u_reg_port.reg_rdata[0], ...

  Every other check passed: bench 16 of 16, coverage, mutants, gatesim,
  crossings (9 items; ``rst_n`` to the new synchronizer a reset crossing,
  ``u_reg_port.rdata_held`` to ``scan_out`` listed), frozen (109 cells
  added, none moved, removed or resized), goals, setup +9.5 ps at SS, hold
  +9.8 ps at FF in func (``rdata_held[13]`` to ``reg_rdata[27]/SI``) and
  +7.6 ps in shift (``scan_in[9]`` to ``reg_rdata[18]/SI``), recovery
  +285.9 ps at the new synchronizer, DRC, LVS, routing and IR.
* The run was stopped during the ECO's edge comparison, before its own
  checks, the views check, the port clock and budget tables and the scan
  shift simulations.

Cause and mend
==============

In release 1.2's netlist each ``reg_rdata`` bit has one inverter on its
flop's QN, and that inverter drives both the output buffer and A1 of the
flop's own OA211 next-state gate, its hold input. The script had moved that
inverter onto the ``reg_ack`` select, so the capture register held the
shown word instead of itself. The host sees the same values, because the
capture register is shown only while ``reg_ack`` is 1, but its next state
no longer matches the RTL, and both checks failed on it and on registers
whose matching depends on it.

14d3a14 leaves the old inverter on the flop with only the hold input, and
adds one ``INVx1`` a bit for the select, which drives the output buffer and
the held copy's reset gate: 141 cells. The script stops if an inverter's
loads are not the hold gate and one other cell. Its database up to
legalization (the routing section cut off in a scratch copy, 4 threads,
max displacement 1.4 um) was judged by ``signoff run signoff/cpe_eco.toml
--only equiv,rtl -j 4``::

  PASS  equiv        6 of 6 items passed, 69 s
  PASS  rtl          6 of 6 items passed, 131 s

Mended ECO, routed
==================

The eleventh run's build was kept, its checkout moved to ee7722b (the
script of 14d3a14, no other layout input changed), and ``make eco
NUM_CORES=4`` rebuilt only the ECO, on cores 11 to 14 beside the twelfth
run. Its input was the top's final database of that build, ODB
3d57a70482afc088 and GDS 41c8a91c523924be, equal to release 1.2's.

* The script added 141 cells, took out 1,080 fill cells, touched 220 nets
  and took up the wires of 79. Detailed routing went from 277 violations
  after the first pass to 0 in seven passes, and 1,036 fill cells went back
  in. ECO ODB e3814dcd10bc9465, GDS d0008da02b439239.
* ``signoff run signoff/cpe_eco.toml -j 4`` (about 90 min): **SIGNOFF PASS
  cpe_eco: 31 passed**; not applicable: antenna, rebuilt, faults. equiv 6
  of 6 and rtl 6 of 6; bench 16 of 16; mutants 100% of all and of control;
  frozen 141 cells added, none removed, resized or moved, the clock tree,
  ports, pins and outline unchanged; crossings 9 of 9 (``rst_n`` to
  ``u_core_reset_reg_sync`` a reset crossing, 585 crossings in all).
* Timing: setup +9.5 ps at SS (``u_issue.lane_trim_id[27]`` to
  ``u_issue.gen_lane[4].u_lane.entry_word[2][0]``, as in the release);
  hold at FF +9.9 ps in func (``u_reg_port.rdata_held[13]`` to
  ``u_reg_port.reg_rdata[27]/SI``) and +6.6 ps in shift (``scan_in[9]`` to
  ``u_reg_port.reg_rdata[18]/SI``); recovery +286.1 ps at SS at
  ``u_core_reset_reg_sync.stage[1]``; removal +18.1 ps at FF; worst slew
  268.9 ps; port skew 42.0 ps on ``clk`` and 6.5 ps on ``reg_clk`` at FF.
  The shift hold is 1.0 ps below the first ECO's +7.6 ps on the same
  path, and 2.2 ps below the release top's +8.8 ps.
* IR drop 1.59% (VSS, inside ``u_bank2``), DRC 0, LVS and routing pass.
* ``scripts/scan_shift.sh --top cpe --chain 'scan_in[9]:scan_out[9]'`` on
  the ECO database: 89 flops, inverting, 289 bits compared, 0 wrong.
* ``scripts/port_clock.tcl`` with ``PORT_CLOCK_TOP`` on this run: PASS;
  86 port registers on ``reg_clk`` at 147.6 ps mean at SS, the two flops of
  ``u_core_reset_reg_sync`` at 144.2 ps.
* Flat timing of both levels (``scripts/flat_timing.tcl`` with
  ``FLAT_TOP`` on this run, 4 threads): PASS in both modes at both corners.
  Setup +5.9 ps at SS in func (inside a partition, as in the release), hold
  +8.1 ps at FF in func and +6.6 ps at FF in shift. The edge comparison
  passed in func at SS (+2.0 ps) and FF (+2.8 ps) and in shift at FF
  (+4.8 ps), and failed in shift at SS with +6.2 ps at ``scan_out[5]``, the
  release's figure (``signoff/pending``, ``flat_edges``).
* Own checks on this build: ``scripts/reset_sim.sh --source
  build/eco/source`` PASS; ``eco/reg_port_timing/run.sh`` PASS, 6,012
  points; ``scripts/check_spares.tcl`` PASS, 272 spares; ``scripts/check_top.tcl``
  PASS, SLVT 1,130 of 35,651 cells (3.2%); ``scripts/pin_order.tcl`` equal
  to ``doc/pins_cpe.rst`` but for the checksum line.
* ``scripts/port_budgets.tcl`` with ``BUDGET_TOP`` on this run wrote
  ``doc/budgets.rst`` ("the build of ee7722b"): inputs' hold at FF +26.0 ps
  for rx, qh and cr and +27.9 ps for db from the top's reference register,
  +9.7 and +11.6 ps from the engine-wide mean; register port outputs
  +60.3 ps; no endpoint below zero. The port clock table in the
  integration notes is this run's ``scripts/port_clock.tcl`` output.
* The views check of ``make views-check`` was started on this build and
  stopped after 16 minutes, because its sessions and the twelfth
  run's route repair together left 6 GB of the machine's 48 GB free. It
  did not finish.

This build ran at 4 threads and the twelfth run at 11. The twelfth run's
ECO gave the same GDS, d0008da02b439239 (its ODB checksum,
74711f577549752f, differs, as the two ECO databases of the eleventh run
did).

Twelfth clean run
=================

``make signoff NUM_CORES=11`` on a fresh clone of 458e5d3 with an empty
``build/``, started 03:05 on cores 0 to 10, beside the work above on cores
11 to 14:

* The partition and the release's top rebuilt equal to release 1.2:
  partition ODB f0231966c6db10ae, GDS 34089232faf232b8; top ODB
  3d57a70482afc088, GDS 41c8a91c523924be. The top's final stage ran once;
  the stamp of 458e5d3 kept the views' sub-make from running it again.
* ``make eco`` gave ECO GDS d0008da02b439239 at 07:41.
* ``scripts/signoff.sh`` started at about 08:00.
* ``signoff cpe_bank``: SIGNOFF PASS, 28 passed. ``signoff cpe`` (the
  release's top): SIGNOFF PASS, 29 passed. Flat timing of the release's top
  passed in func at SS and FF and in shift at SS; the run had reached flat
  timing in shift at FF at 08:44.
* This record and the README were written then, with the run still going:
  its edge comparison, ``signoff cpe_eco``, the ECO's flats and own checks,
  the views check, the port clock and budget tables and both ten-chain scan
  shifts have no result here.

Not run
=======

* No clean ``make signoff`` has finished with the mended ECO (twelfth run
  above).
* The top's hand-off views and the views check have not been written or
  run from the mended ECO's database. ``doc/budgets.rst`` and the port
  clock table come from the development build above, whose GDS the twelfth
  run repeats.
* Of the shift simulations only chain 9 ran on the mended ECO.
* ``runs/signoff.csv`` keeps the first repair's ECO figures.
