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
