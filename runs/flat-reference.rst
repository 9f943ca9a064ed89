===============================================
Flat timing: the reference of the port budgets
===============================================

The clean ``make signoff`` of 685511d (``make-signoff.rst``, sixth run) failed
flat timing in functional mode at FF, where the top's own sign-off read
+7.8 ps of hold::

  FLAT func fast hold_wns_ps -0.9 tns_ps -2.8

The five failing endpoints were input-port registers of the top:
``cr_data[30]`` into ``u_return.port_data[30]``, and ``db_data`` into
``u_db_ingress.port_data``. Both ends of these paths are top logic, so flat
timing and the top's sign-off time the same cells and wires. Only the clock
of the input delay differed.

Cause
=====

The port budgets count from the mean clock arrival at the registers. The
SDC asks for it with ``at_mean_arrival``, which takes the mean over the
registers of the loaded design, leaves out macros when the session has a
database, and names the register nearest the mean as the reference pin.

- In the top's sign-off the partitions are macros, so the mean is over the
  top's own registers. At FF in functional mode the reference was
  ``u_issue.gen_lane[6].u_lane.entry_word[1][18]$_DFFE_PP_/CLK``.
- Flat timing runs in ``sta`` on both netlists. The 8 partitions' registers
  are loaded too and outnumber the top's, so the mean and the register
  nearest it move. The input delay of ``cr_data[30]`` then counted from an
  early clock arrival of 338.9 ps.

With the top's reference pin, the same path in the same session reads::

  351.5  351.5   clock network delay (propagated)
    0.0  351.5 v input external delay
  ...
  408.2  408.2   clock network delay (propagated)
  ...
          11.7   slack (MET)

So the flat session counted the budget 12.6 ps earlier than the top's
sign-off, on the same layout. The engine's port budgets belong to the top
level and are judged by the top's sign-off, so the flat session held these
ports to a reference of its own.

Fix
===

``scripts/flat_timing.tcl`` now reads the reference pin of ``clk`` and
``reg_clk`` from the top's effective SDC of the same mode and corner
(``timing/MODE/CORNER/effective.sdc`` in the top's sign-off folder) and
puts it in place of ``[at_mean_arrival ...]`` in a copy of the mode's SDC. It
stops with ``FLAT ERROR`` when the file is missing, when it names no or
several reference pins for a clock, or when the SDC has another mean
arrival. Run with a top folder that has no timing reports, it stopped with::

  FLAT ERROR missing /tmp/khella/probe/cpe-full/timing/func/FF/effective.sdc

and exit code 2.

Before and after
================

Both columns are the databases and SPEF of the clean build of 685511d; only
the reference differs. Each run was ``sta -no_init -exit
scripts/flat_timing.tcl``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Mean over every register
     - Top's reference
   * - func, SS setup
     - +6.7 ps
     - +6.7 ps
   * - func, FF hold
     - -0.9 ps (TNS -2.8)
     - +7.8 ps
   * - shift, FF hold
     - +0.1 ps
     - +7.8 ps
   * - SS hold, both modes
     - not read
     - +18.6 ps

With the top's reference, the worst hold endpoint at FF in both modes is
``u_issue.gen_lane[1].u_lane.entry_word[3][21]$_DFFE_PP_/SI`` at +7.8 ps, a
top path that the top's sign-off also reads at +7.8 ps. ``cr_data[30]`` reads
+11.7 ps and ``db_data[9]`` +12.3 ps. The worst endpoint inside a partition
is ``u_bank0/u_directory.u_sram2.u_macro/wdata_in[25]`` at +9.3 ps.

Port budget tables
==================

``scripts/port_budgets.tcl`` times the top the same way, and its table of
the 685511d build showed the same artefact (hold -0.9 ps on the rx, qh and
cr inputs, 3 of 137 endpoints below zero). The replacement now lives in
``scripts/top_reference.tcl``, which both scripts source. On the clean
build of c577842 (seventh run) the top's input groups read, before and
after the change:

.. list-table::
   :header-rows: 1

   * - Port group, hold at FF
     - Mean over every register
     - Top's reference
   * - rx, qh and cr inputs, cq_credit
     - -2.6 ps, 6 of 137 below zero
     - +10.9 ps, 0 of 137
   * - db_valid, db_data
     - -1.3 ps, 4 of 51 below zero
     - +12.2 ps, 0 of 51

Flat timing of that build, run again with the shared script, gave the same
figures as the clean run (setup +5.0 ps, hold +3.2 ps at FF in both modes).
Run with a top folder that has no timing reports, it again stopped with
``FLAT ERROR missing .../timing/func/FF/effective.sdc`` and exit code 2.

The budget script, given the same folder, stopped with
``BUDGETS FAIL the cpe session at FF stopped``, its session having printed
``BUDGETS ERROR missing .../timing/func/FF/effective.sdc``.
