==================
Register port ECO
==================

This is the first repair, whose patches and script now stand in
``eco/superseded/`` and run as the live ones at d657109. The second repair
is in ``register-port-reset-window``.

A register access pending over a reset of ``rst_n`` alone could be
acknowledged with its pre-reset result. The core side raises its acknowledge
in the cycle after it makes the access, and only the core reset clears it,
two or three ``clk`` edges after ``rst_n`` falls. The register side is reset
by ``reg_rst_n`` alone, so it never learned that the core was in reset. When
``rst_n`` fell after the core had made the access and before the
acknowledge had crossed, the register side could still catch the
acknowledge, raise ``reg_ack`` while ``rst_n`` was low and drop the request.
The reset then undid a write, and a read returned the old state.

Repair
======

``eco/rtl.patch`` adds a copy of the core reset synchronizer on ``reg_clk``
(``u_core_reset_reg_sync``, asynchronous assertion, two-flop release, the
same test-mode bypass as the other two) and feeds it to the register port.
The port ignores the synchronized acknowledge while that reset is low
(``acknowledge_seen``), so it holds the request up, takes no acknowledge and
waits for the core to serve the access again after the reset. The release
comes two ``reg_clk`` edges after ``rst_n`` rises, by which time the core
has dropped any acknowledge given before the reset (interface, section
Reset, Minimum lengths). The two new flops stay out of the scan chains, as
the other synchronizer flops do.

The frozen RTL and testbench are unchanged. ``make eco-source`` applies the
patches to a copy in ``build/eco/source``.

Testbench
=========

``eco/tb.patch`` restores two checks of ``tb/cpe_tb.sv`` to the interface
rules and adds the cases that break them.

* The register monitor fails on any ``reg_ack`` raised at a ``reg_clk``
  edge at which ``rst_n`` is low, and on a read pending over a core reset
  that does not return the state after it. It used to fire only more than
  three ``reg_clk`` periods after the fall, which no minimum reset reaches.
* ``reset_core`` now ends with a sweep: ``rst_n`` at its minimum length
  falls 0 to 39 ns after ``reg_req`` rises, in steps of 1.5 ns, for a write
  and a read of CTRL, a read of ERROR and its write-1 clear (27 points
  each). Every point checks the acknowledge within 8 ``reg_clk`` cycles of
  the release and the register's value after it.
* The lane order check counts later-due words of every bank, from the
  second edge after a request's entry, against the bound of four, and the
  ``lanes`` run adds the cross-bank case for every bank at five offsets.

On the frozen RTL (``eco/rtl.patch`` left out) ``reset_core`` failed, with
12 of 27 points wrong for each kind (falls at 21.0 to 37.5 ns)::

  BENCH ERROR [reset_core] cycle 31044: reg_ack rose while the core is in reset, 17.4 ns after rst_n fell
  BENCH ERROR [reset_core] cycle 31360: write of CTRL with rst_n falling 21.0 ns after reg_req: CTRL reads 00000010 after the reset, expected 00000007 (pending over it)
  BENCH ERROR [reset_core] cycle 31544: read of CTRL pending over the core reset returned 0000000a, expected 00000010

With the bound lowered to three in a copy of the bench, ``lanes`` failed on
the cross-bank case, where all four counted words came from other banks::

  BENCH ERROR [lanes] cycle 24551: prefetch ctx acc048 bank 0 set 24 way 3 svc ec36 flags 24 left after 4 words due later that were sent from the second edge after it entered its queue

With the repair all twelve runs pass in 12.1 s together (7.9 s before). The
earliest request of the cross-bank case is sent 13 edges after its transfer,
after four later-due words. Pending accesses were acknowledged at most 3.6
``reg_clk`` cycles after ``rst_n`` rose. These runs were made on the
patched copy with the sign-off command's bench and, for the two failures,
with its Verilator command line in a scratch copy.

Layout
======

The base layout was rebuilt by ``make top-final NUM_CORES=11`` from an empty
``build/`` in 2 h 56 min. Both levels equal release 1.2's: partition ODB
f0231966c6db10ae and GDS 34089232faf232b8, top ODB 3d57a70482afc088 and GDS
41c8a91c523924be (SHA-256, first 16 digits).

``make eco`` then ran ``flow/eco/register_port.tcl`` on a copy of the top's
final database, and the flow's final report and GDS steps as the ORFS
variant ``eco``::

  ECO: acknowledge _02586_, clock clknet_2_2__leaf_reg_clk_regs, reset net6049, test mode test_mode
  ECO: _58254_/D moves to u_reg_port.acknowledge_seen_low
  ECO: _58171_/A moves to u_reg_port.acknowledge_seen_low
  ECO: _46682_/B moves to u_reg_port.acknowledge_seen_low
  ECO: removed 461 fill cells
  ECO: u_core_reset_reg_sync.stage\[0\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L at 5832 31860
  ECO: u_reg_port.acknowledge_seen_gate OR2x2_ASAP7_75t_L at 5670 31590
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DPL-0001] Placed 461 filler instances.

The three moved loads are the register port's start, request and finish
gates. The scan path from the acknowledge flop to the next flop of chain 9
stays on the flop's output. The eight cells stand 1 to 2 um from the
acknowledge flop, every other cell stayed locked, and the incremental
detailed route took 17.6 min at 11 threads. The spares were not used,
because they hold no flop with an asynchronous reset.

Sign-off
========

``signoff run signoff/cpe_eco.toml`` judges the ECO's database with the
top's limits, a ``[frozen]`` table against the release's final database and
its own size goals. The first run (-j 8) was started before the partition's
own run had finished, and failed only ``levels`` for that reason::

  FAIL  levels       0 of 1 items passed, 0 s
          fail cpe_bank: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL cpe_eco (not signed off): 29 passed; failed: levels

``signoff run signoff/cpe_bank.toml -j 6`` on the same build gave
"SIGNOFF PASS cpe_bank: 29 passed", and ``--only levels`` then passed. The
top's power and IR figures count the partitions only when ``levels``
passes, so the first run read 14.6 mW and 0.46%.

The second run (-j 11), after the partition's, passed::

  PASS  frozen       7 of 7 items passed, 171 s
  PASS  slack        39 of 39 items passed, 120 s
  PASS  crossings    9 of 9 items passed
  PASS  drc          3 of 3 items passed, 1426 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS cpe_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The crossings check lists the new synchronizer as its own reset crossing of
``rst_n`` (2 crossings), next to the other two. Recovery at its flops is
+280.7 ps at SS in the functional mode, where ``rst_n`` keeps its bound of
one core period, and +6.26 ns in shift mode, where ``eco/cpe_shift.sdc``
gives the path from ``rst_n`` to ``reg_clk`` the whole test period.

Frozen: 8 cells added, none moved, removed or resized, 108 nets routed
again. Ports, placement, clock tree (the two new flops excepted), pins, pin
order and outline are unchanged.

``make eco NUM_CORES=11`` was run a second time in another checkout of
495142f, on a copy of the base build, and gave the same ODB and GDS, so the
stage repeats bit for bit from the same inputs at that thread count.

Own checks on the same build, stepped as ``scripts/signoff.sh`` steps them:

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - flat timing, func and shift at SS and FF
     - pass: setup +5.9 ps at SS, hold +8.1 ps at FF, shift setup +364.4 ps
   * - edge comparison, func at SS and FF, shift at FF
     - pass, largest optimism +2.0, +2.8 and +4.8 ps
   * - edge comparison, shift at SS
     - fail: +6.2 ps at ``scan_out[5]``, as in release 1.2 (``signoff/pending``)
   * - reset simulation of the patched sources
     - pass, no unknown control output at either level
   * - spares against the top's spared database
     - pass, 272 spares unchanged
   * - ``scripts/check_top.tcl``
     - pass, SLVT 1,130 of 35,518 cells (3.2%)
   * - pin order
     - equal to ``doc/pins_cpe.rst`` but for the checksum line
   * - top scan shift (Verilator)
     - pass, 5,378 bits through each of the ten chains, chain 9 still 57 flops
   * - checksums
     - ODB 34f08e43995df477, GDS 08a5de71bd093630

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.2
     - With the ECO
   * - Setup, SS
     - +9.3 ps
     - +9.5 ps
   * - Hold, FF, func
     - +11.1 ps
     - +9.1 ps
   * - Hold, FF, shift
     - +8.8 ps
     - +9.0 ps
   * - Clock slew, TT
     - 20.5 ps
     - 20.5 ps
   * - Port skew, FF
     - 41.5 ps
     - 42.0 ps
   * - SLVT
     - 1,130 of 35,511
     - 1,130 of 35,518
   * - Removal, FF
     - +16.9 ps
     - +16.6 ps
   * - IR drop
     - 1.59% at 240.0 mW
     - 1.59% at 240.0 mW
   * - Flat setup SS, hold FF
     - +5.9 ps, +8.1 ps
     - +5.9 ps, +8.1 ps

Functional hold fell by 2 ps at the scan path from
``u_reg_port.u_acknowledge_sync.stage[1]`` to ``u_reg_port.write_data[4]/SI``.
Its net lost the three functional loads to the new OR2 and was routed
again, so it is lighter and faster (1.5 fF). The path is the link of
chain 9 between the two flops, and it is timed in both modes. Removal at
``u_reg_reset_sync`` moved by 0.3 ps, because its flops hang on the
``reg_clk`` leaf net (``clknet_2_2__leaf_reg_clk_regs``) that took the two
new flops and was routed again.

Review
======

Concrete cases were worked through the repaired port afterwards, in
zero-delay simulation of a copy of the patched sources and in a model of
the port with skewed internal delays. 3,296 falls of a minimum ``rst_n``
across the handshake, in 97 ps steps at four ``reg_clk`` phases, all ended
correctly, and the stale acknowledge is gone about 6.5 ns before the mask
lifts. Two faults were found and are open (design review E1 and E2,
``signoff/pending``):

* With ``rst_n`` falling tens of ps before the edge at which an access
  completes, the asynchronous mask can reach ``reg_ack`` and ``request``
  differently. In the skewed model ``reg_ack`` rose with ``request`` still
  up, the write was made again after the reset, and a stray acknowledge
  completed the next access, which was never made. The bench's 1.5 ns
  sweep in zero-delay simulation does not reach this window.
* With ``test_mode`` at 1 the bypass lifts the mask as ``rst_n`` rises,
  before a pre-reset acknowledge has left the synchronizer, and 11 of 172
  accesses of a sweep completed with pre-reset results.

Neither fix fits this ECO as run: the first needs about 64 more cells, and
both need a new layout ECO and sign-off run.

Not run
=======

* No clean ``make signoff`` includes the ECO yet. The base layout was
  rebuilt by ``make top-final`` and the ECO by ``make eco``, and the sign-off
  and own steps were run one by one on that build, as listed above.
* The hand-off views, budgets and port-clock tables were not written again
  from the ECO's database. They still describe release 1.2.
