top-22: make signoff of the frozen RTL from an empty build
==========================================================

The RTL changed at commit ``059179c``: the ingress now takes the ``HOT_MIN`` in force with each
beat taken at the port and hands a sketch pass's first beat's value to the sketch, so a write or a
ring reset after that beat no longer changes the pass. That needs a new layout, and the same run
shows whether ``make signoff`` from a clean checkout now passes the fifth ECO round, whose lists
named instances of top-20's layout before commit ``77de0a8``.

The run: a fresh clone of commit ``059179c`` with an empty ``build/`` (a link to a folder of its
own), ``make signoff`` started by a script that sets only ``FLOW_HOME`` and ``PYTHON_EXE``, as the
Building section of the README gives. Commit ``3d73948`` was pulled into the clone 20 minutes in,
while the lane was routing: it changes only the bench and the specification's text, which no
stage of the layout reads. No step is run by hand, and no setting is changed.

RTL checks before the layout
----------------------------

On the RTL of ``059179c`` with the bench of ``3d73948`` (``/work`` tree, not the clone):

- ``signoff run --only design,bench`` at the top: design 14 of 14, bench 16 of 16 (3.96 probes a
  cycle, cold latency 13 cycles). The bench of ``3d73948`` on the RTL of ``77de0a8`` failed
  ``config_reset``: ``STATUS shows 7 hot keys, expected 1`` after the write, and in single-case
  runs 7 for 1 after the ring reset and 4 for 1 behind an earlier sketch pass's freeze.
- ``signoff run --only coverage,mutants`` at the top: lines 99.643% (1,116 of 1,120), branches
  99.145% (464 of 468); mutants 27 of 30 caught, control mutants 20 of 20; the survivors are top
  20, 21 and 25 of the mutant list, the same as before.
- ``signoff run --only design,bench,coverage,mutants`` at the lane: bench 16 of 16, lines and
  branches 100%, mutants 29 of 30 caught and control mutants 16 of 20, the survivors lane 8, 94,
  96, 100 and 103 of the mutant list, as before.
- ``scripts/four_state.sh``: FOUR-STATE PASS (797 core cycles, 849 ns); ``scripts/cdc_formal.sh``:
  CDC FORMAL PASS.
- The top's synthesis (``make LEVEL=mariestad_hj synth``): 44,124 cells in its report (the lane,
  in the clone: 17,931). Every pin that ``flow/eco5_flat_sizes.txt`` and
  ``flow/eco5_flat_layers.txt`` name is in the synthesized netlist.

The build
---------

Stage times on the lane's 4 threads and the top's 8, detailed route and ECO rounds on 14
(``logs/runtimes.txt``), with the RTL checks above and CI beside it for part of the time::

    lane: synth 16 s, floorplan 16 s, pdn 34 s, scan 17 s, gplace 67 s, stitch 15 s, place 24 s,
          cts 61 s, grt 239 s, route 886 s, final 64 s, views 4 + 20 + 23 + 22 s, spef 8 + 8 s
    top:  synth 46 s, floorplan 24 s, pdn 248 s, scan 34 s, gplace 223 s, stitch 66 s, place 95 s,
          cts 552 s, grt 847 s, route 4675 s, eco 5343 s

The lane's part of ``scripts/signoff.sh`` (``make signoff`` runs it once the lane's views and SPEF
are written): 4 passed, 0 failed (floorplan, clocks, scan shift, sign-off run). The sign-off run's
own lines::

    PASS  slack        36 of 36 items passed, 657 s
    PASS  drc          3 of 3 items passed, 1582 s
    figures: ... synth_cells=17926 ... cell_area_um2=3192 ... power_mw=26.149 period_ns=0.938
             setup_slack_ns=0.022227 hold_slack_ns=0.006853 ...
    SIGNOFF PASS hj_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
             goals, faults, record

The lock is not compared in the clone, which has no lock beside it; ``signoff lock`` in the
project's tree reads LOCK PASS. The lane's figures are lane-08's and top-21's (setup +22.2 ps, hold
+6.9 ps at FF, 26.149 mW): the lane's RTL and flow have not changed since.

The top
-------

The flow's own timing (``logs/*.log``, ``reports/grt.txt``), beside top-20's at the same stage
(the RTL before ``059179c``, ``runs/top-20-hot-min-layout.rst``):

.. list-table::
   :header-rows: 1

   * - stage
     - top-22
     - top-20
   * - grt, SS and FF
     - setup -197.4 ps (TNS -31.6 ns), hold -54.5 ps SS, -66.0 ps FF; 0 overflow (16.09% of the
       resources used), 64,073 cells, utilization 66.8%
     - setup -120.7 ps (TNS -18.8 ns), hold -11.7 ps SS, -41.0 ps FF; 0 overflow (15.81%),
       63,380 cells, utilization 66.7%
   * - route
     - 0 router violations, stage 4,675 s
     - 0 router violations, stage 6,049 s
   * - eco, at its start (extracted)
     - setup -88.6 ps (TNS -18.5 ns), hold -39.6 ps SS, -45.3 ps FF
     - setup -110.5 ps (TNS -6.1 ns), hold -13.8 ps SS, -92.1 ps FF
   * - eco, repaired
     - setup -57.9 ps (TNS -0.38 ns), hold +5.2 ps SS, +5.0 ps FF; 5,764 nets changed or new
     - setup -45.1 ps (TNS -0.17 ns), hold +5.6 ps SS, +5.0 ps FF; 5,995 nets
   * - eco, after its detailed route
     - 0 router violations; 66,622 cells, utilization 66.9%, SLVT 2.6%; stage 5,343 s
     - 0 router violations; 66,313 cells, SLVT 2.2%; stage 6,320 s
   * - eco2, at its start (extracted)
     - setup -62.9 ps (TNS -0.57 ns), hold +2.5 ps SS, -13.8 ps FF
     - setup -56.4 ps (TNS -0.33 ns), hold +3.3 ps SS, -11.1 ps FF
   * - eco2, repaired
     - setup -51.6 ps (TNS -0.46 ns), hold +10.1 ps SS, +10.0 ps FF; 7,982 nets changed or new
     - setup -50.1 ps (TNS -0.22 ns), hold +11.4 ps SS, +10.0 ps FF; 7,935 nets

At global route the worst paths are a scan input into ``u_lane3/scan_in[2]`` (-197.4 ps, its
launch clock 654.2 ps against 346.1 ps at the lane's pin), three more scan inputs into lanes 2
and 4 (-99.0 to -126.9 ps), and ``out_tready`` into the skid clock gate's enable (-122.7 ps): the
kinds that the third and fourth ECO rounds straighten and delay, as on top-20. After the first
round the two builds run within 13 ps of each other.

Not run yet
-----------

The detailed route of the second ECO round was running when this record was written, five hours
after the start; the third to fifth rounds, the final stage, the top's views and SPEF and the top's
part of ``scripts/signoff.sh`` have not run. The run is taken up from its stamps by ``make signoff``
in the same clone.
