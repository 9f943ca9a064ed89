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
   * - `bank-repair`_
     - cpe_bank
     - ec5611a
     - placement repair
     - -30.8
     - -15,469
     - not run
     - not routed
     - not routed
     - 3,202
   * - `top-repair`_
     - cpe
     - ec5611a (lane buffer before its last rewrite)
     - placement repair
     - -102.5
     - -92,944
     - not run
     - not routed
     - not routed
     - not read
   * - `top-lane-register`_
     - cpe
     - 66788d1
     - placement repair
     - -17.6
     - -1,815
     - not run
     - not routed
     - not routed
     - not read

.. _bank-trial-place: bank-trial-place.rst
.. _bank-repair: placed-repair.rst
.. _top-repair: placed-repair.rst
.. _top-lane-register: top-lane-register.rst
