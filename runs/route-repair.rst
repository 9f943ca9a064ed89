============================================
Repair margins and route repair, both levels
============================================

The first routed top missed setup by 23.3 ps after a global route that read
+0.2 ps, and 453 pins broke the 320 ps slew limit. Nothing repaired the
design once its wires were known. Shift-mode hold at ``scan_in[8]`` and
removal at the reset synchronizers were never seen by repair, because the
flow SDC gave the chain inputs no input delay and kept the functional hold
exception on the resets. The partition missed slew on 19 scan-enable pins
at FF, where repair had read the estimates as under the limit.

Changes:

* ``SLEW_MARGIN = 20`` at both levels and ``SETUP_SLACK_MARGIN = 5`` in the
  partition.
* The flow SDC of the top gives ``scan_in[*]`` a minimum input delay and
  removes the hold exception on ``rst_n`` and ``reg_rst_n``. On the routed
  top of 76390da it then reads -80.6 ps and -90.3 ps, as sign-off does in
  shift mode.
* ``scan_in[0]`` to ``scan_in[7]`` get port buffers in ``flow/cpe/scan.tcl``.
* A route repair stage (``flow/common/route_repair.tcl``) after detailed
  routing at both levels. It extracts parasitics, repairs slew, setup and
  hold against the flow SDC, legalizes only new and resized cells, and routes
  every signal net again from its guides.

Two attempts failed on the way and are kept in the script's comments. With
only the changed nets' wires removed, the partition's first routing pass
reached 338,433 violations at 40%, and the top's stopped with broken
connectivity on nets that repair had not touched. The first partition result
was written after extraction, which drops the router's patches, and
sign-off's routing check then found 7,100 Min_Area misses on M2.

Partition
=========

The partition was rebuilt from detailed placement with the flow of 0995997
and signed off in full (``signoff run
signoff/cpe_bank.toml``, SIGNOFF FAIL, 25 checks passed). Figures are from
that run and from the route repair's own report.

.. list-table::
   :header-rows: 1

   * - Figure
     - make signoff, 7db20c2
     - this run
   * - setup, func, SS
     - -1.4 ps (take_valid, one path)
     - met
   * - feedthrough (output setup)
     - -1.4 ps, 5 endpoints
     - -4.7 ps, 7 endpoints
   * - hold, FF
     - +7.1 ps
     - +3.1 ps
   * - slew, FF
     - 19 scan-enable pins at 332 ps
     - met
   * - clock slew, TT
     - 55.4 ps, met
     - 75.9 ps against 60 ps at 4 of 2,974 clock pins
   * - DRC, LVS, routing
     - clean
     - clean
   * - IR drop
     - 0.63%
     - 0.51%
   * - cell area, utilisation
     - 3,388.1 um2, 55.9%
     - 3,398.0 um2, 56.0%

The route repair itself read::

    ROUTE REPAIR before: setup -4.1 ps, hold -1.5 ps, setup endpoints 9, hold endpoints 2, slew violations 0
    ROUTE REPAIR after: setup -4.7 ps, hold 3.9 ps, setup endpoints 7, hold endpoints 0, slew violations 0

The feedthroughs are one buffer and an 84 um wire, and repair has nothing to
size. The clock slew at TT is new in this run and its leaf nets have not
been read.

Top
===

The top was rebuilt from synthesis on those partition views with the flow
of 537fa0a and 0995997, and signed off in full (``signoff run
signoff/cpe.toml``, SIGNOFF FAIL, 24 checks passed; the failures are pending
rows that no longer fail, setup, and the record row).

.. list-table::
   :header-rows: 1

   * - Figure
     - make signoff, 7db20c2
     - this run
   * - setup, func, SS
     - -21.3 ps, 89 endpoints
     - -8.8 ps, 5 endpoints
   * - hold and removal, shift
     - -71.4 ps and -98.2 ps
     - met
   * - hold, func, FF
     - -2.8 ps
     - met (+8.2 ps worst in the run)
   * - slew
     - 469 pins at SS
     - met
   * - port buffers, port skew
     - 8 scan_in ports; 59.4 ps at FF
     - met
   * - IR drop
     - 3.71% VDD, 4.43% VSS
     - 1.46%
   * - DRC, LVS, routing
     - clean
     - clean

The route repair read::

    ROUTE REPAIR before: setup -12.6 ps, hold -1.1 ps, setup endpoints 53, hold endpoints 1, slew violations 14
    ROUTE REPAIR repaired: setup 1.5 ps, hold 10.0 ps, setup endpoints 0, hold endpoints 0, slew violations 0
    ROUTE REPAIR after: setup -8.8 ps, hold 7.9 ps, setup endpoints 5, hold endpoints 0, slew violations 0

The full reroute lost 10 ps of the repair's estimate. Flat timing on both
runs (``scripts/flat_timing.tcl``) gave setup -8.8 ps at SS and hold +0.4 ps
at FF in both modes. The top's scan shift (Verilator) passed on all ten
chains and ``scripts/check_top.tcl`` passed (SLVT 0 of 34,942 cells).

Why the incremental route failed
================================

The route repair extracts parasitics at its start, in the session that
later routes. Extraction drops the router's patches (min-area and corner
fixes) from the database, and a detailed route on such a database finds a
violation on nearly every net. The partition's crossing ECO showed it on the
routed partition of bd9ec3b: with extraction in the session, the first
iteration reached 328,296 violations at 30%, close to the 338,433 above;
with the route repair's SPEF read instead, the same route of 55 nets reached
330 at 30% and routed clean in five iterations
(``runs/feedthrough-pins.rst``, Crossing ECO). The attempt behind the
338,433 was not run again, so that it had the same cause is inferred from
its script, not measured. The route repair still routes every signal net
again; an ECO that keeps the wires of untouched nets, with extraction in a
session of its own, has not been tried at either level.

Parasitics for repair
=====================

The route repair read the detailed route's SPEF for each corner, but
``repair_design`` still logged "EST-0027 no estimated parasitics". ASAP7 has
no wire-load model, so a net that repair changed was timed with no wire
until the next extraction. After the release's repair, 4 drivers of the
partition had only part of their net annotated.

The repair now runs ``estimate_parasitics -global_routing`` after the
incremental global route, then reads the SPEF again for each corner. A net
that repair changes takes its global-route estimate, and every other net
keeps its extracted wires. Global-route estimates alone read +5.3 ps on the
partition, too optimistic to repair on, and with the SPEF read over them the
figures were those of the SPEF (-10.8 ps, 59 endpoints) exactly. The run was
on a copy of the release's routed partition, 4 threads, 71 min to GDS less
the crossing ECO and fill, which were not run.

.. list-table:: Route repair of the release's routed partition
   :header-rows: 1

   * - Figure
     - Release script
     - Fixed script
   * - EST-0027
     - logged
     - not logged
   * - repair_design
     - nothing to repair
     - nothing to repair
   * - Setup repair
     - 13 resized (5 up, 8 threshold)
     - 1 buffer, 9 resized (5 up, 4 threshold)
   * - Hold repair
     - 41 buffers
     - 42 buffers
   * - Repaired
     - -0.2 ps, hold 10.0 ps, 1 endpoint
     - -0.2 ps, hold 10.0 ps, 1 endpoint
   * - Partly annotated drivers after repair
     - 4
     - 0
   * - After reroute and extraction
     - -0.5 ps, hold 9.1 ps
     - -1.0 ps, hold 9.0 ps, 0 DRC, 0 antenna

On the release's top the repair part was run and its detailed route was
stopped, since it needs about 22 GB. There EST-0027 was logged three times
with the release script and not at all with the fixed one, and repair
inserted 54 buffers in 38 nets against 56, and 33 hold buffers against 32,
for the same repaired figures (+1.1 ps, hold 10.0 ps).
``estimate_parasitics -global_routing`` logs 402 EST-0026 warnings on the
partition, "Missing route to pin feedthrough_*", on the feedthrough nets,
whose estimates the SPEF then replaces. The fixed repair's figures on the
1.1 build are in ``make-signoff.rst``, eighth run.
