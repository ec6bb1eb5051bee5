top-20: the top of the frozen RTL, from an empty build
======================================================

``make signoff`` ran in a fresh clone with an empty ``build/``: the lane (lane-08) first, then the
top of the frozen RTL (``2bfd5f3``, where the sketch takes ``HOT_MIN`` when a sketch pass starts)
on the lane's views. The top's synthesis ran at commit ``2bfd5f3``, its floorplan to its clock tree
at ``7d7a092``. The run was
stopped in global route and started again at ``7cbd6f1``, whose lane views declare each bus once.
The floorplan stage ran again on those views and wrote the same database, so every stage up to the
clock tree kept its database; global route and the stages after it ran at ``7cbd6f1``, with the
fifth round's flat-timing lists empty. This record covers what the run reached before it had to be
left.

Stage times on 8 threads, detailed route and ECO rounds on 14, with other runs beside it for
part of the time (``logs/runtimes.txt``)::

    synth 31 s, floorplan 21 s (again 28 s), pdn 222 s, scan 25 s, gplace 197 s, stitch 68 s,
    place 87 s, cts 530 s, grt 911 s, route 6049 s
    eco 6320 s (its detailed route about 95 min); eco2's repair about 8 min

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

Where it stands
---------------

The second ECO round's detailed route was running when the run had to be left; eco3 to eco5, the
final stage, the top's views and SPEF, flat timing with the lane budget comparison and the top's
sign-off run have not run on the top of the frozen RTL. ``make signoff`` takes up again from the
stamps in the build, where the build survives.
