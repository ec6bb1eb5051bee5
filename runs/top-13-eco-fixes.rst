top-13: eco3 again with two corrections, and a fourth round for the merge's gate enables
=========================================================================================

top-13 continues top-12's build (same clone, same databases up to ``eco2.odb``). Two faults in
``flow/eco_top.tcl`` were found on top-12's eco3 final database, both by probes on it:

- The port chain step refused any net with a port, and the chain starts on the port's own net,
  so eco3 straightened nothing (``eco3: 0 port chains straightened``). The step now takes the
  port on its first net only. A dry run of the chain search on eco2's database then found one
  chain: ``scan_in[16]``, three buffers at the east column's foot (x = 757 um, y = 1.6 to 42 um).
- A delay buffer was placed at its load's instance location. For a lane pin, that is the lane's
  origin, and for the mirrored south row the far corner from its pins: eco3 put the lane input
  hold buffers of ``u_lane7/scan_in[1]`` and ``[3]`` at (55.9, 1.1) for pins at (219, 82.4),
  59 of its 234 such buffers more than 50 um from their pin (mean 45 um). The routed result:
  ``u_lane7/scan_in[1]`` -34.7 ps at SS with a 363 ps edge, and slew misses of 340 to 460 ps on
  the inputs of those buffers (``u_lane0_ring_in_data_1__eco3_hold0/A`` 459.6 ps). A lane pin's
  buffer now starts at the pin.

eco3 again
----------

Rerun from eco2 with both corrections, the Makefile settings unchanged (``logs/eco3.log``,
5,344 s with 14 threads)::

    eco3 start ss: setup -140.8 ps (TNS -210.5), hold 8.8 ps (TNS 0.0)
    eco3 start ff: setup 106.6 ps (TNS 0.0), hold -12.9 ps (TNS -12.9)
      scan_in[16]: 3 buffers from 268 um to a straight 78 um
    eco3: 1 port chains straightened, 3 buffers moved
    eco3 clocks ss: setup -16.3 ps (TNS -64.2), hold 5.9 ps (TNS 0.0)
    eco3 repaired ss: setup -7.2 ps (TNS -22.1), hold 12.0 ps (TNS 0.0)
    eco3 repaired ff: setup 106.7 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
    eco3: 104 nets of M7 ports guided over the south row on M7, 13 kept as routed globally
    eco3: 0 router violations
    eco3: 70715 cells, utilization 67.1%, SLVT 2.2%

The final stage on it (the flow's extraction)::

    final ss: setup -12.2 ps (TNS -62.4), hold 15.4 ps (TNS 0.0)
    final ff: setup 102.8 ps (TNS 0.0), hold 5.9 ps (TNS 0.0)
    cells 70715 without 7180 taps, cell area 11494.5 um2 with taps

against top-12's eco3: setup -113.7 ps, hold +12.1 ps SS and +2.3 ps FF. A probe on the final
database (both corners, the SPEF read before and again after the functional constraints) lists no
slew or capacitance miss at SS or FF (top-12's eco3: 12 at SS, to 459.6 ps), no hold miss, and 8
setup misses at SS, all in the merge::

    u_merge.g_group[11].u_result.u_gate.u_icg/ENA    -12.2 ps
    u_merge.g_group[2].u_result.u_gate.u_icg/ENA     -11.8 ps
    u_merge.g_group[2].u_skid.u_gate.u_icg/ENA       -10.4 ps
    u_merge.g_group[3].u_result / u_skid ENA          -6.8 and -6.7 ps
    out_tdata[7]$_DFF_P_/D                            -6.7 ps
    out_tdata[25]$_DFF_P_/D                           -4.0 ps
    u_merge.u_skid_control.u_gate.u_icg/ENA           -3.9 ps

The enables come from ``out_tready`` (610 ps after the mean, as the specification budgets it)
through about 140 ps of logic and buffers to gates about 135 ps before the mean. The ECO delays a
gate while its registers' mean stays within 30 ps after the mean of all registers (608 ps); the
registers of groups 2, 3 and 11 sat at 611 to 617 ps, and one delay buffer (about 26 ps) took
them over. ``out_tdata[7]``'s path ends in two BUFx2 wire buffers (39 and 54 ps) that eco3's
repair added on nets without extracted wires.

Which registers are on port paths (a probe with the own clock report's definition: paths from
the inputs but ``clk``, ``ring_clk`` and ``scan_en``, and paths to the outputs): 1,066 registers;
32 of 34 behind each result gate (the ``out_tdata`` registers), none behind the skid gates of
groups 1 to 12 or the skid control gate, 17 of 32 behind group 0's skid gate. The paths that the
skid registers start had 520 to 715 ps of setup slack (group 0's: 30.4 ps). So the 30 ps rule,
set for registers that drive the ports, also held back the skid gates, which drive none.

eco4
----

A fourth round (``eco4``, from eco3) runs with eco3's settings and ``ECO4_GATE_LATE`` = 38: a
gate whose registers include some on port paths may delay them up to 38 ps after the mean (9 ps
under sign-off's 46.9 ps, for the spread within a gate and the next route), and a gate with none
takes buffers while the paths that its registers start keep 20 ps. The first three rounds keep
the 30 ps rule. A dry run of the gate step on eco3's final database gave groups 2, 3 and 11's
result gates one buffer each and their enables +9.9 to +15.9 ps.

``logs/eco4.log`` (5,789 s with 14 threads)::

    eco4 start ss: setup -12.2 ps (TNS -62.4), hold 15.4 ps (TNS 0.0)
    eco4 start ff: setup 102.8 ps (TNS 0.0), hold 5.9 ps (TNS 0.0)
    start: 0 slew, capacitance or fanout violations
    clk: registers 616 ps, lane insertion 187 ps, lane target 430 ps
      clk_blocks_column37: 416 ps, 441 ps with 1 buffers
    ring_clk: registers 698 ps, lane insertion 72 ps, lane target 636 ps
      ring_clk_blocks_column28: 621 ps, 646 ps with 1 buffers
      ring_clk_blocks_column37: 622 ps, 648 ps with 1 buffers
      ring_clk registers: 698 ps, 722 ps with 1 buffers
      u_merge.g_group[11].u_result.u_gate.u_icg: enable slack -12.1 ps, 10.0 ps with 1 buffers; 32 registers (32 on port paths) 613 ps, 638 ps
      u_merge.g_group[2].u_result.u_gate.u_icg: enable slack -11.7 ps, 12.7 ps with 1 buffers; 32 registers (32 on port paths) 612 ps, 640 ps
      u_merge.g_group[3].u_result.u_gate.u_icg: enable slack -7.9 ps, 16.0 ps with 1 buffers; 32 registers (32 on port paths) 611 ps, 638 ps
      u_merge.g_group[2].u_skid.u_gate.u_icg: enable slack -12.9 ps, 33.2 ps with 2 buffers; 32 registers (0 on port paths) 608 ps, 660 ps
      u_merge.u_skid_control.u_gate.u_icg: enable slack -3.8 ps, 41.2 ps with 2 buffers; 5 registers (0 on port paths) 638 ps, 689 ps
      (seven more skid gates one buffer each; groups 0 and 1's result gates none, at 628 ps)
      scan_in[15]: 7 buffers from 335 um to a straight 146 um
    eco4 clocks ss: setup -7.1 ps (TNS -11.4), hold 3.7 ps (TNS 0.0)
    eco4 clocks ff: setup 114.3 ps (TNS 0.0), hold -13.1 ps (TNS -32.3)
    [INFO RSZ-0032] Inserted 221 hold buffers.
    eco4 repaired ss: setup 2.2 ps (TNS 0.0), hold 15.4 ps (TNS 0.0)
    eco4 repaired ff: setup 114.3 ps (TNS 0.0), hold 10.0 ps (TNS 0.0)
    eco4: 547 nets changed or new
    eco4: 0 router violations
    eco4: 70979 cells, utilization 67.1%, SLVT 2.2%

Setup repair reached +2.2 ps, short of its 15 ps margin (``RSZ-0062``). The final stage::

    final ss: setup 1.0 ps (TNS 0.0), hold 12.8 ps (TNS 0.0)
    final ff: setup 115.3 ps (TNS 0.0), hold 3.7 ps (TNS 0.0)
    cells 70979 without 7180 taps, cell area 11520.9 um2 with taps

A probe on the final database (both corners, the SPEF read before and again after the functional
constraints, as the constraints' mean arrival needs) lists no setup miss at SS and no hold miss
at SS or FF, and 9 slew misses at SS, up to 325.3 ps against 320 ps, on the scan enable's pins of
``u_front.u_sketch.entry_key`` registers and on ``wire18669/A``. The same probe with the
constraints read before the SPEF put the input ports' reference register 23 ps late and read
-25.0 ps on the gate enables: the mean's reference pin is chosen when the constraints are read.

Sign-off script on eco4's final database
----------------------------------------

``scripts/signoff.sh`` (JOBS = 11, LANE_JOBS = 2) on lane-06's build and eco4's final database.
The lane's whole run: SIGNOFF PASS, 27 checks. The own checks:

- floorplan (both levels), clock reports (both levels), lane budgets, top scan shift (48 chains,
  longest 1,303 flops, 23,854 output bits), four-state: pass. The top's clock report: registers
  on port paths within 42.8 ps of the mean at SS and 37.8 ps at FF, against 46.9 ps.
- lane scan shift: failed in the script on a fault of the check itself (``SCAN FAIL: no clock
  gate found in the netlists``; the lane has no clock gate, and the gate model step required
  one). With the step corrected, the check run alone on the lane's final netlist: SCAN PASS, 4
  chains, 1,887 output bits.
- flat timing: SS shift, FF functional and FF shift pass (worst hold 4.9 ps at FF functional, 6.2
  ps at FF shift). SS functional fails on two test pin paths: ``scan_in[2]`` into
  ``u_lane0/res_key[15]`` -28.8 ps, with 238 ps from the top's input buffer through the wire to
  the lane's first scan buffer (top-11: -50.8 ps). Every lane boundary passes (setup into a lane
  78.1 ps or more, hold 29.5 ps or more).

The top's whole sign-off run (``signoff run -j 11 --record``), as far as it had reported when
this record was written (20:21, about an hour in; routing, clocks, power, ir and levels had not
reported)::

    PASS lock, size, structure, design, bench, equiv, coverage, gatesim, mutants, grid,
         placement, rtl, crossings, lvs, macros, parasitics, corners, drc
    OPEN  electrical   11 of 13 items passed
          fail slew/func/FF and slew/shift/FF: 9 pins over; worst
          u_front.u_sketch.entry_key[572]$_DFF_P_/SE 0.3253 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed
          fail pending/*: nothing fails under the pending row mariestad_hj:slack: remove the row

Every timing item passes: setup +1.0 ps at SS, +73.7 ps at TT and +115.3 ps at FF (functional
mode; shift +220.7 ps at SS), hold +12.8 ps SS, +12.6 ps TT, +3.7 ps FF (both modes), from the
run's ``timing/*/*/setup.rpt`` and ``hold.rpt``. The slack check's one failure is the pending
row, which is now removed. Slew at SS and TT passes (worst 310.5 ps at SS). The 9 slew misses at
FF are on the scan enable's net behind ``wire18669``, which eco4's route lengthened; they stay
open in ``signoff/pending``, and ``runs/signoff.csv`` holds this run's figures once it ends.

The run ended: clocks, constrained, sdc, power, ir, routing and levels pass as well, and its
verdict reads ``SIGNOFF FAIL mariestad_hj (not signed off): 27 passed; failed: slack; open:
electrical``, the slack failure being the pending row that has since left ``signoff/pending``.
Its figures are in ``runs/signoff.csv``.
