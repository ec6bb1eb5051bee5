top-21: the fifth round's lists on a build from an empty build/
===============================================================

``make signoff`` from a clean checkout of commit ``f5507b7`` stopped in the fifth ECO round:
``flow/eco5_flat_sizes.txt`` named ``hold37159``, an instance of top-20's layout that the new
build does not have. The lists now name pins of the synthesized netlist, and
``flow/eco_anchors.tcl`` resolves them into the repeaters of the layout being built at the start
of the round. This record covers what ran to check that; the round itself has not run on an
``eco4`` database built from an empty ``build/``, and no whole ``make signoff`` has run.

The build
---------

A fresh clone of ``f5507b7`` with an empty ``build/``: ``make LEVEL=hj_lane final``, then
``views spef``, then ``make LEVEL=mariestad_hj eco4``, which had reached ``eco2`` when this record
was written. Stage times (``logs/runtimes.txt``)::

    lane: synth 12 s, floorplan 14 s, pdn 32 s, scan 13 s, gplace 62 s, stitch 17 s, place 24 s,
          cts 66 s, grt 229 s, route 838 s, final 66 s, views 2 + 20 + 24 + 21 s, spef 6 + 6 s
    top:  synth 26 s, floorplan 21 s, pdn 208 s, scan 27 s, gplace 176 s, stitch 72 s, place 66 s,
          cts 461 s, grt 769 s, route 5213 s, eco 5162 s

The lane's final timing: setup +22.2 ps and hold +23.5 ps at SS, hold +6.9 ps at FF. The top's
first round: at its start (extracted) setup -110.5 ps at SS, hold -92.1 ps at FF; repaired,
setup -45.1 ps and hold +5.6 ps at SS.

``scripts/signoff.sh hj_lane`` on this lane (the working tree of this commit): 4 passed, 0 failed
(floorplan, clocks, scan shift, and the sign-off run, whose verdict was SIGNOFF PASS). Run again
with no level, the lane's part passed the same four steps (SIGNOFF PASS, 26 passed, the lock not
compared since that tree had none beside it; setup +22.2 ps, hold +6.9 ps, 26.149 mW), and the
top's part then failed on the missing top database.

Resolution of the lists
-----------------------

``flow/eco_anchors.tcl`` on the top's ``route`` database of this build (2 threads, 16 s):

- sizes: 21 cells to resize: the first two repeaters after each of the ten listed result
  outputs of ``u_lane7`` (BUFx3 to BUFx6f), and the hold buffer in front of
  ``u_merge.skid_valid``'s input (BUFx2, RVT to SLVT). The repeater in front of
  ``u_lane5/scan_in[1]`` is a BUFx6f here, and the entry leaves it, since BUFx4f RVT is not
  faster.
- layers: 101 drivers whose nets go on M4-M7. 86 of the 87 instances that top-20's list named
  are among them (``wire36760``, which a later round made on top-20, is not on this database);
  the rest are the four result outputs added to the layer list and two more repeaters in front
  of ``u_lane0/scan_in[2]``.

The edit session of a first pass (``flow/eco_edges.tcl``, ``ECO_SOURCE=route``) read the
resolved lists: 21 cells resized, 66 nets to route again on M4-M7, 35 already without a wire over
5 um below M4. ``flow/eco_held.sh`` ran its new resolution step and the pass's extraction and edit
from the same database; its route step was not reached with the stage's settings, since the test
ran the script outside make and left ``ECO_SIGNAL_LAYERS`` unset, so the router read M4-M7 as
outside M2-M6 and stopped. That route was not run again.

Four bad lines each stopped the resolution with a message naming the line: a lane pin that does
not exist (``res_key[99]``), a driver given to ``before`` (the port ``scan_in[2]``), a master that is
no buffer or inverter (``NAND2x1``), and a depth that is no number.

Not run
-------

- the fifth round from this build's ``eco4`` (the first four rounds take about seven and a half
  hours here), and the final stage, views, SPEF and top sign-off after it;
- ``scripts/signoff.sh mariestad_hj`` on any build; its argument and missing-file paths were run
  (an unknown level and a missing top database each fail).
