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
(``logs/runtimes.txt``)::

    lane: synth 12 s, floorplan 14 s, pdn 32 s, scan 13 s, gplace 67 s, stitch 15 s, place 24 s,
          cts 61 s, grt 239 s, route and the rest below

Not run yet
-----------

Everything after the stages listed above.
