top-19: make signoff from an empty build
========================================

``make signoff`` ran in a fresh clone at commit ``c6d2a52`` (the flow of top-18) with an empty
``build/``, without a stop, under ``/usr/bin/time``: the lane from synthesis to GDS and its views,
then the top from synthesis on those views. It is the first build of the top on the lane views
that give each lane input a transition limit from its floorplan on: top-11 to top-18 built the
top up to eco4 on the views without them. This record covers what the run reached before it had
to be left (eco2 ended, eco3's repair ended and its detailed route running); the stages after it
have not run from an empty ``build/``.

The lane (lane-07)
------------------

Stage times on 4 threads, detailed route on 8 (``logs/runtimes.txt``)::

    synth 10 s, floorplan 12 s, pdn 26 s, scan 14 s, gplace 59 s, stitch 12 s, place 21 s,
    cts 51 s, grt 182 s, route 735 s, final 56 s, views 3 + 24 + 22 + 23 s

21 minutes in all. The synthesis netlist and every report up to placement equal lane-06's build
(the one that top-18 and its sign-off read) byte for byte. The clock tree stage does not: the
tree builder's average sink wire length reads 189.47 um here and 189.46 um in lane-06's log, the
repair after it then takes other steps, and the final netlist differs by a few cells (one SLVT
buffer more, one ``NAND2x1`` in SLVT). Final figures::

    final ss: setup 22.2 ps (TNS 0.0), hold 23.5 ps (TNS 0.0)
    final ff: setup 177.5 ps (TNS 0.0), hold 6.9 ps (TNS 0.0)
    route: 0 router violations

lane-06 read +16.4 ps and +23.9 ps at SS and +6.2 ps of hold at FF from the same flow files; the
lane's clock tree stage does not repeat exactly at 4 threads, so a lane built from an empty
``build/`` is not lane-06's layout, and its views differ in the last digits (the slow view's area
6,630.927 against 6,630.956 um2, input capacitances by up to 0.02 fF). No sign-off run has read
this lane.

The top, to the detailed route
------------------------------

Stage times on 8 threads, detailed route on 14::

    synth 28 s, floorplan 19 s, pdn 172 s, scan 20 s, gplace 153 s, stitch 57 s, place 61 s,
    cts 416 s, grt 728 s, route 3970 s

The placed top has 50,541 cells (top-18's build: 50,235). Figures at each stage, with top-18's
build (top-11's stages with the flow of its day, on the views without input limits) beside
them:

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - top-18's build
   * - cts, SS
     - setup -243.1 ps (TNS -36.8 ns), hold -66.5 ps
     - setup -270.4 ps (TNS -34.3 ns), hold -69.6 ps
   * - grt, SS
     - setup -124.9 ps (TNS -33.2 ns), hold -28.1 ps
     - setup -169.3 ps (TNS -32.0 ns), hold -20.0 ps
   * - grt, FF
     - setup +42.6 ps, hold -50.3 ps (TNS -13.8 ns)
     - setup +12.2 ps, hold -53.1 ps (TNS -11.5 ns)
   * - grt overflow
     - 0 (15.82% of the resources used)
     - 0
   * - route
     - 0 router violations, 66 min
     - 0 router violations, 81 min

The ECO rounds
--------------

.. list-table::
   :header-rows: 1

   * - round
     - this run
     - top-18's build (eco by top-11, eco2 by top-12, eco3 and eco4 by top-13, each with the flow
       of its day)
   * - eco, at its start (extracted), SS
     - setup -118.0 ps (TNS -11.0 ns), hold -27.6 ps; 1,219 slew, capacitance or fanout misses
     - setup -124.5 ps (TNS -8.4 ns), hold -13.2 ps; 1,073 misses
   * - eco, repaired, SS
     - setup -65.1 ps (TNS -0.41 ns), hold +3.1 ps
     - setup -26.6 ps (TNS -0.09 ns), hold +8.5 ps
   * - eco, repaired, FF
     - hold -17.3 ps (TNS -0.26 ns)
     - hold +5.0 ps
   * - eco, after its detailed route
     - 9,012 nets changed or new, 3 router violations, 67,489 cells, 87 min
     - 5,937 nets, 0 router violations, 65,943 cells, 82 min
   * - eco, worst endpoint after its repair
     - ``u_lane3/scan_in[2]``
     - ``u_merge.u_skid_control.u_gate.u_icg/ENA``
   * - eco2, at its start, SS and FF
     - setup -64.0 ps (TNS -0.58 ns), hold -6.3 ps SS, -29.7 ps FF
     - setup -19.2 ps, hold +1.2 ps SS, -14.9 ps FF
   * - eco2, repaired, SS and FF
     - setup -63.5 ps (TNS -0.47 ns) at ``scan_out[8]``, hold +12.7 ps SS, +10.0 ps FF
     - setup -34.0 ps (TNS -0.14 ns) at ``scan_out[0]``, hold +10.7 ps SS, +10.0 ps FF
   * - eco2, after its detailed route
     - 8,795 nets changed or new, 0 router violations, 71,876 cells, 80 min
     - 8,382 nets, 0 router violations, 70,072 cells, 83 min
   * - eco3, at its start, SS and FF
     - setup -55.9 ps (TNS -0.73 ns), hold +12.1 ps SS, -33.0 ps FF
     - setup -140.8 ps, hold +8.8 ps SS, -12.9 ps FF
   * - eco3, port chain step
     - 2 chains straightened (``scan_in[14]`` 327 to 139 um, ``scan_in[15]`` 254 to 154 um)
     -
   * - eco3, repaired, SS and FF
     - setup -39.3 ps (TNS -0.17 ns) at ``u_merge.u_skid_control.u_gate.u_icg/ENA``, hold
       +12.1 ps SS, +10.0 ps FF; 1,229 nets changed or new
     - setup -7.2 ps (TNS -0.02 ns) at group 2's result gate enable, hold +12.0 ps SS, +10.0 ps FF

Where it stands
---------------

The run had gone 4 h 48 min when eco2 ended (00:41 to 05:29 by the machine's clock), and eco3's
detailed route was running when this record was written. As in top-18's build, the worst setup
path after eco2 ends on a scan port of the south edge (``scan_out[8]`` here, ``scan_out[0]``
there), and eco3's port chain step and repair took it off the list. What eco3's repair left is
another path: the enables of the merge unit's skid gates. At eco3's start the round's gate report
(``logs/eco3.log``) read the skid-control gate's enable at -55.8 ps and the skid gates of groups 0
to 4 and 7 to 12 at -1.8 to -38.2 ps, and its gate step put no buffer on them ("with 0
buffers"); the repair ended at -39.3 ps on the skid-control gate.
top-18's build ended eco3's repair at -7.2 ps and eco4's at +2.2 ps, and its skid gates held in
the top's own timing. So this build, the first on the limited views from its floorplan on, does
not follow top-18's up to eco3, and whether eco4 and eco5 close it is open. A timing session by
hand on eco2's database with eco3's extracted wires and the functional constraints, without the
round's own settings, read +68.4 ps on the skid-control gate's enable; it does not reproduce the
round's view, and the cause of the difference has not been found.

At the rates measured here and in top-18's build (rounds of 80 to 95 minutes, the fifth round 60
to 90 minutes in top-15 to top-18, the final stage 4 minutes, ``scripts/signoff.sh`` about 90
minutes in top-18), the whole ``make signoff`` takes about eleven hours on this machine, longer
than the eight hours in which a run here is certain to go on. ``make`` takes up again from the
stamps, so each ended stage stands and the first stage without its database is the next to run;
eco4, eco5, the final stage and both sign-off runs have not run from an empty ``build/``, and no
sign-off run has read this build.
