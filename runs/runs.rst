Runs
====

One row per run that decided something. Slack is at SS (0.63 V, 100 C) with 5% derates and 28 ps
setup uncertainty, with ideal clocks and placement-estimated wires unless the stage says otherwise.
Area is the standard-cell area with taps. Columns that a stage does not reach are empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lane-01
     - ``hj_lane``
     - detailed placement
     - -534.5
     - -348.2
     -
     -
     -
     - 3,181.5
     - lane-01-first-placement.rst
   * - lane-02
     - ``hj_lane``
     - detailed placement
     - -38.7
     - -0.12
     -
     -
     -
     - 3,009.4
     - lane-02-insert-split.rst
   * - lane-03
     - ``hj_lane``
     - GDS and sign-off, extracted wires and a built tree
     - +13.4
     - 0
     - +22.8 at SS, +7.1 at FF
     - 0
     - 0 (router), deck clean on 36 windows
     - 3,250.8
     - lane-03-clock-tree-and-route.rst
   * - lane-03, second route
     - ``hj_lane``
     - GDS and sign-off, slew mended at global route
     - +22.2
     - 0
     - +23.5 at SS, +6.9 at FF
     - 0
     - 0 (router)
     - 3,251.4
     - lane-03-clock-tree-and-route.rst
   * - lane-04
     - ``hj_lane``
     - GDS and whole sign-off, SIGNOFF OPEN (record only)
     - +16.4
     - 0
     - +23.9 at SS, +6.2 at FF
     - 0
     - 0 (router), deck clean
     - 3,251.4
     - lane-04-bus-ports-and-sign-off.rst
   * - lane-05
     - ``hj_lane``
     - GDS and whole sign-off, SIGNOFF PASS
     - +22.2
     - 0
     - +23.5 at SS, +6.9 at FF
     - 0
     - 0 (router), deck clean
     - 3,251.4
     - lane-05-rebuild-views-and-signoff-pass.rst
   * - lane-06
     - ``hj_lane``
     - GDS and whole sign-off on budget version 2, SIGNOFF PASS
     - +16.4
     - 0
     - +23.9 at SS, +6.2 at FF
     - 0
     - 0 (router), deck clean
     - 3,251.4
     - lane-06-budget-v2.rst
   * - top-01
     - ``mariestad_hj``
     - detailed placement
     - -462 (-3,000 with ``scan_en`` free)
     - -8.0
     -
     -
     -
     - 9,475.3
     - top-01-first-placement.rst
   * - top-02
     - ``mariestad_hj``
     - detailed placement
     - -156.5
     - -3.6
     -
     -
     -
     - 9,586.6
     - top-02-reset-copies-and-chain-ends.rst
   * - top-03
     - ``mariestad_hj``
     - detailed placement
     - -305.2
     - -120.4
     -
     -
     -
     - 9,690.1
     - top-03-fences.rst
   * - top-04
     - ``mariestad_hj``
     - detailed placement
     - -97.0
     - -11.3
     -
     -
     -
     - 9,605.0
     - top-04-ports-without-fences.rst
   * - top-05
     - ``mariestad_hj``
     - detailed placement
     - -52.6
     - -2.1
     -
     -
     -
     - 9,622.0
     - top-05-ingress-reset-copy.rst
   * - top-06
     - ``mariestad_hj``
     - clock tree, stopped
     - -3,351
     - -6,944
     - 22,490 endpoints failing
     -
     -
     -
     - top-06-clock-tree-on-placement-views.rst
   * - top-07
     - ``mariestad_hj``
     - detailed placement
     - -13.4
     - -0.013
     -
     -
     -
     - 9,619.2
     - top-07-setup-repair-at-placement.rst
   * - top-08
     - ``mariestad_hj``
     - global route; detailed route at 1 violation after three hours, not finished
     - -106.3
     - -23.1
     - -95.4 at SS, -117.2 at FF (TNS -13.6 ns)
     - 0
     -
     - 10,674.5
     - top-08-clock-tree-and-route.rst
   * - top-09
     - ``mariestad_hj``
     - GDS by ``make signoff`` from a clean checkout, final stage again after a fix of net names;
       extracted wires, detailed route bounded at seven iterations
     - -75.8
     - -9.5
     - -104.0 at SS (TNS -4.5 ns), -125.2 at FF (TNS -12.8 ns)
     - 0
     - 4 (router)
     - 10,674.5
     - top-09-make-signoff.rst
   * - top-10
     - ``mariestad_hj``
     - GDS, whole sign-off run by ``make signoff`` in a fresh clone: SIGNOFF FAIL on ir, then with
       spread bump sources and the items listed SIGNOFF OPEN (ir, slack, clocks, electrical);
       late leaves moved, hold repair to 10%
     - -123.1 (sign-off)
     - -6.5
     - -25.4 at SS, -54.9 at FF (TNS -10.9 ns)
     - 0
     - 0 (router), deck and routing checks pass
     - 10,889.2
     - top-10-late-leaves.rst
   * - top-11
     - ``mariestad_hj``
     - GDS with the ECO stage (tree balanced on extracted wires, repair, second detailed route),
       M7 and M8 at 5.4 um; whole sign-off run: slack and electrical open, clocks pass
     - -17.4 (sign-off)
     - -0.2
     - +1.2 at SS, -4.6 at TT, -14.9 at FF (TNS -0.1 ns)
     - 0
     - 0 (router), deck and routing checks pass
     - 10,893.4
     - top-11-eco.rst
   * - top-12
     - ``mariestad_hj``
     - ECO rounds eco2 and eco3 on top-11's routed database (margins, port nets on M7), final
       database; no sign-off run
     - -113.7 (final stage)
     - -0.2
     - +12.1 at SS, +2.3 at FF (final stage)
     - 0
     - 0 (router)
     - 11,494.6
     - top-12-eco-rounds.rst
   * - top-13
     - ``mariestad_hj``
     - eco3 again from eco2 (port chain step and lane pin buffers corrected), final database
     - -12.2 (final stage)
     - -0.06
     - +15.4 at SS, +5.9 at FF (final stage)
     - 0
     - 0 (router)
     - 11,494.5
     - top-13-eco-fixes.rst
   * - top-13
     - ``mariestad_hj``
     - eco4 from eco3 (merge gates bound by their registers' paths), final database; whole
       sign-off run: every timing item passes, electrical open (9 slew misses at FF)
     - +1.0 (sign-off)
     - 0
     - +12.8 at SS, +12.6 at TT, +3.7 at FF (sign-off)
     - 0
     - 0 (router)
     - 11,520.9
     - top-13-eco-fixes.rst
   * - top-14
     - ``mariestad_hj``
     - eco5 from eco4 on lane views with input transition limits, final database (taken out of
       the flow)
     - -83.7 (final stage)
     - -0.10
     - +5.2 at SS, -0.1 at FF (final stage)
     - 0
     - 0 (router)
     - 11,566.4
     - top-14-lane-input-edges.rst
   * - top-14
     - ``mariestad_hj``
     - eco4's final database again; whole sign-off run with the limited lane views
     - +1.0 (sign-off)
     - 0
     - +12.8 at SS, +12.6 at TT, +3.7 at FF (sign-off); electrical open (178 slew
       misses at SS)
     - 0
     - 0 (router)
     - 11,520.9
     - top-14-lane-input-edges.rst
   * - top-15
     - ``mariestad_hj``
     - eco5 as passes that route only the changed nets with the others held, from eco4 (four
       passes), final database; whole sign-off run: electrical and slack pass, routing and drc fail
     - +1.8 (sign-off)
     - 0
     - +9.3 at SS, +8.4 at TT, +2.0 at FF (sign-off)
     - 0
     - 0 (router); sign-off routing 258 findings, drc 123 markers in sampled windows
     - 11,549.3
     - top-15-held-route-eco.rst
   * - top-16
     - ``mariestad_hj``
     - eco5 with the router's check and repair (every wire kept, passes one at a time) after
       top-15's passes; round stopped after its fifth pass, final database; whole sign-off run:
       routing and drc open on the fifth pass's held-wire routes
     - +3.4 (sign-off)
     - 0
     - +1.9 at FF (sign-off)
     - 0
     - 3 (router, after the repair); sign-off routing 27 findings, drc 20 markers in sampled
       windows
     - 11,550.0
     - top-16-router-repair.rst
   * - top-17
     - ``mariestad_hj``
     - eco5 taken up at pass 6 on top-16's databases, with one cell resized for flat timing;
       second repair, round ended after pass 8, final database; whole sign-off run: routing and
       drc pass
     - +3.5 (sign-off)
     - 0
     - +1.8 at FF (sign-off)
     - 0
     - 0 (router, after the repair); sign-off routing and drc pass
     - 11,550.2
     - top-17-second-repair.rst
   * - top-18
     - ``mariestad_hj``
     - eco5 taken up at pass 8 on top-17's databases, with three gate enable nets routed again on
       M4 to M7 for flat timing; one repair, round ended after pass 10, final database; whole
       sign-off run; flat timing passes in all four runs
     - +11.5 (sign-off)
     - 0
     - +1.7 at FF (sign-off)
     - 0
     - 0 (router, after the repair); sign-off routing and drc pass
     - 11,550.2
     - top-18-flat-layers.rst
   * - lane-07
     - ``hj_lane``
     - GDS and views by ``make signoff`` from an empty ``build/`` (fresh clone at ``c6d2a52``); no
       sign-off run
     - +22.2
     - 0
     - +23.5 at SS, +6.9 at FF
     - 0
     - 0 (router)
     - 3,251.4
     - top-19-make-signoff-empty-build.rst
   * - top-19
     - ``mariestad_hj``
     - eco2 and eco3's repair by ``make signoff`` from an empty ``build/``, on lane-07's views with
       input limits from the floorplan on; eco3's route running when recorded; no sign-off run
     - -39.3 (eco3's repair; eco2's: -63.5)
     - -0.17
     - +12.1 at SS, +10.0 at FF (eco3's repair)
     - 0
     - 0 (router)
     - 11,571.4
     - top-19-make-signoff-empty-build.rst
   * - lane-08
     - ``hj_lane``
     - GDS, views and SPEF by ``make`` from an empty ``build/``; SIGNOFF PASS (27)
     - +22.2
     - 0
     - +23.5 at SS, +6.9 at FF
     - 0
     - 0 (router)
     - 3,251.4
     - lane-08-signoff-pass.rst
   * - top-20
     - ``mariestad_hj``
     - the frozen RTL (``2bfd5f3``) by ``make signoff`` in a fresh clone from an empty ``build/``,
       on lane-08's views, taken up from its stamps several times: five ECO rounds (the fifth
       taken up at passes 2 and 5 after ``ca3c211`` and ``fa9da27``), final database, views and
       SPEF; SIGNOFF PASS (29) with the lane's SIGNOFF PASS (27); flat timing passes, its lane
       budget comparison fails on 74 pins
     - +6.1 (sign-off); flat +4.3
     - 0
     - +5.6 at FF (sign-off); flat +5.6 at FF
     - 0
     - 0 (router, every round and the fifth round's repair); sign-off routing and drc pass
     - 11,518.5
     - top-20-hot-min-layout.rst
   * - top-21
     - ``mariestad_hj``
     - a fresh clone of ``f5507b7`` from an empty ``build/``: lane to final, views and SPEF (lane
       sign-off SIGNOFF PASS, 26), top to ``eco2``; the fifth round's lists resolved on its
       ``route`` database and one edit session run on them; the fifth round itself not run
     - -45.1 (``eco`` repaired, before its route)
     -
     - +5.6 at SS (``eco`` repaired)
     - 0
     -
     -
     - top-21-anchored-eco-lists.rst
   * - top-22
     - ``mariestad_hj``
     - ``make signoff`` of the frozen RTL (``059179c``) in a fresh clone from an empty ``build/``,
       by make alone: running; lane to its views and SPEF, lane sign-off SIGNOFF PASS (26, the
       lock not compared in the clone); top through the first ECO round, the second repaired and
       in its detailed route
     - -51.6 (``eco2`` repaired, before its route)
     -
     - +10.0 at FF (``eco2`` repaired)
     - 0
     - 0 (``eco``)
     -
     - top-22-make-signoff.rst
