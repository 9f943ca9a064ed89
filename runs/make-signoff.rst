=====================================
make signoff from a clean checkout
=====================================

``make signoff NUM_CORES=8`` ran on a fresh clone of 7db20c2 with an empty
``build/`` folder. It built both levels from the RTL to GDS, then ran
``scripts/signoff.sh``. The whole run took 3 hours 1 minute.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - partition, synthesis to views (``bank-views``)
     - 54 min
     - built
   * - top, synthesis to GDS (``top-final``)
     - 65 min
     - built
   * - ``signoff run signoff/cpe_bank.toml``
     - 10 min
     - SIGNOFF OPEN, 25 checks passed, slack and electrical open
   * - ``signoff run signoff/cpe.toml``
     - 36 min
     - SIGNOFF FAIL, 23 checks passed
   * - flat timing, func and shift at SS and FF
     - 10 min
     - fail in every mode and corner (below)
   * - reset simulation
     - under 1 min
     - pass at both levels
   * - partition scan shift (Icarus)
     - 5 min
     - pass, 3,174 bits through 2,974 flops
   * - floorplan checks of both levels
     - 1 min
     - pass, top SLVT 0 of 34,339 cells
   * - top scan shift (Icarus)
     - stopped at 1 min
     - no verdict, counted as failed

The make signoff run ended with "signoff: 5 passed, 6 failed". The partition
came out exactly as in its earlier full run at 3094cbc. Its record figures
were the same, with 23,251 cells after synthesis, 3,388.1 um2 of cells and
-1.36 ps of setup. The chain walk of the top's scan shift found all ten chains
(2,974 flops each for chains 0 to 7, then 5,178 and 57). The Icarus shift was
stopped by hand after one minute, because Icarus had needed more than 85
minutes before. The Verilator version of the script (248cf17) was then run on
the same two final databases, and it passed: 5,378 bits through each of the
ten chains with no wrong bit.

Top misses of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, func, SS
     - -21.3 ps, 89 endpoints
   * - hold, func, FF
     - -2.8 ps, 1 endpoint (reset pipeline into the top's reset pipeline)
   * - removal, shift, SS
     - -98.2 ps, the four reset-synchronizer flops
   * - hold, shift, SS
     - -71.4 ps, ``scan_in[8]`` into chain 8
   * - slew
     - 469 pins over 320 ps at SS, 16 at FF
   * - port skew, func, FF
     - 59.4 ps against 56.0 ps, 33 of 253 port registers
   * - IR drop
     - 3.71% VDD, 4.43% VSS against 2%
   * - record
     - the pending row ``cpe:record`` no longer matched, since the run wrote
       the top's first row in ``runs/signoff.csv``

The top's macro check passed, so the partition LEF mismatch of the earlier
top build is gone. Flat timing (``scripts/flat_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -21.3 (TNS -544.4)
     - +18.5
   * - func, FF
     - not judged
     - -13.1 (TNS -572.6)
   * - shift, SS
     - +976.9
     - -111.2
   * - shift, FF
     - not judged
     - -93.7
