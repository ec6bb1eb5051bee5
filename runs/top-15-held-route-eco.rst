top-15: a fifth ECO round that routes only what it changes
==========================================================

top-15 continues top-14's build (same clone, same databases up to ``eco4.odb``, same lane database
and the lane views with input limits). It starts from what top-14 left open: 178 lane inputs over
their edge limit at SS on eco4's final database, and the finding that a round which routes every
signal net again moves nets that it did not touch (top-14's eco5: setup -83.7 ps after its route).

The round
---------

``eco5`` is now ``flow/eco_held.sh``: passes of edits, each judged on the routes of the pass
before.

- ``flow/eco_edges.tcl`` extracts the source database in a session of its own, and in a second
  session reads that SPEF and the functional constraints (scan enable free, as in the other ECO
  rounds). It repairs slew and capacitance on the nets of the pins over their limit, with every
  other net ``dont_touch`` (``repair_design``, 20% margins); on each path under 5 ps of setup it
  takes out the delay buffers that an earlier pass of the round put there, where the endpoint keeps
  its hold margin, and resizes the path's cells (``repair_timing`` without buffering); it puts
  delay buffers ahead of lane inputs under 20 ps of hold and register inputs under 0 ps, except on
  nets that the pass itself made or repaired, which wait for the next pass. The nets whose pins
  changed lose their wires.
- ``flow/eco_route.py route`` reads the pass's DEF, makes every net that still has wires special,
  with its wire shapes as special wires, and routes the rest, globally and in detail. A net with M1
  or M2 wires or VIA12 or VIA23 cuts within 0.08 um of a cell that the pass placed, resized or
  moved is not held but routed as well. It fails on any violation that the router leaves.
- ``flow/eco_route.py splice`` writes the routed DEF's wires of those nets into the pass's database
  with the wire encoder, and checks that each spliced net, written out again, reads as the router
  wrote it; then fill and supply connection.
- The round ends with the first pass that changes nothing (at most ``ECO5_PASSES`` = 6).

What the first runs of the round showed
---------------------------------------

The round took its shape over three tries on eco4, none of which went into the flow's result:

- Extraction in the edit session rewrites the database's wires and drops the router's patches:
  the edited DEF kept 1,002 of eco4's 117,551 ``RECT`` patches. Extraction moved to a session of
  its own.
- A first pass with a hold margin of 10 ps at registers put 106 delay buffers, 99 of them at
  registers that eco4 had left between 3.7 and 10 ps at FF. Registers now take buffers only under
  0 ps, so that their nets keep their routes; lane inputs keep 20 ps.
- With every unchanged net held, the router left 21 M2 shorts after its iterations, each between a
  new cell's net and a held wire over that cell. Releasing the nets over the pass's cells (514 in
  that pass) routed clean.
- The next pass then read setup -55.3 ps at SS on ``scan_in[2]`` into ``u_lane0``: the first pass
  had put a delay buffer at the lane pin on a hold slack of 7.3 ps read without wires on the path's
  new repeater nets; routed, the path had 169 ps of hold at FF. From this came the setup step
  (the buffer came out: setup +92.0 ps, hold +74.0 ps on that pin) and the rule that a pass leaves
  the hold of the nets that it made to the next pass. A second miss, -6.6 ps on a scan path whose
  net the route had released, was resized to +4.0 ps in the same trial.

The run
-------

``make LEVEL=mariestad_hj ROUTE_THREADS=14 -o build/mariestad_hj/eco4.odb eco5`` from eco4, then
``final``. ``logs/eco5.log``:

====  ==================  =================  =======================  ====================  =========
pass  start, SS setup     start, FF hold     pins over a limit        edits                 routed
====  ==================  =================  =======================  ====================  =========
1     +1.0 ps             +3.7 ps            187 (172 nets)           334 buffers, 19       1,039 nets
                                                                      resized; 25 nets      (510
                                                                      resized for setup     released),
                                                                                            9 min 26 s
2     -5.3 ps             +1.5 ps            20 (18 nets)             33 buffers, 7         253 nets
                                                                      resized; 26 nets      (177
                                                                      resized for setup; 7  released)
                                                                      lane pins delayed
3     +4.6 ps             +2.0 ps            1                        2 buffers; 1 lane     20 nets
                                                                      pin delayed
4     +4.6 ps             +2.0 ps            0                        none                  none
====  ==================  =================  =======================  ====================  =========

Each route ended with 0 router violations; each splice matched the routed DEF. The round took
2,488 s. The final stage on it (``logs/final.log``, its own extraction)::

    final ss: setup 4.6 ps (TNS 0.0), hold 9.3 ps (TNS 0.0)
    final ff: setup 115.8 ps (TNS 0.0), hold 2.0 ps (TNS 0.0)
    final: 71356 cells, utilization 67.1%, SLVT 2.2%, worst slack 4.6 ps, TNS 0.0 ps

Cell area with taps 11,549.3 um2 (eco4's final: 11,520.9 um2).

Sign-off
--------

``scripts/signoff.sh`` (JOBS=11, LANE_JOBS=2) on this final database and the lane's unchanged one:

- Lane: SIGNOFF PASS, 27 passed.
- Top: SIGNOFF FAIL, 26 passed; failed: routing, drc, electrical.

  - electrical: every slew, capacitance and fanout item passes at SS, TT and FF in both modes; the
    item that failed is the pending row ``mariestad_hj:electrical``, which now had nothing under it
    (the row is removed).
  - slack: 30 of 30 items pass; setup +1.8 ps at SS, hold +9.3 ps SS, +8.4 ps TT, +2.0 ps FF (the
    same in both modes).
  - routing: 10 of 14 items fail, 258 findings: corner spacing 12 on M2, 136 on M3, 15 on M4;
    end-of-line keep-out 3 on M3, 60 on M4, 3 on M5; end-of-line spacing 19 on M4, 1 on M5; metal
    spacing 8 on M4, 1 on M5. Examples: ``_01619_`` and ``net16022`` at (469.865, 95.445 um),
    ``clknet_1_1_2_clk_regs`` and ``net36656`` at (518.521, 141.408 um).
  - drc: in the deck's 364 sampled windows of 1,817, 7 M2.S.6 and 100 M3.S.6 (corner-to-corner
    spacing, 20 nm) and 16 M4.S.2 (40 nm) markers, which eco4's final database did not have.
  - lvs, clocks, ir, crossings, placement, power (231.8 mW) and the rest pass.

- Own checks: floorplans, clock reports, budgets, lane and top scan shift and four-state pass.
  Flat timing passes at SS ``shift``, FF ``func`` and FF ``shift``; at SS ``func`` it fails on one
  path, ``scan_in[2]`` into ``u_lane0/res_key[15]``'s scan input, -37.7 ps: the lane pin's edge is
  within its limit now, but ``wire36762`` (a BUFx2 that eco5 placed on the wire to the lane) takes
  126.6 ps and the lane's first buffer ``hold4448`` 122.6 ps. Every pin is within its slew and
  capacitance limit in all four runs (worst ``u_lane5/hold5428/A`` 319.3 ps against 320 at SS),
  hold is +9.3 ps at SS and +2.0 ps at FF, and every lane boundary passes.

A probe on the final database matched each of the 123 drc markers to the nets with wires on its
layer within 30 nm: every marker has a net that eco5 routed; 93 pair it with a net that eco5
held, and the other 30 lie between nets that it routed, a few of them in the same pass or on one
net. The router's own check (``drt::check_drc``) over (440, 80) to (540, 145) um found 237
markers on this database against 108 on eco4's (corner spacing 84 against 8, end-of-line
keep-out 105 against 70). The router read the held nets as special wires, against which it keeps
plain spacing but, by these figures, not the corner and end-of-line rules.

What this run decided
---------------------

The round closes the top's electrical item: the lane inputs are within the views' limits, with
setup and hold met at sign-off, and the nets that it did not touch kept their routes. Its router,
holding the other nets as special wires, breaks corner and end-of-line spacing against them, so the
top fails routing and drc where eco4's database passed both. A try with the held nets read as
fixed regular wires, which the router checks, ran its first pass at about a tenth of the die in
6.5 minutes at 4 threads and 22 GB, and was stopped. What the round needs next: the held nets
near the new nets' global routes read as fixed regular wires and only the others as special
wires, and the router's check run on the result.

After the sign-off: the router's check
--------------------------------------

Probes and trial passes after the sign-off run, none of which changed the flow or the signed-off
database:

- The router's own check (``drt::check_drc`` over the whole die, about 200 s at 14 threads, with
  the signal layers set, since without them it stops on a port above M6 with DRT-0415) finds 738
  findings on eco4's database, which passed sign-off's routing and drc checks, and 1,030 on this
  final database: 296 of them involve a net that eco5 routed (164 corner spacing, 87 end-of-line
  keep-out, 22 end-of-line spacing, 13 metal spacing, 10 minimum width), 311 nets in all. It sees
  what sign-off's routing check reports, so a round can judge its routes by it.
- A pass that routed all 311 nets again, both sides of each finding, routed clean (0 router
  violations), but the next pass read 19 pins over a slew limit and setup -8.8 ps from
  ``u_lane1/scan_out[0]`` to ``scan_out[4]``: the held nets beside the findings, port nets among
  them, had moved.
- A pass that routed only the round's 180 nets again and read the other 131 as fixed regular
  wires stopped in the router with DRT-1231 (``u_merge.g_lane[7].u_queue.entries[667]$_DFF_P_/SE``
  has no access point).
- Reading every held net as a fixed regular wire routes under the router's full rules, but its
  first pass reached 60% after 22 minutes at 14 threads with 5,004 violations (held nets within a
  gcell of the new nets' global routes fixed, 20,409 nets; the rest special), and was stopped.

The next round needs the fixed partners' pins given access (or those nets routed too, as the
ECO notes for DRT-1231 advise) and the check run after each route, before sign-off.
