=============================
Top route and first sign-off
=============================

The top was routed from the global route of e78be09 (``grt.odb``, RTL of
66788d1, partition views of the first partition build) with 12 threads, then
filled, finished and streamed to GDS with the partition's final GDS in all
eight copies. Detailed route ended with no violation after three iterations::

    [INFO DRT-0199]   Number of violations = 2104.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 0.

The first ``signoff run signoff/cpe.toml`` on it (76390da, with the 27
trunk-buffer renames) gave SIGNOFF FAIL, 22 checks passed. DRC (0 judged
violations on 190 windows), LVS, routing, gatesim, equiv, rtl, power,
clocks, mutants (29 of 30, 17 of 20) and the goals passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause or next step
   * - setup, func, SS
     - -23.3 ps, 57 endpoints
     - lane register into the lane buffer, no repair after detailed route
   * - removal and hold, shift
     - -90.7 ps and -81.0 ps at SS
     - reset synchronizers and ``scan_in[8]``, not repaired in shift mode
   * - slew
     - 453 pins over 320 ps at SS
     - no slew repair after detailed route
   * - port buffers
     - 8 ``scan_in`` pins
     - not yet read
   * - IR drop
     - 3.71% VDD, 4.43% VSS against 2%
     - top grid not sized against the partitions' power
   * - macros
     - 12 LEF differences (Vt-layer obstructions)
     - the top was built with the first partition LEF
   * - structure, crossings
     - 36 port bits, 583 crossings with no entry
     - listed with reasons in b59cc2a, where both pass alone

Flat timing (``scripts/flat_timing.tcl`` in sta on both levels' sign-off
netlists and SPEF, the top's run above and the partition's at 3094cbc):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -23.3 (TNS -428.8)
     - +18.5
   * - func, FF
     - not judged
     - -9.0 (TNS -50.3)
   * - shift, SS
     - +980.9
     - -95.2
   * - shift, FF
     - not judged
     - -82.0

The func hold miss at FF is seen only flat, so the partition views or the
top's balance leave out about 9 ps; its paths were not read yet. The first
flat run read the SDC before the clock tree counted as built, so the port
budgets counted from ideal clocks and the outputs showed -256 ps. That run
was discarded and the script sets the tree as built.

The scan shift simulation of the top walked all ten chains on the top's clock
tree database (chains 0 to 7 of 2,974 flops through the partitions, chain 8
of 5,178 flops, chain 9 of 57).
