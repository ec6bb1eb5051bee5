top-16: the router's check and repair in the fifth ECO round
============================================================

top-16 continues top-15's build (same clone, same databases up to ``eco5_3.odb``, the lane and
its views unchanged). It starts from what top-15 left open: sign-off's routing item (258
findings) and drc item (123 markers in the sampled windows) failed on corner and end-of-line
spacing between the wires that eco5 routed and the wires that it held, which its router read as
special wires.

The router's check
------------------

``flow/eco_route.py check`` runs the router's own check (``drt::check_drc``) over the whole die
(about 4 minutes at 14 threads, loading included) and keeps the findings between two nets of which
one was routed with held wires. On top-15's final database (``eco5_3.odb``) it read 1,030 findings,
353 of them between two nets, 265 of those with a net of the round (corner spacing 164,
end-of-line keep-out 72, end-of-line spacing 20, metal spacing 9): 307 nets to act on. That is the
bad input on which the check is seen to fail. On eco4's final database, which sign-off passed, the
same command had read 738 findings, 91 of them between two nets.

Three ways to act on it
-----------------------

Each was run from ``eco5_3.odb`` after a fourth pass that found nothing to change (setup +4.6 ps
SS, hold +2.0 ps FF, no pin over a limit):

1. Route both nets of each finding again, alone, with every other net held as special wires, along
   guides on the gcells of their own wires, so that they keep their ways and delays. The 307 nets
   routed clean (1,000 router violations after its first pass, 0 after its sixth). The next pass
   mended one slew miss (``u_lane4/tup_slot[1]``, 318.7 ps against its 317.8 ps limit) and one
   lane input's hold; the check on the pass after read 192 findings with a net of the round, 174 of
   them new pairs between a net routed again and a third net that had been held. A pass of this
   kind took about 25 minutes and removed about a quarter of the findings, so it was stopped.
2. Run the detailed router on the whole database with every wire kept as a regular wire: a net with
   wires then counts as routed. The router's first three passes (worker offsets 0, -2 and -5) keep
   every wire and only find the violations, about 22 minutes each over the die at 14 threads and
   28 GB (1,565 violations after the first). Two tries stopped with DRT-1231, each on a scan
   enable pin whose net had kept its wires: ``u_merge.g_lane[7].u_queue.entries[667]$_DFF_P_/SE``
   (net18791) at 60% of the first pass, and, with that net's wires taken away,
   ``u_front.u_sketch.entry_key[924]$_DFF_P_/SE`` (net36193) as the third pass began, 47 minutes
   in.
3. The same router with its passes given one at a time (``detailed_route -single_step_dr`` and
   ``drt::step_dr``): one pass in worker boxes of 7 gcells at offset 0 that keeps every wire, routes
   the two released nets and finds the violations, then five passes in the same boxes that rip up
   and route again only around the violations, under all the router's rules. The round's nets get
   guides on the gcells of their own wires first (1,146 nets, 166,725 guides), since their stored
   guides are older than their wires. This is ``flow/eco_route.py repair``.

The repair (pass 4)
-------------------

``logs/eco5_4_repair.log``, 14 threads, 31 GB at its peak:

=========================================  ===========  =================
pass                                       violations   time
=========================================  ===========  =================
first, every wire kept, offset 0             1,653      27 min 33 s
repair 1                                       131      32 min 56 s
repair 2                                        76       8 min 54 s
repair 3                                        14      17 min 0 s
repair 4                                         4       5 min 0 s
repair 5                                         3       3 min 12 s
=========================================  ===========  =================

It changed the wires of 988 nets, 898 of which no pass of the round had routed. The three
violations left are one M2 end-of-line keep-out, between the clock net
``clknet_0_u_front.u_sketch.g_entry[9].replace_clk`` and the cell
``u_front.u_sketch.entry_key[948]$_DFF_P_``. The last three repair passes ran on about one core
(processor time equal to wall time). With the router's own pass sequence, its second and third
passes would each have been another whole-die pass like the first.

The passes after it
-------------------

``logs/eco5.log`` (``ECO_FIRST_PASS=5``, from the repaired database):

- Pass 5 read setup +5.9 ps SS, hold +7.7 ps SS and +1.9 ps FF, and 43 pins over a slew limit, all
  scan enable pins on the two scan enable nets that the repair had routed again (``net36193``, up
  to 337.8 ps against 320, and ``net18686``). Two buffers mended them; a hold buffer went ahead of
  ``u_lane0/tup_key[7]`` (20.0 ps, 33.8 ps with it). Six nets changed; routed with the other wires
  held, 25 nets (19 released from over the pass's cells), 0 router violations.
- Pass 6 found nothing to change (setup +5.9 ps SS, hold +1.9 ps FF, no pin over a limit). Its check
  read 810 findings, 120 between two nets, 40 of them with a net of the round: 25 on the nets that
  pass 5 routed with held wires, 5 that eco4's database had as well, and 10 others on nets that the
  repair's router had left without a violation of its own.

The round was stopped in pass 6's repair; ``eco5.odb`` is pass 5's
database. As committed, the round now checks only the nets routed with held wires since its last
repair: what the check reads on nets that the repair's router routed under all its rules is what
that router reads differently from the database, as on eco4's 738 findings. From pass 5's database
that is pass 5's 25 findings, which a second repair would take; no run has done so.

The final stage on pass 5's database (``logs/final.log``)::

    final ss: setup 5.9 ps (TNS 0.0), hold 7.7 ps (TNS 0.0)
    final ff: setup 116.6 ps (TNS 0.0), hold 1.9 ps (TNS 0.0)
    final: 71359 cells, utilization 67.1%, SLVT 2.2%, worst slack 5.9 ps, TNS 0.0 ps

Cell area with taps 11,550.0 um2 (top-15: 11,549.3 um2).

Sign-off
--------

``scripts/signoff.sh`` (JOBS=11, LANE_JOBS=2) on this final database and the lane's unchanged one:

- Lane: SIGNOFF PASS.
- Top: SIGNOFF OPEN, 27 passed; open: routing and drc, each under its pending row.

  - routing: 27 findings (top-15: 258). 24 lie on nets that pass 5 routed with the other wires
    held: corner spacing 4 on M2, 14 on M3, 2 on M4; end-of-line keep-out 3 and end-of-line
    spacing 1 on M4 (``_09793_`` and ``net17346`` at 116.809, 101.961 um, ``net17390`` and
    ``net36797`` at 105.918, 101.484 um). The other 3 are the M2 end-of-line keep-outs that the
    repair left, between ``clknet_0_u_front.u_sketch.g_entry[9].replace_clk`` and the cell
    ``u_front.u_sketch.entry_key[948]$_DFF_P_``. None lies on a net that only the repair routed.
  - drc: in the deck's 364 sampled windows of 1,817, 4 M2.S.6 and 14 M3.S.6 (corner-to-corner,
    20 nm) and 2 M4.S.2 (40 nm) markers, all between x = 105 and 158 um, at the routing findings
    (top-15: 123).
  - electrical: 13 of 13 items pass; slack: 30 of 30 items pass, setup +3.4 ps at SS, hold
    +1.9 ps at FF; lvs, power (231.8 mW), ir, clocks and the rest pass.

- Own checks: floorplans, clock reports, budgets, lane and top scan shift and four-state pass.
  Flat timing passes at SS ``shift``, FF ``func`` and FF ``shift``; at SS ``func`` it fails on the
  same path as in top-15, ``scan_in[2]`` into ``u_lane0/res_key[15]``'s scan input, -36.4 ps
  (``wire36762`` 126.0 ps, then the lane's ``hold4448`` 122.6 ps). Every pin is within its slew and
  capacitance limit; hold is +7.7 ps at SS and +1.9 ps at FF.

What this run decided
---------------------

The router, given every wire as a regular wire and its passes one at a time, repairs what the held
routes break: of top-15's 258 routing findings none is left, and what sign-off finds now lies on
the nets of the one pass that routed with held wires after the repair, and on three findings that
the repair itself left at a clock pin. Timing, electrical and the other items still pass. Its
cost is the whole-die first pass, about 27 minutes, and a repair of about 100 minutes in all. The
round therefore repairs after each pass that changes nothing, and checks only the nets routed with
held wires since its last repair. Next: a second repair from pass 5's database (the round as
committed), or a pass 5 that routes its few nets in the repair's way (wires kept, full rules)
rather than with held wires; and the three M2 end-of-line keep-outs at the clock pin of
``entry_key[948]``.

The flat path into ``u_lane0`` is the lane views' limit: their setup checks are scalars taken at an
ideal edge (the integration notes, section Views), so the delay that a slow edge adds inside the
lane, 122.6 ps in its first buffer here, is seen only by flat timing.
