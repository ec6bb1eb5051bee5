lane-06: the lane on budget version 2
=====================================

The lane was rebuilt from synthesis to GDS and its views in a fresh clone at commit ``c3bbc90``,
with an empty ``build/``, by ``make LEVEL=hj_lane final`` and ``make LEVEL=hj_lane VIEW_SOURCE=final
views``: the first build against the lane budget's version 2 (core inputs 640 ps, core outputs
510 ps, test pins 469 ps; mariestad-hj specification, section Lane budgets). Stage times on 4
threads, detailed route on 8 (``logs/runtimes.txt``)::

    synth 19 s, floorplan 16 s, pdn 28 s, scan 13 s, gplace 55 s, stitch 13 s, place 22 s,
    cts 53 s, grt 191 s, route 772 s, final 67 s, views 4 + 21 + 22 + 20 s

These times are about half of lane-05's on the same thread counts; the machine, not the flow,
differs between the two runs.

Timing by stage (the flow's own reports, SS and FF)::

    placed: 19215 cells, utilization 51.0%, worst slack -38.7 ps
    cts ss: setup 0.6 ps, hold 25.1 ps;   cts ff: setup 176.8 ps, hold 11.0 ps
    grt ss: setup -0.3 ps, hold 38.2 ps;  grt ff: setup 170.5 ps, hold 12.7 ps
    route: violations by iteration 5688, 651, 335, 2, 1, 1, 0
    final ss: setup 16.4 ps (TNS 0.0), hold 23.9 ps (TNS 0.0)
    final ff: setup 177.6 ps (TNS 0.0), hold 6.2 ps (TNS 0.0)
    final: 21429 cells, utilization 52.9%, SLVT 0.2%

Against lane-05 (version 1) setup fell from 22.2 to 16.4 ps and FF hold from 6.9 to 6.2 ps; the
outline, pins and die area are unchanged (13,297.5 um2).

Sign-off
--------

``signoff run -j 4 --record --out build/signoff/hj_lane signoff/hj_lane.toml`` on this layout::

    SIGNOFF PASS hj_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

``lock`` is not applicable in that clone, which has no locked limits beside it; the same
configuration compares them where they are. The figures went into ``runs/signoff.csv``: setup
16.4 ps, hold 6.2 ps, 26.1 mW, cell area 3,192.0 um2. The mutants check passes with five
survivors listed as notes (the status snapshot's acknowledge held at 0, the hot table's insert
start without its reader and hold terms, a reset value of the run base, the ring node's frame term,
the request synchronizer's reset branch); each needs a sharper bench check.

The project's own checks on this layout, each with the command that ``scripts/signoff.sh`` gives
it (two threads)::

    scripts/check_floorplan.py --level hj_lane         floorplan check: PASS (4 chains of 1303, 1303, 1303, 216 flops)
    scripts/clock_report.tcl                           clock report hj_lane: PASS
    scripts/check_budgets.py (version 2)               BUDGETS PASS (worst sum 801 ps of 910, tup_row)
    scripts/scan_shift.sh hj_lane                      SCAN PASS (4 chains, 1,887 output bits checked)
