lane-03: clock tree, routing and GDS of the lane
================================================

This run took the lane from the placement after the timing fix of its RTL (worst setup slack
-38.7 ps with ideal clocks) through the clock tree, global routing, detailed routing, fill and GDS,
with the new stages of the Makefile::

    make LEVEL=hj_lane cts grt      # 4 threads
    make LEVEL=hj_lane final        # detailed routing on 8 threads

The scripts were first brought up on a copy of an earlier placement (-5.7 ps) in a scratch folder. The
first trial of ``cts.tcl`` read -195 ps of setup slack, every path ending on an SE pin::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -194.858 | -228.1 | -30551.5 | 488 | u_ring.scratch\[30\]$_SDFFE_PP0P_/SE

The flow leaves ``scan_en`` free so that repair buffers its tree and repairs hold on the shift
paths, but its 469 ps input budget then also counts as a 938 ps setup path into 4,500 flops. That
path does not exist in either mode (the pin is held at 0 in ``func``, and ``shift`` has 10 ns), so
the back-end scripts now drop the setup paths from ``scan_en`` while they repair. Its hold paths
and the shift paths into SI are still repaired. Sign-off reads the committed constraints unchanged.

Clock tree
----------

The tree builder would give the five SRAMs a macro tree of their own. Their clock pins are taken
off ``clk`` before ``clock_tree_synthesis`` and each is hung afterwards on the leaf net whose
driver is nearest its pin (10 to 23 um away). The constraints are then read again with
``::clock_tree_built`` set, so that the port budgets count from the mean arrival of the built
tree, and setup (SS) and hold (SS and FF, 15 ps margin) are repaired. From ``logs/cts.log``::

    [INFO CTS-0099]  Sinks 4288
    [INFO CTS-0100]  Leaf buffers 445
    [INFO CTS-0102]  Path depth 4 - 5
    [INFO RSZ-0032] Inserted 1218 hold buffers.
    cts ss: setup 0.6 ps (TNS 0.0), hold 25.1 ps (TNS 0.0)
    cts ff: setup 285.9 ps (TNS 0.0), hold 11.0 ps (TNS 0.0)

Of the 1,267 hold buffers after global routing, 877 drive an SI pin directly and most of the rest
lengthen the same chains. The scan chains are stitched by location, not by leaf, so a chain
crosses leaves whose arrivals differ by up to about 100 ps. Only four hold buffers sit on SRAM
inputs. The SRAM leaves are late: a cold SRAM is clocked at 294 ps against 205 ps for the flops
around it, because its leaf net also carries up to 23 um of wire to the pin.

Global route
------------

``global_route`` ran with a 0.25 adjustment on M2 to M6 and no ``-allow_congestion``, so any
overflow stops the stage. It ended with none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              246839         71404           28.93%             0 /  0 /  0
    grt ss: setup -0.6 ps (TNS -0.8), hold 38.2 ps (TNS 0.0)
    grt ff: setup 293.7 ps (TNS 0.0), hold 12.7 ps (TNS 0.0)

Detailed route and final
------------------------

Detailed routing took 23 minutes on 8 threads (8.5 GB) and ended clean after four iterations,
with 127,760 um of wire and 225,759 vias. Fill is plain filler cells of all three threshold
voltages, because decap placed after routing can break spacing to the wires::

    [INFO DRT-0199]   Number of violations = 5756.
    [INFO DRT-0199]   Number of violations = 611.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 194619 filler instances.

The final stage writes ``final.odb``, ``final.def`` and ``final.v`` before extraction, then streams
``final.gds`` with KLayout from the DEF. The platform's layer map is used, with absolute LEF paths,
and each cell is taken from the platform's GDS as an instance. The SRAM has no layout in the
platform, so it stays an empty cell, which sign-off takes as its LEF pins. Timing on the extracted
wires, with the constraints read as sign-off reads them::

    final ss: setup 13.4 ps (TNS 0.0), hold 22.8 ps (TNS 0.0)
    final ff: setup 311.6 ps (TNS 0.0), hold 7.1 ps (TNS 0.0)

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
   * - placed (ideal clocks)
     - -38.7
     - -124.8
     -
     -
     - 19,215
   * - clock tree
     - 0.6
     - 0
     - 25.1
     - 11.0
     - 21,363
   * - global route
     - -0.6
     - -0.8
     - 38.2
     - 12.7
     - 21,427
   * - detailed route, extracted
     - 13.4
     - 0
     - 22.8
     - 7.1
     - 21,427
   * - second route, extracted
     - 22.2
     - 0
     - 23.5
     - 6.9
     - 21,429

Sign-off
--------

``signoff run signoff/hj_lane.toml -j 8 --out build/signoff-lane`` took about 10 minutes and read
the same slack as the flow (``setup_slack_ns=0.013397 hold_slack_ns=0.00706``). It passed
placement, routing, grid, lvs, drc, slack, clocks, corners, sdc, constrained, exceptions and
macros, and failed five checks::

    fail slew/func/FF: 15 pins over; worst place4029/A 0.3341 ns (at most 0.32)
    error synth/build: the synth netlist lacks the RTL's ports tup_op, tup_slot, tup_key, tup_row, tup_credit and 8 more
    error run: runs/signoff.csv has no row for hj_lane: run once with --record, and commit it
    SIGNOFF FAIL hj_lane (not signed off): 23 passed; failed: gatesim, power, ir, electrical, record

The 15 slew misses are the inputs of one net of 80 loads, driven by a BUFx12f and loaded by the
BUFx16f and BUFx24 clones that setup repair added at global route after its last
``repair_design``. The global route stage now runs ``repair_design`` again after timing repair,
with a 10% slew and capacitance margin for the extracted wires. At global route it found two
nets over and buffered them::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.

The lane was then routed again from global route (``make LEVEL=hj_lane final``: global route 462 s,
detailed route 1,590 s on 8 threads, final 99 s). Detailed routing again ended with no violation,
with 127,759 um of wire and 226,058 vias::

    final ss: setup 22.2 ps (TNS 0.0), hold 23.5 ps (TNS 0.0)
    final ff: setup 310.9 ps (TNS 0.0), hold 6.9 ps (TNS 0.0)

Sign-off on the second route passed electrical, and every other check that it can run::

    figures: ... setup_slack_ns=0.022227 hold_slack_ns=0.006853 ...
    SIGNOFF FAIL hj_lane (not signed off): 24 passed; failed: gatesim, power, ir, record

The netlists carry every bus port as single bits (``\tup_op[0]``), because synthesis splits the
ports, so gate simulation, power and IR drop could not start in either run. That is a fault of the
synthesized netlist and not of the back end. The record check needs a recorded run once the others
pass.

Not shown here: that global route stops on overflow. A trial at a 0.97 adjustment was still
iterating after 20 minutes and was stopped. Not checked: timing in the views, which
``flow/abstract.tcl`` still writes from ideal clocks and placement wires even when it reads
``final.odb``.
