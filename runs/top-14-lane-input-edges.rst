top-14: edges at the lanes' inputs, and a fifth ECO round
=========================================================

top-14 continues top-13's build (same clone, same databases up to ``eco4.odb``, same lane
database). It starts from the two items that top-13 left open: 9 scan enable pins over 320 ps at
FF, and flat timing at SS missing by 28.8 ps on ``scan_in[2]`` into ``u_lane0``.

What the probes found
---------------------

A probe on top-13's final database (both corners, the SPEF read before and again after the
functional constraints):

- The scan enable pins belong to one net, ``net36190``: a BUFx24 (``wire36191``) driving 67
  ``entry_key`` scan enables and two buffers, 86 fF over 26 um, with a 7 ps edge at its input and
  325.3 ps at its far pins at FF (310.5 ps at SS; the pins' capacitance is 1.05 fF at FF and
  0.80 fF at SS). The edge is the wire's, not the driver's, so a stronger or faster driver does not
  mend it; the net must be split.
- ``scan_in[2]`` runs from its input buffer at the die's west corner (56, 2 um) up the west column
  and along the band to ``u_lane0``'s pin at (220, 143 um), about 300 um with no repeater. Its edge
  at the lane pin is 434.5 ps at SS. The top's own timing of the path (lane view) reads +67.9 ps;
  flat timing reads -28.8 ps, because the lane's first buffer behind the pin (``hold4448``, 238 ps
  from the top's input buffer) takes that edge.
- The lane's views have scalar setup and hold checks, taken with an ideal edge at the pin, and no
  slew limit on any pin. So neither the top's repair nor its sign-off saw the edge that the top
  brings to a lane input. Of the 981 timed lane input pins, 178 had an edge over 320 ps at SS:
  ``ring_rst_n`` up to 3,332 ps (one BUFx10 driving all eight lanes), ``tup_*`` of lanes 3 and 4 up
  to 849 ps (220 um wires from BUFx2 to BUFx4 in the band), ``scan_in``, ``ring_in_*`` and
  ``res_credit``.

Changes
-------

- ``flow/abstract.tcl``: each Liberty view gives each lane input a ``max_transition``, the cells'
  320 ps less what the lane's own wire adds to an edge of 320 ps at the pin's loads, measured in
  the view's session after the model is written (``views/hj_lane_CORNER.input_limits.txt``). At
  SS the clock pin's is 290.1 ps, ``tup_valid``'s 311.4 ps, the others 313 to 320 ps. The views
  are otherwise the same as top-13's (compared with the limit lines taken out).
- ``scripts/flat_timing.tcl``: the flat run also holds every pin's slew and capacitance to its
  library's limit, the lanes' cells included, and fails on a miss. On top-13's final database at
  SS in ``func`` it now fails with 180 slew misses, all on lane cells behind top wires (worst
  ``u_lane3/hold4440/A``, 3,332 ps, behind ``ring_rst_n``), besides the -28.8 ps path.
- ``Makefile``: a fifth round ``eco5`` from eco4, with eco4's settings, on the new views (its
  stamp includes them); ``flow/final_top.tcl`` loads it.

eco5
----

``logs/eco5.log`` (14 threads)::

    eco5 start ss: setup 1.0 ps (TNS 0.0), hold 12.8 ps (TNS 0.0)
    eco5 start ff: setup 115.3 ps (TNS 0.0), hold 3.7 ps (TNS 0.0)
    start: 187 slew, capacitance or fanout violations
      ring_clk_blocks_column11, column19: one buffer each (633 and 636 ps to 658 and 661 ps)
      no result or skid gate took a buffer; no port chain to straighten
    eco5 clocks ss: setup 0.6 ps (TNS 0.0), hold 12.8 ps (TNS 0.0)
    [INFO RSZ-0034] Found 251 slew violations.
    [INFO RSZ-0038] Inserted 443 buffers in 251 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 107 hold buffers.
      (9 lane inputs under 20 ps of hold one delay buffer each, 4 of them ring_rst_n)
    eco5 repaired ss: setup 3.4 ps (TNS 0.0), hold 12.8 ps (TNS 0.0)
    eco5 repaired ff: setup 115.1 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
    eco5: 927 nets changed or new
    eco5: 104 nets of M7 ports guided over the south row on M7, 13 kept as routed globally
    eco5: 0 router violations
    eco5: 71540 cells, utilization 67.1%, SLVT 2.2%, worst slack 3.4 ps, TNS 0.0 ps

The stage took 5,479 s, its detailed route much as eco4's (29,477 violations after the
first, 0 after the eighth). The final stage on it::

    final ss: setup -83.7 ps (TNS -103.6), hold 5.2 ps (TNS 0.0)
    final ff: setup 115.8 ps (TNS 0.0), hold -0.1 ps (TNS -0.1)

A probe on that final database (both corners, the SPEF read before and again after the
constraints):

- Setup misses at SS on two test inputs: ``scan_in[2]`` into ``u_lane0`` -83.7 ps and
  ``scan_in[28]`` into ``u_lane7/scan_in[0]`` -19.9 ps. On ``scan_in[2]`` the path now holds a hold
  buffer at the port (46 ps), the input buffer, a BUFx2 that slew repair put in the band at
  (130.7, 84.0 um) (83 ps, with a 193 ps edge at its input and 165 ps at its output) and the lane
  pin's own delay buffer (66 ps, eco5's 20 ps lane input hold rule): 1,423.5 ps against 1,339.8.
- One hold miss at FF, -0.05 ps, on a merge queue register.
- Slew misses at SS and FF, about 35 pins: ``u_lane3/tup_row[23]`` 595.3 ps at SS against its
  319.9 ps limit, behind a BUFx2 (``place15684``) that drives 185 um; ``u_lane5/tup_row[25]``,
  ``tup_key[13]``, ``[14]`` and ``u_lane6/ring_in_data[5]`` 323 to 375 ps; and the scan enable
  pins of ``u_merge.g_lane[0]``'s queue registers and of ``u_front.u_sketch.entry_error``
  registers, up to 341.2 ps at FF (the net that top-13 left over the limit is not among them).

The round's repair sees the nets that it makes without wire parasitics (``EST-0027``: no estimated
parasitics, wire load models, which the kit does not have), and its detailed route routes every
signal net again, so each round's route moves nets that the round did not touch. Its margins (15%
on slew, 15 ps on setup) held in eco4 and did not hold here, where the round added 443 buffers on
long nets. A probe on eco5's edited database, before its route (placement estimates for every
net, then eco4's extracted SPEF read over them, then the constraints and the SPEF again), read
``wire36871/A`` at 12.4 ps, where the route gave 193 ps: reading the SPEF drops the estimates, so
the new nets stay without wires this way too. ``u_lane3/tup_row[23]`` read 271.7 ps there, just
inside the 15% margin (272 ps), and 595.3 ps after the route, which took its net another way.

eco5 was taken out of the flow, and ``final`` loads eco4 again; the view limits stay. What a next
round needs: the nets that it makes judged with wires (placement estimates for those nets alone,
or its repair run on estimates throughout and checked against the extraction after), and a route
that keeps the wires of the nets that it does not touch, which top-10's attempt did not reach
(top-11's record).

Sign-off on eco4's final database with the new views
----------------------------------------------------

``scripts/signoff.sh`` (JOBS=11, LANE_JOBS=2) on eco4's final database, restored from top-13's
copy, and the lane's unchanged final database, with the new views:

- Lane: SIGNOFF PASS, 27 passed.
- Top: SIGNOFF OPEN, 28 passed, open: electrical. Every slack item passes as in top-13 (setup
  +1.0 ps at SS, hold +3.7 ps at FF; the views' timing is unchanged). Electrical: slew over the
  limit on 178 pins at SS, 115 at TT and 108 at FF, the same in both modes, worst
  ``u_lane3/ring_rst_n`` 3.332 ns against 0.3199 ns; top-13, with the views that gave no limit,
  read 9 (at FF only). drc, lvs, routing, clocks, ir, crossings and the rest pass.
- Own checks: floorplans, clock reports, budgets, lane and top scan shift and four-state pass.
  Flat timing fails in all four runs on slew (180 pins at SS, 108 at FF, worst
  ``u_lane3/hold4440/A`` 3,332 ps at SS and 3,299 ps at FF) and at SS ``func`` also on the
  ``scan_in[2]`` path (-28.8 ps); setup and hold pass otherwise (hold +12.8 ps SS, +4.9 ps FF) and
  every lane boundary passes.

What this run decided
---------------------

The top's electrical item is open on the lane inputs, and the views that had hidden it are
corrected. The top database was built on the earlier views, so the flow from an empty ``build/``
now meets the limits from the top's first repair on; no run has built it that way yet. Repairing
the existing database in another full ECO round moved too much (eco5); the next step is a round
that judges its new nets with wires and keeps the other nets' routes.
