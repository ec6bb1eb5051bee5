lane-01: first placement of the lane
====================================

The lane was taken from its first full RTL through synthesis, floorplan, power grid, scan swap,
global placement, chain stitching and detailed placement with ``make LEVEL=hj_lane place`` at
938 ps (4 threads, about six minutes). The outline was fixed here at 163.08 x 81.54 um from the
synthesized area (2,648 um2 of cells, 314 um2 more for scan, 12% for repair, 3,511 um2 of SRAM at
54%).

Results, from ``build/hj_lane/reports/placed.txt``::

    cells 20668 without 2037 taps, cell area 3181.5 um2 with taps, SRAM area 3511.2 um2
    utilization 52.4% (cells, taps and SRAMs over the core)
    threshold voltage: LVT 20224, RVT 444, SLVT 0 (SLVT 0.0% of cells)
    wns max -534.49
    tns max -348190.09

Every failing path starts at one control flop of the cold table. About 400 ps of head decode feeds a
buffer tree of fanout 57, and from there either the 32-bit ``count_inserts`` increment (mapped as a
chain of eight OR5 gates, -534 ps) or the enables of the 1,024 bucket valid bits (about -114 ps
each). 533 hot-queue entry registers failed behind a similar decode. An earlier run of the same
netlist held ``scan_en`` by case analysis in the flow, so repair left its net unbuffered (34 ns at
the SE pins) and the scan-enable paths dominated. The flow now lifts that case analysis while it
repairs, and sign-off still holds ``scan_en`` in each mode.

The cause is structure, not placement, so the next change is in the RTL: split the insert decision
and the valid-bit write into two registered stages with a bypass for back-to-back inserts to one
bucket, count the ring counters from a registered pulse, and start the wide decodes from duplicated
registers. A trial of ``repair_timing`` on this netlist only reached -323 ps after three minutes.

Not run: the clock tree, hold, routing, and every sign-off group beyond the early checks, which
passed (lock, placement, exceptions, constrained, sdc).
