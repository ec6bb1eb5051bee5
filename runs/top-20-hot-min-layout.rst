top-20: the top of the frozen RTL, from an empty build
======================================================

``make signoff`` ran in a fresh clone with an empty ``build/``: the lane (lane-08) first, then the
top of the frozen RTL (``2bfd5f3``, where the sketch takes ``HOT_MIN`` when a sketch pass starts)
on the lane's views. The top's synthesis ran at commit ``2bfd5f3``, its floorplan to its clock tree
at ``7d7a092``. The run was
stopped in global route and started again at ``7cbd6f1``, whose lane views declare each bus once.
The floorplan stage ran again on those views and wrote the same database, so every stage up to the
clock tree kept its database; global route and the first four ECO rounds ran with the flow of
``7cbd6f1`` (the later commits up to ``75359d0`` change only the fifth round's files and
comments), the fifth round with that of ``ca3c211`` and then ``fa9da27`` (below), and the final
stage, the top's views and SPEF at ``fa9da27``. The run was stopped several times and taken up
again from its stamps each time.

Stage times on 8 threads, detailed route and ECO rounds on 14, with other runs beside it for
part of the time (``logs/runtimes.txt``)::

    synth 31 s, floorplan 21 s (again 28 s), pdn 222 s, scan 25 s, gplace 197 s, stitch 68 s,
    place 87 s, cts 530 s, grt 911 s, route 6049 s
    eco 6320 s (its detailed route about 95 min), eco2 6590 s, eco3 7731 s, eco4 7338 s,
    eco5 9170 s (from pass 5, see below), final 309 s

Checks on the placed database, with the sign-off configuration pointed at it
(``signoff run --only crossings,structure,rtl``): structure 7 of 7, crossings 6 of 6, rtl 6 of 6
pass. ``scripts/check_floorplan.py`` on it passes: lanes north R0 and south MX, channels 11.88 um,
991 signal ports (293 west, 579 east, 119 south). The top's 16 chains hold 1,004 flops each.

.. list-table::
   :header-rows: 1

   * - stage
     - top-20
     - top-19 (the RTL before ``2bfd5f3``, same flow)
   * - placed
     - 50,659 cells without taps, 9,639.3 um2 with taps
     - 50,541 cells
   * - cts, SS
     - setup -206.5 ps (TNS -30.7 ns), hold -50.3 ps
     - setup -243.1 ps (TNS -36.8 ns), hold -66.5 ps
   * - grt, SS
     - setup -120.7 ps (TNS -18.8 ns), hold -11.7 ps
     - setup -124.9 ps (TNS -33.2 ns), hold -28.1 ps
   * - grt, FF
     - setup +24.1 ps, hold -41.0 ps (TNS -6.7 ns)
     - setup +42.6 ps, hold -50.3 ps (TNS -13.8 ns)
   * - grt overflow
     - 0 (15.81% of the resources used), 63,380 cells, utilization 66.7%
     - 0 (15.82%)
   * - route
     - 0 router violations, 101 min
     - 0 router violations, 66 min
   * - eco, at its start (extracted), SS and FF
     - setup -110.5 ps (TNS -6.1 ns), hold -13.8 ps SS, -92.1 ps FF
     - setup -118.0 ps (TNS -11.0 ns), hold -27.6 ps SS
   * - eco, clocks measured and delayed, SS and FF
     - setup -50.9 ps, hold -13.7 ps SS, -46.5 ps FF
     -
   * - eco, repaired, SS and FF
     - setup -45.1 ps (TNS -0.17 ns), hold +5.6 ps SS, +5.0 ps FF; 56 slew, capacitance or fanout
       misses left of 1,168; 2,826 hold buffers; 5,995 nets changed or new
     - setup -65.1 ps (TNS -0.41 ns), hold +3.1 ps SS, -17.3 ps FF
   * - eco, after its detailed route
     - 0 router violations; 66,313 cells, 11,113.3 um2 with taps, SLVT 2.2% of cells
     - 3 router violations, 67,489 cells
   * - eco2, at its start (extracted), SS and FF
     - setup -56.4 ps (TNS -0.33 ns), hold +3.3 ps SS, -11.1 ps FF; 699 slew, capacitance or fanout
       misses
     - setup -64.0 ps (TNS -0.58 ns), hold -6.3 ps SS, -29.7 ps FF
   * - eco2, repaired, SS and FF
     - setup -50.1 ps (TNS -0.22 ns), hold +11.4 ps SS, +10.0 ps FF; 8 misses left; 7,935 nets
       changed or new
     - setup -63.5 ps (TNS -0.47 ns), hold +12.7 ps SS, +10.0 ps FF
   * - eco2, after its detailed route
     - 0 router violations; 70,279 cells, 11,432.6 um2 with taps, SLVT 2.1%; stage 6,590 s
     - 0 router violations, 71,876 cells
   * - eco3, at its start (extracted), SS and FF
     - setup -43.1 ps (TNS -0.06 ns) at ``u_merge.u_skid_control.u_gate.u_icg/ENA``, hold +11.8 ps
       SS, -25.8 ps FF; 48 slew, capacitance or fanout misses
     - setup -55.9 ps (TNS -0.73 ns), hold +12.1 ps SS, -33.0 ps FF
   * - eco3, port chain step
     - 2 chains straightened, 8 buffers moved
     - 2 chains straightened
   * - eco3, repaired, SS and FF
     - setup -40.3 ps (TNS -0.04 ns) at the same enable, hold +11.8 ps SS, +10.0 ps FF; 47 misses
       left; 955 nets changed or new
     - setup -39.3 ps (TNS -0.17 ns) at the same enable, hold +12.1 ps SS, +10.0 ps FF
   * - eco3, after its detailed route
     - 0 router violations; 70,747 cells, 11,479.1 um2 with taps, SLVT 2.1%; stage 7,731 s (its
       detailed route 1 h 55 min)
     -
   * - eco4, at its start (extracted), SS and FF
     - setup -34.1 ps (TNS -0.04 ns), hold +11.1 ps SS, -7.6 ps FF; 76 misses
     -
   * - eco4, gate clocks delayed, SS and FF
     - setup +0.4 ps, hold -17.4 ps SS, -30.8 ps FF; the skid control gate's clock three buffers
       later (its registers 681 ps, 99 ps after the registers' mean of 582 ps), group 6's skid gate
       two
     -
   * - eco4, repaired, SS and FF
     - setup +3.1 ps (TNS 0), hold +11.1 ps SS, +10.0 ps FF; 35 misses left; 714 nets changed or
       new
     -
   * - eco4, after its detailed route
     - 0 router violations; 71,112 cells, 11,513.6 um2 with taps, SLVT 2.1%; stage 7,338 s
     -
   * - eco5, pass 1, at its start (extracted), SS and FF
     - setup -5.3 ps (TNS -0.01 ns), hold +11.9 ps SS, +8.4 ps FF; 111 pins over a slew or
       capacitance limit; 57 nets of the layer list to route again; edited: setup +6.1 ps SS,
       81 nets to route
     -

Flat timing on the rounds' routed databases
-------------------------------------------

To read off the fifth round's lists on this layout, a netlist and a SPEF were written from eco2's
and from eco3's routed database in a session of their own (the final stage's net renaming, then
extraction), and ``scripts/flat_timing.sh`` ran on them with lane-08's final netlist and SPEF
(1 thread, beside the layout run). These are not the final stage's files, and the rounds after
them change the layout.

- eco2, SS ``func``: FAIL, worst setup -59.4 ps, 17 endpoints under 0: ``out_tready`` to the skid
  control gate's enable (-59.4 ps, top's own timing on the same wires -43.1 ps), to the result gates
  of groups 0 to 3 (-13.0 to -3.7 ps) and the skid gates of groups 9 to 12 (-9.2 to -3.4 ps),
  ``merge_valid`` (-19.8 ps) and ``skid_valid`` (-3.0 ps); ``scan_in[14]``, ``[28]`` and ``[2]``
  into the lanes' scan inputs (-35.3 to -27.0 ps); three ``out_tdata`` registers (-6.4 to
  -1.3 ps). 45 pins over the slew limit (up to 378.9 ps, most of them scan enable pins). Launch clocks read
  600.5 ps of mean arrival against 584.2 ps in the top's own timing, so port paths read about
  16 ps worse flat.
- eco2, FF ``func``: FAIL, worst hold -26.5 ps into ``u_lane2`` and ``u_lane5`` input registers, 58
  endpoints under 0; the top's own timing on the same wires reads -16.0 ps on the same path
  (``u_lane2/tup_key[5]``); eco3's repair puts hold buffers at the lane inputs under its 20 ps lane
  margin (FF hold after it: +10.0 ps in the top's own timing).
- eco3, SS ``func``: FAIL, worst setup -51.5 ps (the skid control gate), 16 endpoints under 0:
  the gates as above, group 6's skid gate (-22.6 ps) and those of groups 0 to 2 (-3.5 to
  -1.6 ps), ``skid_valid`` (-10.4 ps), ``scan_in[2]`` into ``u_lane0`` (-26.0 ps); 31 pins over the
  slew limit (up to 331.9 ps).

The gate enables' nets are long runs on M2 and M3 from the drivers beside ``out_tready`` at
x = 781 um: 137.8 um of M2 to the skid control gate at x = 643.6 um, 108.2 and 106.3 um of M3 down
the gate column to y = 8.1 um, 70.5 um of M3 up it. Their four drivers are in the fifth round's
layer list (``flow/eco5_flat_layers.txt``, commits ``5261c32`` and ``0b784eb``), checked by name
on eco4's edited database. eco4 then delays the gates' clocks (above), which the eco3 flat run
does not include. No size entry was added; the scan input paths wait for flat timing on the final
database. A timing session by hand on eco2's database with eco3's extracted wires and the
functional constraints, scan enable free as in the rounds, read -43.1 ps on the skid control
gate's enable, the round's own figure.

The lane budget comparison of the same runs (SS): 92 of 1,656 lane pins over on eco2, 93 on eco3.
Worst top share per group on eco2, against the budget:

.. list-table::
   :header-rows: 1

   * - pins
     - budget
     - worst top share
   * - ``scan_in[2:0]``, ``scan_out[2:0]`` (clk)
     - 469 ps
     - 751.6 ps (``u_lane7``), 604.3 ps (``u_lane3``)
   * - ``scan_in[3]``, ``scan_out[3]`` (ring_clk)
     - 5,000 ps
     - 5,444.1 ps (``u_lane4``), 5,122.5 ps (``u_lane3``)
   * - ``u_lane7`` ``ring_out_data``, ``ring_out_frame``
     - 5,000 ps
     - 5,193.6 ps
   * - ``u_lane7`` ``res_key``, ``res_build_row``, ``res_kind``
     - 510 ps
     - 570.1 ps (``res_key[9]``), 535.5 ps, 518.1 ps
   * - other core outputs (``tup_credit``, ``res_valid``, ``res_probe_row``, other lanes)
     - 510 ps
     - 498.6 ps (``u_lane3/tup_credit``)
   * - core inputs (``rst_n``, ``tup_*``, ``res_credit``)
     - 640 ps
     - 602.9 ps (``u_lane0/rst_n``)

The test pins and lane 7's ring outputs face a top port with no register between, whose own budget
equals the lane's. Lane 7's result outputs reach the merge's entry registers at x = 568 um, 435 um
east of the lane's pins, through four repeaters. The top's own timing passes them, since it reads
the lane's own share from the view. ``signoff/pending`` lists them (lane-budgets). The chains of
lane 7's 21 result outputs over the budget on either run run about 105 um a net, much of it on M2
(on eco3, ``res_key[9]``'s second to fifth nets: 111 um on M4, then 104, 106 and 82 um on M2); their
81 repeaters are in the fifth round's layer list (M4-M7), names read on eco4's edited database, so
that the round brings those pins within the budget; the test pins and lane 7's ring outputs have no
such remedy in the layout. The round's reading of the list (``flow/eco_edges.tcl``), run by hand
on eco3's routed database with the wire removal left out, takes all 85 entries and finds 57 of
their nets with a wire over 5 um below M4; on eco4's route it reads them again.

The picture ``runs/top-20-eco3.png`` is ``flow/image.tcl`` on eco3's routed database.

The fifth round
---------------

The round ran four times on eco4's database (``logs/eco5.log``; 14 threads for the routes). Its
passes route only the nets that they change, with every other net's wires held:

- The first run, from pass 1, was stopped while its first pass routed.
- The second, from pass 1 again with the same flow: pass 1 read 111 pins over a slew or
  capacitance limit (FF), repaired five nets and released 57 nets of the layer list; each of those
  routed within M4 to M7 but for pieces of a few um at its pins (``net15356``, out_tready's driver
  to the skid control gate: M4 136.3 um, M6 1.9, M3 1.1, M2 0.1); 133 nets routed alone, 0 router
  violations. Pass 2 read hold -7.5 ps at SS on the skid control gate's enable, whose net was now
  faster, and put two delay buffers in front of the enable. That changed the lifted net, which
  pass 2 then routed on M2 and M3 again (125.5 um below M4; setup -23.1 ps at SS at pass 3's
  start). Pass 3 kept both buffers for hold but put them back at their loads' places, one of them
  on the clock gate itself, and the legalizer, which moves only new and resized cells, left the
  overlap: the stage stopped on DPL-0033. Commit ``ca3c211`` puts a kept buffer back where it stood
  and routes a listed driver's net that a pass changes on the driver's range.
- The third took the round up at pass 2 (``ECO_FIRST_PASS=2``). Pass 1 reads the same with the
  mended script: none of its other 24 changed nets has a listed driver. Pass 2 put the same two
  buffers in front of the enable and routed the enable's net on M4 this time (136.8 um, 0.5 um of
  M3). Passes 3 and 4 each buffered the far end of one scan enable net (74 SE pins, up to 348.1 ps
  at FF against 320 ps), and pass 5 found nothing over a limit: setup +5.6 ps SS, hold +11.1 ps SS
  and +7.4 ps FF. Its check found 896 findings, 84 of them between a net of the round and another
  (106 nets to route again). The repair was stopped by hand in its third try (the first two had
  stopped on pins without access point, DRT-1231, whose nets were then released), to add the
  flat-timing entries below, which would otherwise have needed a second repair.
- The fourth took the round up at pass 5 (``ECO_FIRST_PASS=5``) with the entries of commit
  ``fa9da27``. Pass 5 resized 22 cells and lifted two nets (``net29899`` and ``net29898``, 93.9 and
  60.8 um below M4) and 14 changed nets of listed drivers: 81 nets routed alone, 0 router
  violations; ``net29899`` then M4 59.0 um, M5 47.9, M6 41.4, M3 0.7, and ``net29898`` M4 56.7,
  M5 55.8, M6 5.2, M3 0.2. Pass 6 found nothing to change (setup +5.6 ps SS, hold +11.1 ps SS and
  +5.5 ps FF); its check found 925 findings, 113 of them between a net of the round and another
  (127 nets). The repair (``logs/eco5_6_repair.log``) stopped on the same two pins without access
  point and ran whole in its third try, with those two nets released (``net19766``,
  ``net32864``): the first pass over the kept wires found 1,453 violations (26 min), and the five
  repair steps left 93, 10, 7, 7 and 0. It changed the wires of 801 nets, 769 of which no pass of
  the round had routed.
- Pass 7 found nothing to change (setup +6.1 ps SS, hold +10.4 ps SS and +5.6 ps FF), and nothing
  had been routed with held wires since the repair, so the round ended on ``eco5_6.odb``. The
  stage took 9,170 s from pass 5.

Flat timing on the fifth round's fourth pass
--------------------------------------------

The entries of ``fa9da27`` were read off flat timing on ``eco5_4.odb`` (the third run's fourth
pass, routed): a netlist and SPEF written from it by hand, ``scripts/flat_timing.sh`` with
lane-08's final files (1 thread).

- SS ``func``: FAIL, three setup misses: ``scan_in[2]`` into ``u_lane0``'s scan input 2
  (-26.8 ps; top's own timing +20.7 ps): repeaters ``wire29901`` and ``wire29900`` drive 148 and
  118 um of M2 and M3 on the way; ``scan_in[21]`` into ``u_lane5`` (-3.3 ps; top's own +20.9 ps):
  the hold buffer ``hold37159`` (BUFx2) takes 81.4 ps driving 10.7 fF; ``out_tready`` to
  ``u_merge.skid_valid`` (-1.8 ps; top's own +14.8 ps, hold at FF +23.0 ps): ``hold37061``
  (BUFx2, RVT) takes 31.8 ps. Hold +11.1 ps; no pin over its slew or capacitance limit. The lane
  budget comparison: 83 of 1,656 pins over. Lane 7's result outputs fell from up to 570.1 ps to up
  to 544.6 ps (``res_key[18]``) with their chains on M4 to M7; ten remain over 510 ps. Their chains'
  first repeater (BUFx3) drives about 31 fF with a 143 ps edge, and the second then takes about
  110 ps; the merge's entry registers behind them hold 256 ps or more at FF in the top's own
  timing.
- FF ``func``: hold +6.9 ps, no pin over a limit.

The layer list takes the two scan_in[2] repeaters to M4-M7; the size list takes ``hold37159`` to
BUFx4f, ``hold37061`` to SLVT and the first two repeaters of the ten lane 7 chains to BUFx6f.

The final database
------------------

The final stage on ``eco5.odb`` (``logs/final.log``, 309 s)::

    final: 71122 cells, utilization 67.1%, SLVT 2.1%, worst slack 6.1 ps, TNS 0.0 ps
    final ss: setup 6.1 ps (TNS 0.0), hold 10.4 ps (TNS 0.0)
    final ff: setup 137.8 ps (TNS 0.0), hold 5.6 ps (TNS 0.0)

Cell area 11,518.5 um2 with taps (7,180 taps). The top's views on the final database, one corner a
session, with the lanes' Liberty read: LEF 26 s, slow 113 s, typical 136 s, fast 127 s; SPEF slow
64 s, fast 63 s. The picture ``runs/top-20-final.png`` is ``flow/image.tcl`` on it.

Sign-off steps
--------------

``scripts/signoff.sh`` runs the lane's sign-off, then the top's, and the own checks beside them.
Its steps ran here by hand, each with the same command and log under ``build/signoff``, so that
the lane's run (whose database had not changed since lane-08) ran during the fifth round, and the
top's with 10 cores as soon as the final stage ended:

- Lane: ``signoff run -j 3 --record signoff/hj_lane.toml``: SIGNOFF PASS, 27 passed, 1,449 s;
  its figures equal lane-08's (setup +22.2 ps, hold +6.9 ps, 26.149 mW).
- ``lane-floorplan``, ``lane-clocks``, ``lane-scan`` (4 chains, longest 1,303 flops),
  ``four-state`` and ``cdc-formal`` pass.
- ``top-floorplan`` passes on the final database: channels 11.88 um, 991 signal ports (293 west,
  579 east, 119 south), wires on M1 to M7, SLVT 2.1% of 71,122 cells. ``top-clocks`` passes:
  ``clk`` 15,051 registers at 499.7 to 643.0 ps (mean 547.8 ps), port-path registers within
  44.5 ps of the mean (limit 46.9 ps); ``ring_clk`` 217 registers at 700.9 to 741.2 ps; lane clock
  pins at 245.3 to 268.2 ps.
- Flat timing (``scripts/flat_timing.sh``, 2 threads a run) on the final netlists and SPEF:

  ===========  ===============================  ===========  =============================
  run          setup                            hold         lane budgets
  ===========  ===============================  ===========  =============================
  SS ``func``  +4.3 ps, test pin paths +18.7    +10.4 ps     74 of 1,656 pins over: FAIL
  SS ``shift`` +282.7 ps                        +23.3 ps     73 of 1,656 pins over: FAIL
  FF ``func``  not judged at FF                 +5.6 ps      not compared at FF
  FF ``shift`` not judged at FF                   +5.6 ps      not compared at FF
  ===========  ===============================  ===========  =============================

  No pin is over its slew or capacitance limit in any run. The timing part of every run passes;
  the two SS runs fail on the lane budget comparison alone, which ``signoff/pending`` lists
  (lane-budgets).

The lane budget comparison at SS ``func``, worst top share per group against the budget:

.. list-table::
   :header-rows: 1

   * - pins
     - budget
     - worst top share
   * - ``scan_in[2:0]`` (clk), all lanes
     - 469 ps
     - 698.7 ps (``u_lane7``), every lane over
   * - ``scan_out[2:0]`` (clk), all lanes
     - 469 ps
     - 604.2 ps (``u_lane3``), every lane over
   * - ``scan_in[3]``, ``scan_out[3]`` (ring_clk), all lanes
     - 5,000 ps
     - 5,382.0 ps (``u_lane1``), 5,121.7 ps (``u_lane3``)
   * - ``u_lane7`` ``ring_out_data``, ``ring_out_frame``
     - 5,000 ps
     - 5,190.8 ps, 5,158.2 ps
   * - ``u_lane7`` ``res_build_row``, ``res_key``, ``res_kind``
     - 510 ps
     - 513.0 ps (``res_build_row[8]``, the one core pin over), 509.2 ps, 493.3 ps
   * - other core outputs
     - 510 ps
     - 499.5 ps (``u_lane7/res_valid``), 499.1 ps (``u_lane3/tup_credit``)
   * - core inputs
     - 640 ps
     - 605.1 ps (``u_lane0/rst_n``)

The fifth round took lane 7's result outputs from up to 570.1 ps (eco2) to up to 513.0 ps. The
ten pins that the size list named are within the budget now; ``res_build_row[8]``, whose chain
was not in it and which read within the budget on eco5_4, reads 3.0 ps over after the repair
routed 769 more nets. The test pins and lane 7's ring outputs face a top port with no register
between, whose own budget equals the lane's.

- ``budgets`` (``scripts/check_budgets.py`` with the SS ``func`` shares): passes. The top's measured
  share and the lane's own share sum to at most 851 ps on ``clk`` paths (``scan_in``, 697 + 154 ps)
  and 780 ps on core pins (``rst_n``, 605 + 175 ps), against the period less the setup uncertainty,
  910 ps.
- ``top-scan`` on the final netlists: 48 chains (longest 1,303 flops), 23,876 output bits checked:
  passes.
- Top: ``signoff run -j 10 --record signoff/mariestad_hj.toml``: SIGNOFF PASS, 29 passed,
  5,632 s (beside the flat runs and CI for part of the time)::

    PASS  lvs          7 of 7 items passed, 2435 s
    PASS  electrical   13 of 13 items passed, 2682 s
    PASS  slack        30 of 30 items passed, 2686 s
    PASS  drc          3 of 3 items passed, 4469 s
    PASS  ir           2 of 2 items passed, 4923 s
    PASS  routing      5 of 5 items passed, 5632 s
    figures: ... power_mw=231.87 period_ns=0.938 setup_slack_ns=0.006107 hold_slack_ns=0.005559 ...
    SIGNOFF PASS mariestad_hj: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  Static drop 10.2 mV (1.46%) on VDD and 10.4 mV (1.49%) on VSS. Its figures are in
  ``runs/signoff.csv``.

Of the 14 steps of ``scripts/signoff.sh``, 12 pass: both whole sign-off runs and every own check
but the two flat runs at SS, which fail on the lane budget comparison alone.

Where it stands
---------------

The top of the frozen RTL reads SIGNOFF PASS on its final database, with the lane's SIGNOFF PASS
beside it. Flat timing passes at SS and FF in both modes; the SS runs fail on the lane budget
comparison alone (74 pins: the test pins and lane 7's ring outputs, which face a top port whose
own budget equals the lane's, and lane 7's ``res_build_row[8]`` at 513.0 ps against 510), which
``signoff/pending`` lists. One uninterrupted ``make signoff`` from an empty ``build/`` has not run
to its end: this build was stopped several times and taken up from its stamps.
