top-10: late leaves moved, hold repair to 10%, the top's whole sign-off run
===========================================================================

The top was rebuilt from synthesis to GDS on lane-06's views in the same fresh clone as lane-06:
``make LEVEL=mariestad_hj cts`` at commit ``39dbc3c``, then ``make LEVEL=mariestad_hj final`` at
commit ``abff611``, which changed only ``flow/global_route_top.tcl``, so global route ran again on
the same clock-tree database. What changed against top-09:

- ``flow/cts_top.tcl``: the late leaves of the register tree are moved up the tree (as the second
  probe of top-09), and the clock branch's nets take the suffix ``_net`` where they are made.
- ``flow/global_route_top.tcl``: hold repair may add up to 10% of the cells (5% before).
- ``signoff/mariestad_hj.toml``: the ``[[crossing]]`` entry of scheme ``other`` for the resets in
  ``shift``, which matched nothing, is gone.
- The lane's views are lane-06's (budget version 2).

Stage times on 8 threads (``logs/runtimes.txt``)::

    synth 34 s, floorplan 20 s, pdn 210 s, scan 25 s, gplace 222 s, stitch 67 s, place 82 s,
    cts 543 s, grt 620 s (5% bound), grt 701 s (10% bound)

These are about half of top-09's; the machine differs between the two runs.

Clock tree
----------

``flow/cts_top.tcl`` found 8 of 508 leaves of ``clk``'s register tree more than 40 ps after the
leaves' median (562 ps), and moved them (``logs/cts.log``, SS, placement-estimated wires)::

    clknet_leaf_506_clk_regs 691 ps, to the parent of clkbuf_leaf_25_clk_regs, 6.2 um away: 570 ps
    clknet_leaf_507_clk_regs 734 ps, to the parent of clkbuf_leaf_1_clk_regs, 1.8 um away: 581 ps
    clknet_leaf_244..249_clk_regs 609 to 613 ps, up their branch by one level: 569 to 571 ps

The tree differs from top-09's, since the lane's views and so the placement differ: here two
leaves were far late and six a little. The lanes' branch: registers 564 ps, insertion 187 ps,
lane pins 385 ps with one chain buffer. ``ring_clk``'s lane branch reaches 618 ps against a target of
172 ps, so its 217 registers are delayed to 691 ps by 17 buffers, as in top-09. The clock gates
come at 512 ps against a target of 506 ps.

Timing by stage (the flow's own reports)::

    cts ss: setup -270.4 ps (TNS -34277.3), hold -69.6 ps (TNS -11314.2)     top-09: hold -119.6
    cts ff: setup  -13.3 ps,                 hold -64.5 ps (TNS -32449.8)
    grt ss: setup -164.4 ps (TNS -29415.5), hold -38.7 ps (TNS -8494.7)      5% bound, 3,180 buffers
    grt ff: setup   14.9 ps,                 hold -87.6 ps (TNS -23033.5)
    grt ss: setup -170.5 ps (TNS -21948.7), hold -22.7 ps (TNS -2439.6)      10% bound, 6,359 buffers
    grt ff: setup   11.3 ps,                 hold -67.6 ps (TNS -12782.2)
    grt: 63235 cells, utilization 66.7%, SLVT 2.1%; no global overflow

top-09's global route read setup -106.3 ps, hold -95.4 ps SS and -117.2 ps FF. Both hold repairs
stopped on their buffer bound (RSZ-0060): the clock tree's after 3,020 buffers with its worst at
``u_ring.register_write_data[27]`` (-69.2 ps), global route's after 6,359 with its worst
unchanged through the whole run (``u_merge.g_lane[1].u_queue.next_read_pointer[0]``, SI, -33.1 ps
with the 15 ps margin); that endpoint reads +5.4 ps of hold at SS on the saved database.

What limits setup and hold (read at global route)
--------------------------------------------------

The worst setup paths all end on clock gate enables in the merge. The worst, from the port
``out_tready`` to ``u_merge.u_skid_control.u_gate`` (SS, placement-estimated wires, a scratch
report on ``grt.odb``)::

    clock network delay (propagated)     609.3
    input external delay                 610.0   1219.3
    out_tready, input buffer, NOR2, AND3, two buffers over the wire to the gate   +157.8   1377.1
    capture: clock at the gate (early)   431.1, uncertainty -28.0, ICG setup -86.4  -> 1254.7
    slack                                                                            -122.4

The port's budget counts from the registers' mean arrival, while the gate's clock comes 178 ps
earlier on the early side, so 610 ps outside leave the gate no room however fast the logic is.
The skid groups' gates (-62 to -85 ps) and the result gates (-58 to -79 ps) read the same. The
sketch's ``u_min_gate``, top-09's worst, now passes at global route (+17.4 ps). The mend lies in
the clocking of these gates (their clock nearer the registers' mean, with the registers they gate
then later), not in repair.

The worst FF hold paths are ``ring_clk``'s into lane 0 (``ring_in_data``, -58 to -68 ps) and a
lane's ``scan_in``: the 17 delay buffers that put the ring registers at the lanes' branch at SS
do not track it at FF. The worst SS hold paths are scan inputs (-22 to -41 ps).

Detailed route and final
------------------------

The route (14 threads) took 4,302 s and reached no violation in its seventh iteration::

    [INFO DRT-0199]   Number of violations = 27515.
    [INFO DRT-0199]   Number of violations = 5115.
    [INFO DRT-0199]   Number of violations = 3602.
    [INFO DRT-0199]   Number of violations = 195.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The final stage (291 s) renamed no net, since the branch's nets are now named apart where they
are made, and read::

    final: 63235 cells, utilization 66.7%, SLVT 2.1%
    final ss: setup -120.3 ps (TNS -6463.2), hold -25.4 ps (TNS -2795.1)
    final ff: setup 46.1 ps (TNS 0.0), hold -53.4 ps (TNS -10815.0)

against top-09's setup -75.8 ps (TNS -9.5 ns) and hold -104.0 ps SS, -125.2 ps FF: hold is four
times nearer at SS and twice at FF, setup TNS a third lower, and the worst setup path moved to
the merge's skid gate.

``make signoff`` in the fresh clone
-----------------------------------

With every stage up to date, ``make signoff JOBS=10 LANE_JOBS=2`` at commit ``9a542f0`` found
nothing to rebuild at either level and ran ``scripts/signoff.sh`` through (77 minutes). It ends
with ``8 passed, 6 failed``: the top's clock report, the four flat runs and the top's sign-off run.

The project's own checks (``build/signoff/*.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, lane and top
     - pass
   * - clock report, lane
     - passes
   * - clock report, top
     - fails. SS: registers 501.0 to 587.9 ps (mean 540.9 ps; top-09 482.6 to 724.8 ps), port-path
       registers up to 47.0 ps from the mean (``u_front.u_ingress.skid_data[18]``) against 46.9 ps.
       FF: 303.7 to 375.5 ps, port-path registers within 41.4 ps. Lane clock pins at SS: lanes 0, 1,
       6 and 7 at 355.6 to 361.4 ps, lanes 2 to 5 at 290.4 to 295.7 ps, against a target of 354 ps
   * - budgets (version 2) on the routed lane
     - passes
   * - flat timing, SS ``func``
     - fails: whole design setup -104.0 ps (``out_tready`` to the skid gate), hold -40.8 ps; across
       the boundaries setup into ``u_lane4`` -12.7 ps, hold out of lanes 2 to 5 -37.0 to -40.8 ps
       into the merge queues' first entries; test pins' port paths setup -93.7 ps
   * - flat timing, SS ``shift``
     - fails: setup +222.5 ps, hold -40.8 ps
   * - flat timing, FF ``func`` and ``shift``
     - fail: hold -34.7 ps; out of lanes 2 to 5 -32.1 to -34.7 ps, into lanes 0, 1 and 6 -8.5 to
       -19.2 ps
   * - scan shift, lane and top
     - pass: top 48 chains, longest 1,303 flops, 23,854 output bits checked
   * - four-state simulation
     - passes
   * - lane sign-off
     - SIGNOFF PASS

The whole sign-off run of the top (``signoff run -j 10 --record``, 4,279 s)::

    PASS  size, structure, design, bench, equiv, coverage, crossings, gatesim, rtl, mutants, grid,
          placement, lvs, macros, power, parasitics, corners, drc (364 windows), exceptions,
          constrained, sdc, routing, levels, goals
    OPEN  electrical   slew over 320 ps: 881 pins at SS, 774 at TT, 1,197 at FF; worst 422.5 ps SS
                       (_44954_/A2), 443.2 ps FF (u_front.u_dispatch.bus_row[126] SE)
    OPEN  slack        setup -123.1 ps SS (366 endpoints, -6.5 ns), -18.0 ps TT; output setup
                       -27.0 ps (scan_out[4]); hold -25.4 ps SS, -23.9 ps TT, -54.9 ps FF
                       (1,086 endpoints, -10.9 ns; scan_in[19] into u_lane4/scan_in[3])
    OPEN  clocks       port skew 46.96 ps against 46.9 ps (SS); clock slew 76.4 ps against 60 ps
                       at TT on 2 pins (u_front.u_ingress.skid_keep[28])
    FAIL  ir           drop 5.23% VDD (36.6 mV at u_lane3), 5.53% VSS (38.7 mV at u_lane5), limit 2%
    SIGNOFF FAIL mariestad_hj: 24 passed; failed: ir; open: slack, clocks, electrical

Every check now reports: the checks that top-09's run had not reached (IR, routing, clocks, SDC,
constrained, exceptions, levels, record) took 47 to 71 minutes here. ``runs/signoff.csv`` now
holds the top's figures.

Static drop
-----------

The drop that ``ir`` reports is read at the lane instances, each a single node that takes the
lane's whole current (``ir/VDD.voltage.csv``): 20 to 37 mV across the eight lanes, while the top's
own cells read at most 20.3 mV (2.9%) on VDD and 17.4 mV on VSS. The bump sources were one point
on one strap at each 16 um pad's centre, where the plan spreads each bump over the straps under
its pad. ``scripts/power_sources.py`` now puts four points along each strap under the pad, 4 um
apart. ``signoff run --only ir`` with those sources, on the same layout (959 s)::

    fail drop/VDD: 3.5693 % (at most 2), 25 mV at u_lane4 (669.636, 42.843)
    fail drop/VSS: 3.942 % (at most 2), 27.6 mV at u_lane2 (494.676, 182.493)

The top's own cells then read at most 10.0 mV (1.4%) on VDD and 9.5 mV (1.4%) on VSS, and the lane
nodes 15 to 28 mV. How the lanes' current reaches the lanes' own M6 pins is the question for the
next pass: the lanes take it at one point in this analysis.

Slew
----

A scratch session on ``final.odb`` with the flow's ``final.spef`` at SS and FF (one thread, not
committed) counted 1,448 input pins over 320 ps on 242 nets. Most sit on the scan enable's
distribution: repair buffers (``wire*``, ``load_slew*``, BUFx24) that each drive 59 to 106 SE
pins, such as ``net18680`` (106 pins, 64 over); the rest are data nets of up to 72 loads behind
smaller repair buffers. They met the limit on placement-estimated wires, where ``repair_design``
ran, and miss it once routed. Neither the Liberty nor the SDC bounds fanout, so repair leaves such
nets whole.

What the next pass changes
--------------------------

- The lanes' clock branch: lanes 2 to 5, on the columns nearest the branch's root, are clocked
  about 60 ps before lanes 0, 1, 6 and 7; each column buffer is to be delayed to the target. This
  is the hold out of lanes 2 to 5 and the setup into lane 4.
- The merge's skid and result clock gates: ``out_tready``'s 610 ps budget leaves the gate no time,
  since its clock comes before the registers' mean; their clock is to move nearer the mean.
- ``ring_clk``'s delay chain is set at SS only and leaves FF hold at the lanes' ring inputs.
- Slew: a fanout bound for repair, and the scan enable's tree built with it.
- The lanes' current in the top's drop analysis.

``make signoff`` again, with the items listed
---------------------------------------------

Commit ``5b21c3d`` carries the spread bump sources and the pending rows from the run above.
``make signoff JOBS=10 LANE_JOBS=2`` at that commit, in the same clone with every stage up to
date, ran ``scripts/signoff.sh`` through again (73 minutes) with the same own-check results
(``8 passed, 6 failed``: the top's clock report and the four flat runs fail as above, and the top's
sign-off run is not a PASS). The lane's whole run read SIGNOFF PASS again. The top's whole run
(3,948 s) gave the same figures as the first, ``ir`` now with the spread sources::

    OPEN  ir           drop 3.57% VDD (25.0 mV at u_lane4), 3.94% VSS (27.6 mV at u_lane2)
    SIGNOFF OPEN mariestad_hj (not signed off): 24 passed; open: ir, slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

Every failure of the top is now on the pending list with its figure. ``runs/signoff.csv`` holds
the figures of both levels from these runs.
