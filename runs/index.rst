====
Runs
====

Each row is one flow run that decided something. Timing is the slow corner
(SS, 0.63 V, 100 C) with the 5% derate and the 35 ps setup uncertainty, at
the stage reached. Hold is the fast corner with ideal clocks. Area is the
standard-cell area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `bank-trial-place`_
     - cpe_bank
     - a9bc712 + lane revision
     - global placement
     - -83.0
     - -21,252
     - +13.3
     - not routed
     - not routed
     - 2,962 (synthesis)

.. _bank-trial-place: bank-trial-place.rst
