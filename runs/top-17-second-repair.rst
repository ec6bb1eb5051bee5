top-17: the fifth ECO round's second repair
===========================================

top-17 continues top-16's build (same databases up to ``eco5_5.odb``, the lane and its views
unchanged). It takes the round up again at pass 6 (``ECO_FIRST_PASS=6``, ``logs/eco5.log``), as
committed after top-16, with one addition: a list of cells that the round resizes for paths that
only flat timing sees (``flow/eco5_flat_sizes.txt``, read by ``flow/eco_edges.tcl``).

The flat path and its cell
--------------------------

top-16's flat timing failed at SS ``func`` on ``scan_in[2]`` into ``u_lane0/res_key[15]``'s scan
input, -36.4 ps. ``wire36762`` (BUFx2) drives 22.6 fF of wire to the lane pin with a 154.7 ps
edge. A flat run on top-16's final netlists and wires with the cell replaced in OpenSTA read:

==============  ============
``wire36762``   setup (ps)
==============  ============
BUFx2 (as is)   -36.4
BUFx4f          -5.1
BUFx6f          +3.2
BUFx12f         +5.0
==============  ============

Most of the path's delay is the wire itself, so no size gives much more. Hold on the path stays at
+213.5 ps at SS. The list names ``wire36762`` with BUFx12f.

The round from pass 6
---------------------

- Pass 6 resized ``wire36762`` to BUFx12f and found nothing else to change (setup +5.9 ps SS,
  hold +7.7 ps SS and +1.9 ps FF). Its two nets and three nets over the moved cell were routed
  with the other wires held: 5 nets, 0 router violations.
- Pass 7 found nothing to change. Its check (``drt::check_drc``, with every pass of the round
  counted as routed with held wires, since the round was taken up) read 814 findings, 121
  between two nets, 41 of those with a net of the round (corner spacing 30, end-of-line keep-out
  10, end-of-line spacing 1): 64 nets.
- The repair (``logs/eco5_7_repair.log``, 14 threads, 30.5 GB at its peak): 2,064 nets of the
  round or without guides got 249,699 guides on the gcells of their own wires; no pin stopped it
  (no net released).

  =========================================  ===========  =================
  pass                                       violations   time
  =========================================  ===========  =================
  first, every wire kept, offset 0               803      24 min 22 s
  repair 1                                        61      25 min 34 s
  repair 2                                        18       6 min 24 s
  repair 3                                         3       4 min 19 s
  repair 4                                         1       0 min 20 s
  repair 5                                         0       3 min 5 s
  =========================================  ===========  =================

  It changed the wires of 735 nets, 369 of which no pass of the round had routed. The three M2
  end-of-line keep-outs that top-16's repair had left at the clock pin of
  ``u_front.u_sketch.entry_key[948]$_DFF_P_`` are gone with the rest.
- Pass 8 found nothing to change (setup +6.0 ps SS, hold +7.9 ps SS and +1.8 ps FF, no pin over a
  limit), and nothing had been routed with held wires since the repair, so the round ended on
  ``eco5_7.odb``. The stage took 5,270 s from pass 6.

The final stage (``logs/final.log``)::

    final: 71359 cells, utilization 67.1%, SLVT 2.2%, worst slack 6.0 ps, TNS 0.0 ps
    final ss: setup 6.0 ps (TNS 0.0), hold 7.9 ps (TNS 0.0)
    final ff: setup 116.7 ps (TNS 0.0), hold 1.8 ps (TNS 0.0)

Cell area with taps 11,550.2 um2 (top-16: 11,550.0 um2).

Sign-off
--------

``scripts/signoff.sh`` (JOBS=11, LANE_JOBS=2) on this final database and the lane's unchanged one:

- Lane: SIGNOFF PASS.
- Top: SIGNOFF FAIL, 27 passed; routing and drc failed only on their pending rows ("nothing
  fails under the pending row ... remove the row"): every other item of both passed, so the
  router's findings of top-16 (27) and the drc markers in the sampled windows (20) are gone.
  Slack 30 of 30 (setup +3.46 ps at SS, hold +1.79 ps at FF), electrical 13 of 13, lvs, ir,
  clocks and the rest pass; power 231.84 mW.
- With the two rows taken out of ``signoff/pending``, the top's whole sign-off ran again on the
  same database (``signoff run -j 11 --record``, about 80 minutes): SIGNOFF PASS, 29 passed, the
  same figures::

    PASS  slack        30 of 30 items passed, 1543 s
    PASS  lvs          7 of 7 items passed, 3324 s
    PASS  routing      5 of 5 items passed, 4123 s
    PASS  drc          3 of 3 items passed, 4810 s
    figures: ... power_mw=231.84 period_ns=0.938 setup_slack_ns=0.00346 hold_slack_ns=0.001794 ...
    SIGNOFF PASS mariestad_hj: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Own checks: floorplans, clock reports, budgets, lane and top scan shift and four-state pass.
  Flat timing passes at SS ``shift``, FF ``func`` and FF ``shift`` (hold +1.8 ps FF ``func``).
  At SS ``func`` the test pin paths now pass (+2.3 ps, the resized path), but the run fails on
  the result gates' enables, below.

The flat misses on ``out_tready``
---------------------------------

At SS ``func``, 8 endpoints miss setup in flat timing, all from ``out_tready`` to the enable of a
result or skid gate of the merge unit: group 0's result gate -10.4 ps, group 1's -9.6 ps, group
0's skid gate -3.9 ps, groups 12, 10, 11, 9 and 2 from -3.0 to -1.1 ps. The same paths hold
+5.1 ps in the top's own timing on the same database, and +5.0 ps on top-16's (pass 5's), so
they were in top-16's flat run too, behind its worst path: that report named the worst path
only. The difference is the reference of the port budgets: the constraints count them from the
mean clock arrival at the registers, which is 609.5 ps at SS over the top's registers and the
lanes' clock pins, and 625.0 ps in the flat netlist, whose registers are mostly the lanes' own.
``out_tready`` has 610 ps of budget after it, and the gates' clock arrives at 494 ps, early, as
at the root of the gated branches; the last wire to group 0's gate enable is 36.6 ps with a
110.6 ps edge. ``scripts/flat_timing.tcl`` now counts and lists every endpoint under 0, not only
the worst path.

What this run decided
---------------------

A second repair with no pin released closes what the held routes and the first repair left: the
router ends at 0 violations, sign-off's routing and drc items pass, and the top reads SIGNOFF
PASS. The round as committed
ends by itself, in 8 passes. The flat list mends the test pin path into ``u_lane0`` by 38.7 ps,
close to the what-if's 41.4 ps. What stays open at the top is flat timing on ``out_tready`` into
the merge unit's gate enables, by up to 10.4 ps against the flat netlist's mean arrival; mending it
needs about 11 ps on the enable nets, and another ECO pass and repair. Stronger drivers make it
worse in a flat what-if on this run's netlists and wires (group 0's and 1's gates, -10.4 and
-9.6 ps as is): ``place14733`` to BUFx16f -12.8 and -11.9 ps, to BUFx24 -17.1 and -16.3 ps;
``input423`` to BUFx16f -13.7 and -12.9 ps; ``rebuffer22151`` to BUFx12f -11.0 and -10.1 ps.
``place14733``'s net carries 16.3 fF of wire to seven gate enables; a buffer of their own for
group 0's and group 1's gates, near them, would shorten their last wire.
