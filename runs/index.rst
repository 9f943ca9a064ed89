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
   * - `bank-cts-gate-leaf`_
     - cpe_bank
     - a827228 + partition layout flow
     - clock tree
     - -24.9
     - -11,325
     - -85.2
     - not routed
     - not routed
     - not read
   * - `bank-cts-one-buffer`_
     - cpe_bank
     - a827228 + partition layout flow
     - clock tree
     - -4.6
     - -319
     - +10.0
     - not routed
     - not routed
     - 3,346
   * - `bank-grt-plain`_
     - cpe_bank
     - a827228 + partition layout flow
     - global route
     - -15.3
     - -115
     - +10.0
     - 0
     - not routed
     - not read
   * - `bank-grt-resistance`_
     - cpe_bank
     - a827228 + partition layout flow
     - global route
     - +0.2
     - 0
     - +10.0
     - 0
     - not routed
     - 3,352
   * - `bank-signoff-first`_
     - cpe_bank
     - a827228 + partition layout flow
     - GDS, sign-off
     - -0.5
     - -0.5
     - +5.0
     - 0
     - 0
     - 3,352
   * - `top-scan-place`_
     - cpe
     - 66788d1
     - global placement, failed legalization (DPL-0036)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - `top-clock-tree`_
     - cpe
     - 66788d1, routed partition views
     - clock tree, global routing stopped
     - -17.9
     - -249.5
     - +9.9 (both corners in one session)
     - stopped in overflow iterations
     - not routed
     - 5,127 (34,748 cells)
   * - `top-clock-tree`_ (second run)
     - cpe
     - 66788d1, routed partition views
     - global routing
     - +0.2 (global route after repair; -25.8 after the tree)
     - 0 (-2,345 after the tree)
     - +10.0 (both corners in one session)
     - 0
     - not routed
     - 5,218 (35,030 cells)
   * - `bank-signoff-second`_
     - cpe_bank
     - a827228 + partition layout flow
     - GDS, sign-off
     - -1.4
     - -4.6
     - +7.1
     - 0
     - 0
     - 3,388
   * - `top-signoff`_
     - cpe
     - 76390da
     - sign-off, routed
     - -23.3
     - -428.8
     - -90.7 (shift removal)
     - 0
     - 0
     - 5,218
   * - `make-signoff`_
     - cpe_bank
     - 7db20c2
     - make signoff, clean
     - -1.4
     - not read
     - +7.1
     - 0
     - 0
     - 3,388
   * - `make-signoff`_
     - cpe
     - 7db20c2
     - make signoff, clean
     - -21.3
     - not read
     - -98.2 (shift removal)
     - 0
     - 0
     - 5,211
   * - `route-repair`_
     - cpe_bank
     - 0995997 flow, dev build
     - sign-off, routed
     - -4.7 (feedthroughs)
     - not read
     - +3.1
     - 0
     - 0
     - 3,398
   * - `route-repair`_
     - cpe
     - 537fa0a and 0995997 flow, dev build
     - sign-off, routed
     - -8.8
     - -26.5
     - +8.2
     - 0
     - 0
     - not read
   * - `threshold-swap`_
     - cpe
     - e441de0 stage on the route-repair top
     - stage report, routed
     - +2.2
     - 0
     - +8.2
     - 0
     - not run
     - not read
   * - `feedthrough-pins`_ (pins over the whole height)
     - cpe_bank
     - dev build, before e441de0
     - sign-off, routed
     - -10.2 (feedthroughs)
     - -28.9
     - +9.5
     - 0
     - 0
     - 3,405
   * - `feedthrough-pins`_ (same pins)
     - cpe
     - dev build, before e441de0
     - global route
     - not reached
     - not reached
     - not reached
     - 1,675
     - not routed
     - not read
   * - `make-signoff`_ (second run)
     - cpe_bank
     - e441de0
     - make signoff, clean
     - -4.1 (feedthroughs)
     - -14.1
     - +8.2
     - 0
     - 0
     - 3,404
   * - `make-signoff`_ (second run)
     - cpe
     - e441de0, last stages at e86c146
     - sign-off, routed
     - +2.5
     - 0
     - +6.9
     - 0
     - 0
     - 5,274
   * - `feedthrough-pins`_ (every M6 track)
     - cpe_bank
     - 2233793
     - route repair, clean build
     - -9.3 (feedthroughs)
     - not read
     - +9.7
     - 0
     - not read
     - not read
   * - `feedthrough-pins`_ (wide crossings)
     - cpe_bank
     - e2b8eb1 + trial rule
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - 27,299 after the first iteration
     - not read
   * - `make-signoff`_ (third run)
     - cpe_bank
     - e2b8eb1, sign-off at 9d97f37
     - make signoff, clean
     - -4.1 (feedthroughs)
     - not read
     - +8.2
     - 0
     - 0
     - 3,404
   * - `make-signoff`_ (third run)
     - cpe
     - e2b8eb1, sign-off at 9d97f37
     - make signoff, clean
     - +2.5
     - 0
     - +6.9
     - 0
     - 0
     - 5,274
   * - `make-signoff`_ (fourth run)
     - cpe_bank
     - bd9ec3b
     - make signoff, clean
     - -0.5 (feedthroughs)
     - -0.6
     - +9.1
     - 0
     - 0
     - 3,402
   * - `make-signoff`_ (fourth run)
     - cpe
     - bd9ec3b
     - make signoff, clean
     - +4.9
     - 0
     - +8.8
     - 0
     - 0
     - 5,285
   * - `feedthrough-pins`_ (crossing ECO)
     - cpe_bank
     - 4d7bf40, trial build from the routed partition of bd9ec3b
     - crossing ECO, fill, final; signoff
     - +1.5
     - 0
     - +9.3
     - 0
     - 0
     - 3,402
   * - `threshold-swap`_ (units and slew)
     - cpe
     - 7b88950, trial build from the swapped top of bd9ec3b
     - threshold swap, fill, final; signoff timing
     - +11.6
     - 0
     - +8.8
     - 0
     - not run
     - not read
   * - `make-signoff`_ (fifth run)
     - cpe_bank
     - a1b6435
     - make signoff, clean
     - +1.5 (feedthroughs)
     - 0
     - +9.3
     - 0
     - 0
     - 3,402
   * - `make-signoff`_ (fifth run)
     - cpe
     - a1b6435
     - make signoff, clean
     - +6.5
     - 0
     - +9.2
     - 0
     - 0
     - 5,285
   * - `top-slew`_ (global-route trials)
     - cpe
     - a1b6435 tree, one setting changed each
     - global route
     - +0.0 to +1.0
     - 0
     - +10.0
     - 0
     - not routed
     - not read
   * - `make-signoff`_ (sixth run)
     - cpe_bank
     - 685511d
     - make signoff, clean
     - +1.5 (feedthroughs)
     - 0
     - +9.3
     - 0
     - 0
     - 3,402
   * - `make-signoff`_ (sixth run)
     - cpe
     - 685511d
     - make signoff, clean
     - +6.7
     - 0
     - +7.8
     - 0
     - 0
     - 5,314
   * - `make-signoff`_ (seventh run, release 1.0)
     - cpe_bank
     - c577842
     - make signoff, clean
     - +1.5 (feedthroughs)
     - 0
     - +9.3
     - 0
     - 0
     - 3,402
   * - `make-signoff`_ (seventh run, release 1.0)
     - cpe
     - c577842
     - make signoff, clean
     - +5.0
     - 0
     - +9.2
     - 0
     - 0
     - 5,316
   * - `make-signoff`_ (eighth run, 1.1 with spares)
     - cpe_bank
     - e280778
     - make signoff, clean
     - -0.3
     - -0.3
     - +8.1
     - 0
     - 0
     - 3,432
   * - `make-signoff`_ (eighth run, 1.1 with spares)
     - cpe
     - e280778
     - make signoff, clean
     - +10.0
     - 0
     - +9.0
     - 0
     - 0
     - 5,363
   * - `make-signoff`_ (ninth run, release 1.1)
     - cpe_bank
     - 725317d
     - make signoff, clean
     - +0.7
     - 0
     - +8.1
     - 0
     - 0
     - 3,432
   * - `make-signoff`_ (ninth run, release 1.1)
     - cpe
     - 725317d
     - make signoff, clean
     - +6.6
     - 0
     - +9.3
     - 0
     - 0
     - 5,346
   * - `views-slew`_ (A, top on slew-indexed views)
     - cpe
     - a5fb9dc
     - sign-off, development build
     - +6.5
     - 0
     - +6.6
     - 0
     - 0
     - 5,351
   * - `views-slew`_ (C, rows cut over the partitions)
     - cpe
     - deddb69
     - sign-off, development build
     - +5.6
     - 0
     - +8.4
     - 0
     - 0
     - 5,352
   * - `views-slew`_ (C2, route repair 13 ps, swap 9 ps)
     - cpe
     - 1eecc12
     - sign-off, development build
     - +9.3
     - 0
     - +8.8
     - 0
     - 0
     - 5,368
   * - `flat-edges`_ (C2 with a buffer at each ``scan_out`` pin)
     - cpe
     - 51f836a, ``scripts/scan_out_buffers.tcl`` by hand
     - ECO on the final database, ``--only slack``
     - +9.5
     - 0
     - +8.8
     - 0
     - 0
     - not read
   * - `make-signoff`_ (tenth run, release 1.2)
     - cpe_bank
     - 51f836a
     - make signoff, clean
     - +0.7
     - 0
     - +8.1
     - 0
     - 0
     - 3,432
   * - `make-signoff`_ (tenth run, release 1.2)
     - cpe
     - 51f836a
     - make signoff, clean
     - +9.3
     - 0
     - +8.8
     - 0
     - 0
     - 5,368
   * - `register-port-eco`_
     - cpe
     - 495142f
     - functional ECO on 1.2's final database, routed
     - +9.5
     - 0
     - +9.0
     - 0
     - 0
     - 5,369
   * - `register-port-reset-window`_
     - cpe
     - b8991bc
     - second register port ECO in the eleventh make signoff, routed; equiv and rtl fail
     - +9.5
     - 0
     - +7.6
     - 0
     - 0
     - 5,388
   * - `register-port-reset-window`_
     - cpe
     - 14d3a14
     - mended second ECO on the eleventh run's build, routed at 4 threads; SIGNOFF PASS
     - +9.5
     - 0
     - +6.6
     - 0
     - 0
     - 5,390

The hand-off timing models have a record of their own,
`views-calibration`_, since that run builds no layout. So does the reference
of flat timing's port budgets, `flat-reference`_, which re-timed the sixth
run's databases. The spare stage, the mutants and the crossing ECO of 1.1 are
recorded in `spare-cells`_, `mutants`_ and `feedthrough-pins`_, and the
comparison of flat timing with the views at the top in `flat-edges`_. The
views indexed by slew and the top rebuilt on them are in `views-slew`_.

.. _bank-trial-place: bank-trial-place.rst
.. _bank-repair: placed-repair.rst
.. _top-repair: placed-repair.rst
.. _top-lane-register: top-lane-register.rst
.. _bank-cts-gate-leaf: bank-clock-tree.rst
.. _bank-cts-one-buffer: bank-clock-tree.rst
.. _bank-grt-plain: bank-global-route.rst
.. _bank-grt-resistance: bank-global-route.rst
.. _bank-signoff-first: bank-signoff.rst
.. _top-scan-place: top-scan-place.rst
.. _top-clock-tree: top-clock-tree.rst
.. _bank-signoff-second: bank-signoff.rst
.. _top-signoff: top-signoff.rst
.. _make-signoff: make-signoff.rst
.. _route-repair: route-repair.rst
.. _threshold-swap: threshold-swap.rst
.. _feedthrough-pins: feedthrough-pins.rst
.. _views-calibration: views-calibration.rst
.. _top-slew: top-slew.rst
.. _flat-reference: flat-reference.rst
.. _spare-cells: spare-cells.rst
.. _mutants: mutants.rst
.. _flat-edges: flat-edges.rst
.. _views-slew: views-slew.rst
.. _register-port-eco: register-port-eco.rst
.. _register-port-reset-window: register-port-reset-window.rst
