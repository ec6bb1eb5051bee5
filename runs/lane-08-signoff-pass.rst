lane-08: the lane from an empty build, its views and SPEF, and sign-off
=======================================================================

``make LEVEL=hj_lane final`` and ``make LEVEL=hj_lane VIEW_SOURCE=final views`` ran in a fresh
clone at commit ``76a65ed`` with an empty ``build/``; the lane's RTL and flow files are the same at
the frozen RTL (``2bfd5f3``), which changed only the top. ``make signoff`` at ``7cbd6f1`` then
wrote the views again with the Liberty post-processing that declares each bus once, and the SPEF
of each timing corner. The whole sign-off run read the result with the lane's sign-off
configuration of ``c3248d0`` (port entries of budget version 2).

Stage times on 4 threads, detailed route on 8 (``logs/runtimes.txt``)::

    synth 17 s, floorplan 17 s, pdn 31 s, scan 16 s, gplace 65 s, stitch 14 s, place 27 s,
    cts 60 s, grt 216 s, route 920 s, final 70 s
    views (7cbd6f1): lef 5 s, slow 30 s, typical 31 s, fast 26 s; spef slow 12 s, fast 10 s

Final figures (``logs/final.log``)::

    final ss: setup 22.2 ps (TNS 0.0), hold 23.5 ps (TNS 0.0)
    final ff: setup 177.5 ps (TNS 0.0), hold 6.9 ps (TNS 0.0)
    route: 0 router violations
    cells 21429 without 2037 taps, cell area 3251.4 um2 with taps; utilization 52.9%
    threshold voltage: LVT 19267, RVT 2113, SLVT 49 (SLVT 0.2% of cells)
    scan: chains 0 to 2 on clk, 1,303 flops each; chain 3 on ring_clk, 216 flops

The figures equal lane-07's (top-19), the lane that ``make signoff`` built from an empty
``build/`` at ``c6d2a52``; the two databases were not compared.

Sign-off: ``signoff run -j 4 --record signoff/hj_lane.toml``::

    SIGNOFF PASS hj_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record
    setup_slack_ns=0.022227 hold_slack_ns=0.006853 power_mw=26.149 synth_cells=17926
    coverage: lines 379 of 379, branches 166 of 166
    mutants: 29 of 30 caught (1 proved equivalent); control 16 of 20
    gatesim: 24 of 24 (the bench's 12 runs on the synthesis and the final netlist)
    sdc: 21 of 21, with the port entries of budget version 2

``scripts/check_budgets.py`` on the routed lane (propagated clocks, ``final.spef``): worst input
640 + 187 = 827 ps (``tup_row[14]``), worst output 510 + 243 = 753 ps (``res_valid``), test pins
172 ps in and 236 ps out of the lane's own share.
