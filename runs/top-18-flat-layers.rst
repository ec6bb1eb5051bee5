top-18: the gate enable nets on the upper layers
================================================

top-18 continues top-17's build (same databases up to ``eco5_7.odb``, the lane and its views
unchanged). It takes the fifth ECO round up again at pass 8 (``ECO_FIRST_PASS=8``,
``ECO5_PASSES=16``, ``logs/eco5.log``) with the flow of commit ``580e0cf``: a list of nets that
the round routes again on a layer range for paths that only flat timing sees
(``flow/eco5_flat_layers.txt``, read by ``flow/eco_edges.tcl``).

The flat misses and their wires
-------------------------------

top-17's flat timing failed at SS ``func`` on 8 endpoints from ``out_tready`` to the enables of
the merge unit's result and skid gates (worst -10.4 ps at group 0's result gate), which hold
+5.1 ps and more in the top's own timing: the port budgets count from the mean clock arrival at
the registers, 15.5 ps earlier at the top than in the flat netlist. Stronger drivers made them
worse in a flat what-if (top-17's record). The three last nets, read on ``eco5_7.odb``:

- ``net14732`` from ``place14733`` (BUFx12f) to the result gates of groups 0 to 6: one column of
  gates at x = 784.8 um from y = 8.1 to 98.0 um, the driver at y = 108.5 um. Routed on M3, with 28
  short pieces on M2: 36.6 ps of wire to group 0's gate, with a 110.6 ps edge.
- ``net14731`` from ``place14732`` (BUFx12f) to the result gates of groups 7 to 12: 14.6 ps of
  wire to group 12's gate, with a 45.8 ps edge.
- ``net22148`` from ``rebuffer22150`` (BUFx12f) to the skid gates: 24.6 ps of wire to group 0's
  gate, with a 74.8 ps edge.

The platform's wire table gives M3 36.3 ohm/um, M5 19.3 and M7 12.5. The list names the three
drivers with the range M4-M7. A pass releases a listed net whose wire has a shape longer than
5 um below its range; the route step lifts the net's global routes to the range (a guide on M2 or
M3 goes to each layer of the range with its direction, and the gcells of the net's pins keep
guides on every signal layer up to M7 for the climb) and fails if the net keeps a wire over 5 um
below it. The parse of the list was seen to fail on a line without a range (``M4``); the measure
of the longest wire below a range reads 51.8 um for the lane's ``net3269`` (M2), over the bound.
The route step's own check of the listed nets, since commit ``a40a232`` also a step of its own
(``flow/eco_route.py layers ODB LAYERS``), was run on pass 8's list (``eco5_8.layers``): on
``eco5_7.odb``, top-17's final database, it fails (``net14731`` on M3 70.8 um, M2 4.5 um, M4
0.6 um; a wire of 17.4 um below M4; exit status 1); on ``eco5_9.odb`` it passes with the three
nets within their ranges (``net22148`` there: M5 76.7 um, M3 13.9 um in pieces of 5 um or less,
after pass 9's repair).

The round from pass 8
---------------------

- Pass 8 found nothing else to change (setup +6.0 ps SS, hold +7.9 ps SS and +1.8 ps FF) and
  released the three nets (longest wire below M4: 17.3, 17.4 and 25.4 um). Routed alone with
  every other net's 71,440 nets held: 0 router violations; ``net14732`` on M5 100.2 um, M4
  3.2 um, M3 0.7 um; ``net14731`` on M5 64.2 um, M7 5.3 um, M4 2.8 um, M3 1.0 um, M2 0.4 um;
  ``net22148`` on M5 98.7 um, M3 3.2 um, M4 2.6 um, M2 0.3 um.
- Pass 9, on the extracted routes: setup +11.5 ps SS (top-17: +6.0 ps, on these paths), hold
  +7.9 ps SS and +1.8 ps FF; each listed net in its range; nothing to change. Its check, with every
  pass of the round counted as routed with held wires: 795 findings, 96 between two nets, 21 of
  those with a net of the round (corner spacing 13, end-of-line keep-out 8), one of them on
  ``net22148`` (M2 corner spacing at a skid gate's pin): 40 nets.
- The repair (``logs/eco5_9_repair.log``, 14 threads, 31.0 GB at its peak, 45 minutes): 2,434
  nets of the round or without guides got 279,394 guides on the gcells of their own wires; no pin
  stopped it.

  =========================================  ===========  =================
  pass                                       violations   time
  =========================================  ===========  =================
  first, every wire kept, offset 0               562      19 min 37 s
  repair 1                                         6      21 min 15 s
  repair 2                                         1       0 min 15 s
  repair 3                                         1       0 min 8 s
  repair 4                                         0       0 min 3 s
  =========================================  ===========  =================

  It changed the wires of 261 nets, 15 of which no pass of the round had routed.
- Pass 10 found nothing to change (setup +11.5 ps SS, hold +7.8 ps SS and +1.7 ps FF), and
  nothing had been routed with held wires since the repair, so the round ended on
  ``eco5_9.odb``. The stage took 3,715 s from pass 8.

The final stage (``logs/final.log``)::

    final: 71359 cells, utilization 67.1%, SLVT 2.2%, worst slack 11.5 ps, TNS 0.0 ps
    final ss: setup 11.5 ps (TNS 0.0), hold 7.8 ps (TNS 0.0)
    final ff: setup 131.9 ps (TNS 0.0), hold 1.7 ps (TNS 0.0)

Flat timing
-----------

``scripts/flat_timing.sh ss func`` on the final netlists and wires (8 threads, 106 s): PASS.
Worst setup +0.5 ps (``in_tvalid`` to ``u_front.u_ingress.skid_data[163]``), hold +7.8 ps, no pin
over its slew or capacitance limit, every lane boundary passes, test pin paths +2.4 ps. A flat
report on the same netlists names the paths under 10 ps; ``out_tready`` now reaches group 0's
result gate with 12.2 ps of wire and a 39.9 ps edge (top-17: 36.6 and 110.6 ps), +28.2 ps (top-17:
-10.4 ps), and its lowest gate, group 9's, holds +5.7 ps:

===================================================================  ==========
endpoint (from ``in_tvalid`` or ``out_tready``)                      setup (ps)
===================================================================  ==========
``u_front.u_ingress.skid_data[163]`` (``in_tvalid``)                      +0.5
``u_front.u_ingress.skid_data[160]`` (``in_tvalid``)                      +2.0
``u_merge.skid_valid`` (``out_tready``)                                   +2.3
``u_front.u_ingress.skid_keep[28]`` (``in_tvalid``)                       +2.5
``merge_valid`` (``out_tready``)                                          +4.7
``u_merge.g_group[9].u_result.u_gate.u_icg/ENA`` (``out_tready``)         +5.7
===================================================================  ==========

top-17's run did not list the ``in_tvalid`` paths among its misses, so they held there too.

Sign-off
--------

``scripts/signoff.sh`` (JOBS=11, LANE_JOBS=2) on this final database and the lane's unchanged one,
14 steps passed, 0 failed:

- Lane: SIGNOFF PASS, 27 passed.
- Top: SIGNOFF PASS, 29 passed (the flat-timing row was still in ``signoff/pending`` during the
  run). Slack 30 of 30 (setup +11.5 ps at SS, hold +1.7 ps at FF), electrical
  13 of 13, routing 5 of 5, drc 3 of 3 (364 of the die's 1,817 windows), lvs 7 of 7; power
  231.84 mW::

    PASS  lvs          7 of 7 items passed, 948 s
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  slack        30 of 30 items passed, 2275 s
    PASS  routing      5 of 5 items passed, 3684 s
    figures: ... power_mw=231.84 period_ns=0.938 setup_slack_ns=0.011481 hold_slack_ns=0.001748 ...
    SIGNOFF PASS mariestad_hj: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Own checks: floorplans, clock reports, budgets, lane and top scan shift and four-state pass.
  Flat timing passes in all four runs: SS ``func`` setup +0.5 ps, hold +7.8 ps, test pin paths
  +2.4 ps; SS ``shift`` setup +219.5 ps, hold +25.9 ps; FF ``func`` hold +1.7 ps; FF ``shift``
  hold +6.2 ps; no pin over its slew or capacitance limit.

What this run decided
---------------------

The misses that flat timing read from ``out_tready`` were the wire, not the drivers: routed on M5
instead of M3, the three enable nets give group 0's result gate 38.6 ps more in flat timing, and
the top's own setup goes from +6.0 to +11.5 ps in the flow and from +3.5 to +11.5 ps at
sign-off. The round taken up at pass 8 needed one repair (562 violations to 0) and ended by
itself. Flat timing now passes at both corners and in both modes, so its row leaves
``signoff/pending``. The flat margin at SS is small (+0.5 ps on ``in_tvalid`` into the ingress
skid buffer) and rests on the same 15.5 ps between the two references of the port budgets.
