top-12: ECO rounds on top-11's routed database, port nets over the south row on M7
===================================================================================

top-12 continues top-11's build (same clone, same databases up to ``eco.odb``). The first ECO
round is top-11's; ``flow/eco_top.tcl`` now takes its source, its name and its margins from the
environment, with the first round's values as defaults, and the Makefile adds two rounds:

- ``eco2`` from ``eco``: the tree is measured again on the rerouted, extracted database, an
  earlier round's delay buffers come out where a column or root now comes late, and repair runs
  with margins (15% slew and capacitance, 15 ps setup with 400 iterations, 10 ps hold, 20 ps on
  the lanes' inputs' hold, 20 ps on the merge gates' enables). Signals may use M2 to M7, and the
  nets between a south edge port (M7) and one cell in the band get guides written by the script:
  M6 along the band and M7 down over the lane.
- ``eco3`` from ``eco2``: the same, and with ``ECO_PORT_CHAINS`` and ``ECO_LANE_HOLD_BELOW``.

Why M7 for the south edge's ports
---------------------------------

eco2's first try, without the M7 change, repaired to -34.0 ps at SS, all of it on
``scan_out[0]``, which no repair move changed. Its route, from top-11's DEF::

    scan_out[8]: output978 at (502.6, 83.7) in the band, port at (499.4, 0) on M7
      M4 east to x = 538, M2 to 575, M3 down the channel between lanes 5 and 4 from y = 83.8
      to 0.9, M4 and M6 west under the lanes along the die edge to the port
      extracted: 5,978 ohm, 36.4 fF; 121 ps on the wire and a 364 ps edge at the port (SS)

The flow routes signals on M2 to M6 (``flow/setup.tcl``), and the lanes' abstracts block M1 to
M6, so such a net can't cross the south row. A full global route of eco2's edited database with
``set_routing_layers -signal M2-M7`` (a probe, 167 s) still put ``scan_out[0]``, ``scan_out[8]``
and ``scan_in[6]`` in the channels, with M7 in the guides of 11 nets in all, although it listed
M7 with 1,564,982 resources and no reduction. So the script writes those nets' guides. In eco2,
103 of the 117 nets of M7 ports were guided so; 14 (more than one cell on the net, or an M6 run
along the cell's row that would cross a lane) kept the global router's guides.

eco2
----

``logs/eco2.log`` (extracted wires of ``eco.odb``; new nets without wires)::

    eco2 start ss: setup -19.2 ps (TNS -188.2), hold 1.2 ps (TNS 0.0)
    eco2 start ff: setup 95.4 ps (TNS 0.0), hold -14.9 ps (TNS -105.7)
    start: 516 slew, capacitance or fanout violations
    clk: registers 617 ps, lane insertion 187 ps, lane target 430 ps
      clk_blocks_column11: 411 ps, 436 ps with 1 buffers
      clk_blocks_column19: 409 ps, 434 ps with 1 buffers
      clk_blocks_column28: 423 ps, 422 ps with 0 buffers
      clk_blocks_column37: 443 ps, 442 ps with 0 buffers
    ring_clk: registers 648 ps, lane insertion 72 ps, lane target 608 ps
      ring_clk registers: 648 ps, 697 ps with 2 buffers
    eco2 clocks ss: setup -34.0 ps (TNS -260.3), hold 5.2 ps (TNS 0.0)
    repaired: 9 slew, capacitance or fanout violations
    [INFO RSZ-0032] Inserted 3980 hold buffers.
    eco2 repaired ss: setup -34.0 ps (TNS -143.8), hold 10.7 ps (TNS 0.0)
    eco2 repaired ff: setup 92.7 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
    eco2: 103 nets of M7 ports guided over the south row on M7, 14 kept as routed globally
    eco2: 0 router violations          (seven iterations, 4,967 s in all)

Column 37 came 13 ps late with three first-round buffers ahead of it; taking one out would have
left it 14 ps early, so the buffer went back. The final stage on eco2 (flow's extraction)::

    final ss: setup -140.8 ps (TNS -210.5), hold 8.8 ps (TNS 0.0)
    final ff: setup 106.6 ps (TNS 0.0), hold -12.9 ps (TNS -12.9)

Slew misses at SS fell to 29 (526 after the first round), the worst on ``wire18546/A``
(434 ps) and ``hold32260/A`` (392 ps), the rest under 333 ps on scan enable pins. No
``scan_out`` path is below zero. The -140.8 ps is one path::

    scan_in[16] (635.6, 0) -> hold35714 at (666.0, 83.7), new in eco2, in the band
      -> hold32260 at (757.2, 2.7) -> wire7361 at (757.2, 1.6) -> hold32261 at (757.2, 42.1)
      -> u_lane4/scan_in[0]      -150.5 ps at SS in a probe on final.odb and final.spef

The port's net now crossed the lane on M7, but the buffers that the earlier routes had strung
along the die edge and up the east column's foot stayed there. The other setup misses were the
merge's gate enables and result registers (-15.9 to -0.9 ps) and two scan inputs of top
registers (-11.7, -11.0 ps); hold at FF missed on ``u_lane1/scan_in[3]`` (-10.4 ps).

eco3
----

eco3 adds ``ECO_PORT_CHAINS``, meant to space such buffer chains along the straight line from
the port's cell to the lane pin, and takes every lane input under 20 ps of hold (eco2 took only
those below 0, so its 20 ps lane margin acted on none). The first eco3 stopped in
``global_route -end_incremental`` on an assertion in ``removeWireUsage``: eco2's database has
M7 wires, and the layers reached M7 only after the incremental start. The script now sets them
before the start when the source is a later round's database.

A listed miss: the chain step refuses a net with a port on it, so eco3 found no chain to
straighten (``eco3: 0 port chains straightened``). Setup repair mended ``scan_in[16]`` instead
(``eco3 repaired ss: setup -7.2 ps`` in the stopped first try). The chain code stays as run;
its first step is to be corrected in a later round of the flow.

The second eco3 (``logs/eco3.log``, 5,636 s with 14 threads)::

    eco3 start ss: setup -140.8 ps (TNS -210.5), hold 8.8 ps (TNS 0.0)
    eco3 start ff: setup 106.6 ps (TNS 0.0), hold -12.9 ps (TNS -12.9)
    eco3 clocks ss: setup -163.1 ps (TNS -227.3), hold 5.9 ps (TNS 0.0)
    eco3 clocks ff: setup 106.5 ps (TNS 0.0), hold -27.5 ps (TNS -48.5)
    [INFO RSZ-0032] Inserted 367 hold buffers.
    eco3 repaired ss: setup -7.2 ps (TNS -22.1), hold 12.0 ps (TNS 0.0)
    eco3 repaired ff: setup 106.7 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
    eco3: 1283 nets changed or new
    eco3: 104 nets of M7 ports guided over the south row on M7, 13 kept as routed globally
    eco3: 0 router violations
    eco3: 70717 cells, utilization 67.1%, SLVT 2.2%

Lane inputs under 20 ps of hold each took one delay buffer (``u_lane0/ring_in_data[*]`` from
about 11 to about 23 ps at FF, and ``tup_key`` pins). The final stage on eco3 (the flow's
extraction, both corners in one session)::

    final ss: setup -113.7 ps (TNS -173.3), hold 12.1 ps (TNS 0.0)
    final ff: setup 106.2 ps (TNS 0.0), hold 2.3 ps (TNS 0.0)

Hold is met at both corners of the flow's own report for the first time; setup is not. No
sign-off run was made on eco2 or eco3: the time went to the three routes. Sign-off's
figures in ``signoff/pending`` and the README stay top-11's until a whole run on eco3's final
database.

Stage times (``logs/runtimes.txt``): eco2 4,967 s, eco3 5,636 s (14 threads, each with a full
detailed route), final 220 and 236 s.

A probe on eco3's ``final.odb`` and ``final.spef`` (SS, the functional constraints) lists 11
setup misses: ``u_lane4/scan_in[0]`` -121.9 ps (the same detoured chain from ``scan_in[16]``,
which the repair had mended on estimated wires and the route brought back), ``u_lane7/scan_in[1]``
-34.8 ps, eight of the merge's gate enables (-16.5 to -2.5 ps) and ``out_tdata[7]`` -8.5 ps.
The chain step is what the next round needs: with it, the port chains run straight to their lane
pins instead of by the east column's foot.
