top-09: make signoff from a clean checkout
==========================================

``make signoff`` (``JOBS=12``) ran in a fresh clone with an empty ``build/``: the lane from
synthesis to GDS and its views, the top from synthesis to GDS on them, then ``scripts/signoff.sh``.

A first start at commit ``d0d93f1`` built the lane, and then the top's make began synthesis into
the lane's folder: the make above it had exported the lane's ``OUT``, which the top's make took
from its environment. It was stopped before the lane's netlist was overwritten (only the lane's
synthesis stamp and log were), and commit ``6519a3e`` runs each level's make without the settings
that the make above exports. ``make signoff`` then went on in the same clone: the lane's synthesis
ran again (20 s), gave the same netlist, and no later lane stage ran again. Commit ``02ecd86``
changed only ``scripts/signoff.sh`` (both sign-off runs in the background, with ``--record``),
before that script ran.

Lane
----

Stage times on 4 threads, detailed route on 8 (``logs/runtimes.txt``)::

    synth 26 s, floorplan 34 s, pdn 51 s, scan 36 s, gplace 131 s, stitch 31 s, place 43 s,
    cts 99 s, grt 410 s, route 1615 s, final 112 s, views 7 + 44 + 47 + 42 s

The figures are lane-05's::

    route: 0 router violations
    final ss: setup 22.2 ps (TNS 0.0), hold 23.5 ps (TNS 0.0)
    final ff: setup 310.9 ps (TNS 0.0), hold 6.9 ps (TNS 0.0)

``signoff run signoff/hj_lane.toml -j 8 --record`` on this layout, run beside the top's flow::

    SIGNOFF PASS hj_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top up to global route
----------------------

Stage times on 8 threads::

    synth 53 s, floorplan 41 s, pdn 290 s, scan 44 s, gplace 478 s, stitch 142 s, place 132 s,
    cts 873 s, grt 1456 s

The clock tree and global route gave top-08's figures to the tenth of a picosecond::

    cts ss: setup -235.5 ps (TNS -36513.3), hold -119.6 ps (TNS -4712.0)
    grt ss: setup -106.3 ps (TNS -23126.5), hold -95.4 ps (TNS -4641.4)
    grt ff: setup 47.7 ps (TNS 0.0), hold -117.2 ps (TNS -13596.5)
    Total          9610562       1518165           15.80%             0 /  0 /  0

The register tree's skew
------------------------

top-08 read the register tree as 312 to 779 ps. The clock arrivals at every register clock pin of
the built tree before repair (``cts_tree.odb``, SS, placement-estimated wires, a script run in a
scratch session and not committed) show that nearly all of that spread comes from a few leaves:

.. list-table::
   :header-rows: 1

   * - registers on ``clk``
     - count
     - arrival (ps)
   * - all
     - 15,073
     - 577 to 779; 1st percentile 586, median 610, 99th percentile 654
   * - ingress ``main_keep`` and ``skid_keep``, five leaves at the die's north-west corner
       (x 2 to 6 um, y 198 to 218 um)
     - 63
     - 682 to 686
   * - snapshot ``shadow[43:54]``, ``status_tkeep_errors[31:26]``, ingress ``skid_data``, three
       leaves in the west column at y 90 um
     - 19
     - 764 to 779
   * - ``ring_clk`` registers
     - 217
     - 682 to 755

The 19 latest registers sit behind 19 cells from the port, against 14 to 18 (mostly 16) for the
rest. At global
route the worst hold endpoint under repair is one of them (``status_tkeep_errors[31]``, SI), and
top-08's worst hold failures were on the ingress skid registers. Without these 82 registers the
tree spans about 70 ps. So the next pass mends the late leaves rather than the whole tree.

Two probes on the same ``cts_tree.odb``, each in a scratch session on one thread, with scripts
that were not committed, tried to mend the late leaves by moving their leaf buffers' inputs:

.. list-table::
   :header-rows: 1

   * - probe
     - the three leaves at y 90 um
     - the five north-west leaves
   * - each late leaf (mean arrival more than 40 ps after the leaves' median of 621 ps) to the
       parent of the nearest on-time leaf
     - 4 to 17 um away; 764 to 779 ps become 625 to 634 ps
     - 88 to 105 um away; 682 to 686 ps become 673 to 686 ps
   * - as above, but a leaf with no on-time leaf within 30 um moves up its own branch, one level
       for every 30 ps late
     - as above
     - two levels up, to ``clknet_4_5_0_clk_regs``; 614 to 628 ps

After the second probe the eight leaves lie within the span of the rest of the tree (577 to 660
ps), and the latest registers of the design are ``ring_clk``'s (755 ps, behind the 18 delay
buffers of top-08's ``ring_clk`` branch). Worst hold before repair was unchanged at -116 ps, now on
``in_tdata[181]`` into ``u_front.u_ingress.skid_data[181]``: the port's hold budget counts from a
register at the mean arrival on the early side (534.5 ps), and the capturing register's clock
arrives at 684.4 ps on the late side, so 5% derates on a tree about 600 ps deep and the register's
place in it cost the port path about 150 ps. The next pass takes the leaf moves into
``flow/cts_top.tcl`` and leaves the ports' hold paths to bounded hold repair.

A route ECO in a session of its own
-----------------------------------

Before this run, a script that mends the router's last violations on the routed database was tried
on a copy of the routed lane (one thread): it removed the wires of one net and ran
``detailed_route`` again, which keeps every other wire. The router ran pin access again (15
minutes), and its first iteration visited every worker box of the design (35 minutes) and left 33
violations where there had been none; the run was cut off during the second iteration. So a repair
in a session of its own is neither quick nor clean at this size. The script was not committed, and
the top's detailed route stays bounded at seven iterations.

Detailed route and final
------------------------

The route (14 threads) took 12,266 s, 3 h 24 min, and stopped at its seventh iteration with 4
violations (``reports/route_drc.rpt``)::

    [INFO DRT-0199]   Number of violations = 28244.
    [INFO DRT-0199]   Number of violations = 4645.
    [INFO DRT-0199]   Number of violations = 3505.
    [INFO DRT-0199]   Number of violations = 164.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 4.

two M3 spacings and one M3 end-of-line keep-out between VSS and a signal net, and one M4 spacing
between two clock nets of the sketch's gated clocks. The final stage (505 s) read::

    final ss: setup -152.7 ps (TNS -11542.2), hold -132.3 ps (TNS -49699.7)
    final ff: setup 49.1 ps (TNS 0.0), hold -125.2 ps (TNS -46709.0)

Net names
---------

``scripts/signoff.sh`` then found that no tool could read the top's netlist: ``flow/cts_top.tcl``
names the output net of each buffer of the lanes' clock branch after the buffer, and a Verilog
module can't hold a net and an instance of one name (Yosys: ``Cannot add cell
`\clk_blocks_column11' because a signal with the same name was already created``; Verilator in the
scan shift; the flat timing found 90 loaded nets without parasitics, the branch's among them). The
final stage (``flow/final_top.tcl``) now renames such a net with the suffix ``_net`` and fails if
one remains; it renamed 38. It ran again on the same routed database (``make LEVEL=mariestad_hj
OUT=build/mariestad_hj_eco tcl SCRIPT=flow/final_top.tcl``, since a stage's stamp names its folder
and a copy would have rebuilt from the floorplan), and read::

    final: 38 nets renamed that shared a name with an instance
    final ss: setup -75.8 ps (TNS -9459.8), hold -104.0 ps (TNS -4473.4)
    final ff: setup 87.5 ps (TNS 0.0), hold -125.2 ps (TNS -12793.4)

The rename alone changed the figures; why the clash changed the timing within one session was not
traced. The second figures are the ones this record takes as the top's. The whole sign-off run and the project's own
checks of the top below are on this second final database. ``make signoff``'s own run of the top
(on the first) was stopped once the clash was found.

The project's own checks on the second final database
------------------------------------------------------

Each was run by hand with the command that ``scripts/signoff.sh`` gives it (two threads), in a
scratch checkout whose ``build/`` held the lane of this run and the second final database of the
top:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.py --level mariestad_hj``
     - passes
   * - ``scripts/scan_shift.sh mariestad_hj`` on the final netlists
     - passes: 48 chains, longest 1,303 flops, 23,854 output bits checked
   * - ``scripts/clock_report.tcl`` on the top
     - fails. SS: registers 482.6 to 724.8 ps (mean 535.4), lane clock pins 325.6 ps; of the
       1,018 registers on port paths, ``u_front.u_ingress.skid_data[34]`` is 189.4 ps from the
       mean, against a limit of 46.9 ps. FF: 298.2 to 487.5 ps, lane pins 213.5 ps
   * - flat timing, SS ``func``
     - fails, 8 negative slacks: whole design setup -75.8 ps, hold -104.0 ps; across the lane
       boundaries setup into ``u_lane4`` -6.2 ps (through the lane's hold buffer ``hold5425``),
       hold out of lanes 2 to 5 -26.6 to -39.4 ps into the merge queues' first entries; the test
       pins' port paths setup -50.0 ps
   * - flat timing, SS ``shift``
     - fails, 5 negative slacks: setup +208.9 ps, hold -104.0 ps
   * - flat timing, FF ``func`` and ``shift``
     - fail, 6 negative slacks each: hold -125.2 ps; across the boundaries -5.0 ps into
       ``u_lane0`` and -19.5 to -29.0 ps out of lanes 2 to 5
   * - ``scripts/check_budgets.py`` on the routed lane
     - passes with version 1 and with version 2 (worst sum 801 ps, ``tup_row``)
   * - ``scripts/four_state.sh``, lane floorplan, lane clock report, lane scan shift
     - pass (run by ``make signoff``)

The top's share of each lane path, written by the SS ``func`` flat run
(``scripts/budget_shares.tcl``), worst over the eight lanes::

    rst_n                in        612.5   u_lane7/rst_n
    tup_key              in        588.3   u_lane4/tup_key[5]
    tup_row              in        572.4   u_lane4/tup_row[17]
    tup_op               in        514.4   u_lane3/tup_op[2]
    tup_slot             in        504.0   u_lane3/tup_slot[6]
    res_credit           in        395.7   u_lane0/res_credit
    tup_valid            in        392.2   u_lane3/tup_valid
    tup_credit           out       481.9   u_lane3/tup_credit[0]
    res_key              out       468.8   u_lane7/res_key[4]
    res_valid            out       458.2   u_lane0/res_valid
    res_build_row        out       408.3   u_lane7/res_build_row[3]
    res_probe_row        out       404.1   u_lane7/res_probe_row[26]
    res_kind             out       394.0   u_lane0/res_kind[2]
    scan_in              in        734.0   u_lane5/scan_in[1]
    scan_out             out       721.9   u_lane1/scan_out[1]

From these the lane budget's version 2 was set (mariestad-hj specification, section Lane budgets).

What the next pass changes
--------------------------

- ``flow/cts_top.tcl``: the late leaves of the register tree move up the tree as in the second
  probe above, and the branch's nets are named apart from their buffers where they are made.
- The setup paths into clock gate enables (worst now the sketch's ``u_min_gate``, -75.8 ps) and
  the top's ``scan_in`` ports in ``func``.
- Hold at the ports and on the late leaves, once the leaves are mended.
- Slew: up to 494.8 ps against 320 ps on the final database.
- The lane is rebuilt against budget version 2.

The whole sign-off run of the top
---------------------------------

``signoff run signoff/mariestad_hj.toml -j 12 --record`` on the second final database, in the same
scratch checkout, reported in this order (the pending rows then still named top-08, so each check
that passed all its items reads FAIL for a row with nothing under it)::

    PASS  size         2 of 2 items passed, 74 s
    FAIL  structure    7 of 8 items passed, 79 s        (pending row only)
    PASS  design       14 of 14 items passed, 83 s
    PASS  bench        16 of 16 items passed, 102 s
    FAIL  equiv        6 of 7 items passed, 183 s       (pending row only)
    PASS  coverage     3 of 3 items passed, 195 s
    FAIL  antenna      0 of 1 items passed, 198 s       (pending row only; no antenna rules)
    FAIL  gatesim      24 of 25 items passed, 382 s     (pending row only)
    FAIL  placement    4 of 5 items passed, 595 s       (pending row only)
    PASS  mutants      2 of 2 items passed, 664 s
    FAIL  rtl          6 of 7 items passed, 928 s       (pending row only)
    FAIL  lvs          7 of 8 items passed, 1689 s      (pending row only)
    OPEN  crossings    6 of 7 items passed, 1807 s
    FAIL  grid         7 of 8 items passed, 2002 s      (pending row only)
    FAIL  macros       7 of 8 items passed, 2158 s      (pending row only)

Later, after 4,558 to 4,624 s::

    FAIL  drc          3 of 4 items passed, 4558 s      (pending row only; 364 of 1,817 windows)
    FAIL  parasitics   3 of 4 items passed, 4620 s      (pending row only)
    OPEN  electrical   7 of 13 items passed, 4621 s     slew: 1,097 pins over 320 ps at SS, worst 494.8 ps
    OPEN  slack        22 of 30 items passed, 4624 s    setup -75.8 ps SS; output setup -34.0 ps
                                                        (scan_out[0]); hold -104.0 SS, -118.4 TT,
                                                        -125.2 ps FF
    FAIL  corners      11 of 12 items passed, 4624 s    (pending row only)
    FAIL  power        4 of 5 items passed, 4818 s      (pending row only)

``crossings`` fails on its own: the ``[[crossing]]`` entry of scheme ``other`` for ``core_rst``
and ``ring_rst`` in ``shift`` matches nothing, since the run searches only ``func``, where the
reset entry takes both. IR, routing, clocks, SDC, constrained, exceptions, levels and record
had not reported when this record was written, so the run left no verdict and ``runs/signoff.csv`` holds no figures of the top. ``signoff/pending``
lists those checks as unknown.
