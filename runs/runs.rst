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
