lane-04: bus ports and the lane's whole sign-off
================================================

The first whole sign-off of the routed lane (lane-03) passed 24 checks and could not start
gatesim, power and ir::

    error synth/build: the synth netlist lacks the RTL's ports tup_op, tup_slot, tup_key, tup_row, tup_credit and 8 more

Synthesis ran ``splitnets -ports``, so every bus port of the netlist and of the database was a set of
single bits with escaped names, which the bench can't bind to the RTL's ports. Synthesis now splits
internal nets only. The lane placed the same with bus ports (19,215 cells, -38.7 ps with ideal
clocks, checked in a scratch clone together with the CI steps), and the back end was run again
from the clock tree with ``make LEVEL=hj_lane final`` (global route 371 s, detailed route 27.5
minutes on 8 threads, final 94 s)::

    route: 0 router violations
    final ss: setup 16.4 ps (TNS 0.0), hold 23.9 ps (TNS 0.0)
    final ff: setup 310.8 ps (TNS 0.0), hold 6.2 ps (TNS 0.0)

``signoff run signoff/hj_lane.toml -j 8 --out build/signoff-lane2`` then passed every check that
applies (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) and left only ``record`` open, because
``runs/signoff.csv`` held no recorded run of the lane::

    SIGNOFF OPEN hj_lane (not signed off): 27 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Power and IR drop rest on the SRAM's typical-only view and are estimates, as sign-off notes. Hold at
FF is +6.2 ps inside the lane, and flat timing can read a few ps worse there, which leaves little
margin for the top.

A second whole run with ``--record`` (``build/signoff-lane3``) passed the same 27 checks, wrote the
lane's figures to ``runs/signoff.csv`` (setup 16.4 ps, hold 6.2 ps, 26.1 mW, 17,926 cells at
synthesis) and failed ``record`` only because the pending row for it no longer covered a failure::

    fail pending/*: nothing fails under the pending row hj_lane:record: remove the row
    SIGNOFF FAIL hj_lane (not signed off): 27 passed; failed: record

The row is removed. No whole run has been made since, so the lane's SIGNOFF PASS is not yet shown.
