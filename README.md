# mariestad-hj

mariestad-hj is the skew-aware hash-join engine of a query accelerator, in ASAP7 at 1,066 MHz
(938 ps). It joins a build and a probe relation of 64-bit tuples that arrive four to a beat on a
256-bit AXI4-Stream, and returns matches and spills four to a beat on a 512-bit AXI4-Stream. A
space-saving sketch finds the heavy keys first, so that they are stored in every lane and served
by whichever lane is free, while all other keys are hash-partitioned to one of eight lanes. The
design has two levels: the join lane `hj_lane` (five 256x64 SRAMs) is hardened once and placed
eight times around the shared top logic of `mariestad_hj`.

![routed lane, lane-08](runs/hj_lane_routed.png)

![top, top-20 final](runs/top-20-final.png)

The top's picture is top-20's final layout, of the RTL of commit `2bfd5f3`, before the RTL freeze
below; `runs/top-18-final.png` shows top-18's layout of the RTL before that.

## Where it stands

The design is not signed off. The RTL changed at commit `059179c`, and no layout of it has been
finished: `make signoff` in a fresh clone of the frozen RTL with an empty `build/`, run by make
alone, is building it (top-22, `runs/top-22-make-signoff.rst`). Until it ends, every figure of the top's layout below
is top-20's, a layout of the RTL before the change; the lane's RTL has not changed, and its layout
figures are lane-08's. `signoff/pending` lists what is open.

- The RTL is frozen at commit `059179c` (the specification, section RTL freeze), where the sketch
  takes the `HOT_MIN` in force when a sketch pass's first beat is taken at the port and holds it
  through the pass and its freeze. The lane's RTL has not changed since commit `d7a6501`.
- On that RTL the benches pass (16 of 16 items at the top, with `config_reset`'s cases of a
  `HOT_MIN` write and a ring reset after a held sketch pass's first beat), and the coverage,
  mutant, four-state and crossing figures in the table are its own.
- The lane reads SIGNOFF PASS (lane-08: 27 checks, built by `make` from an empty `build/`;
  `runs/lane-08-signoff-pass.rst`).
- The top of the RTL of `2bfd5f3` read SIGNOFF PASS (top-20: 29 checks, setup +6.1 ps at SS, hold
  +5.6 ps at FF, 231.87 mW), built by `make signoff` taken up from its stamps several times, with
  steps run by hand (`runs/top-20-hot-min-layout.rst`). Its flat timing passes at SS and FF in
  both modes, and the lane budget comparison in it fails on 74 of 1,656 lane pins (pending).
- `make signoff` signs off the lane (`scripts/signoff.sh hj_lane`) before it builds the top, and
  the top's part counts the lane's result with its own. The fifth ECO round's lists name pins of
  the synthesized netlist and are resolved on the layout being built; every pin they name is in
  the top's synthesized netlist of `059179c`. The round has not yet run on an `eco4` built from an
  empty `build/` (top-21, top-22).
- `signoff/pending` lists what is open: one `make signoff` from an empty `build/` run to its end
  (about thirteen hours here, longer than the eight hours in which a run is sure to go on; top-22
  takes it up from its stamps), and the 74 lane pins of top-20 whose top share is over the frozen
  lane budget: the test pins and lane 7's ring outputs, which face a top port whose own budget
  equals the lane's, and lane 7's `res_build_row[8]` (513.0 ps against 510).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs, and 28 ps of setup uncertainty.
Figures that rest on the SRAM's typical-only view are estimates. Each figure names the run that
made it (records in `runs/`).

| target | required | measured | run |
|---|---|---|---|
| core clock | 938 ps | 938 ps at both levels, no relaxed period | all |
| probe throughput | at least 3.95 probes a cycle | 3.96 | bench `+test=workload`, RTL of `059179c` |
| cold-probe latency | at most 15 cycles | 13 | bench `+test=latency`, RTL of `059179c` |
| bench runs | all pass | 12 of 12 on the RTL; the lane's 12 on its synthesis and final netlists (`gatesim`, 24 of 24) | RTL of `059179c`; lane-08 |
| coverage | 90% of lines and branches | lane 100% and 100%, top 99.6% and 99.1% | `signoff --only coverage`, RTL of `059179c` |
| mutants | every survivor answered | lane 29 of 30 caught, top 27 of 30; the rest listed in `doc/mutants.rst` | `signoff --only mutants`, RTL of `059179c` |
| clock crossings | data whole across each handshake | the shadow and acknowledge rules proved on every crossing instance (`scripts/cdc_formal.sh`) | RTL of `059179c` |
| size | about 185,000 cells | 187,134 at synthesis (top 43,766 + 8 x 17,921), `HOT_KEYS` = 8 | sign-off `size`, RTL of `2bfd5f3` |
| lane outline | 2:1 at 54% | 163.08 x 81.54 um (13,298 um2), 52.9% routed | lane-08 |
| lane setup slack | 0 | +22.2 ps, routed and extracted | lane-08 |
| lane hold slack | 0 at SS and FF | +23.5 ps SS, +6.9 ps FF | lane-08 |
| lane DRC, LVS | clean | router 0 violations, sign-off drc and lvs pass | lane-08 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, figures in `runs/signoff.csv` | lane-08 |
| lane budgets | version 2 frozen: 640 ps in and 510 ps out on the core pins, 469 ps on the test pins | lane's measured share on the routed lane: worst 187 ps in (`tup_row[14]`, sum with the budget 827 ps) and 243 ps out (`res_valid`, 753 ps), test pins 172 in and 236 out (`scripts/check_budgets.py`); the top's measured share, compared at every lane pin in the flat run at SS, is over at 74 of 1,656 pins: the test pins (`scan_in[2:0]` up to 698.7 ps, `scan_out[2:0]` up to 604.2 ps against 469), lane 7's ring outputs (5,190.8 ps against 5,000) and lane 7's `res_build_row[8]` (513.0 ps against 510); every other core pin within it (worst 605.1 ps in, 509.2 ps out); the top's and the lane's shares sum to at most 851 of 910 ps (pending) | lane-08, top-20 |
| top floorplan | lanes R0 north, MX south, channels at most 12 um | `scripts/check_floorplan.py` passes: channels 11.88 um, 991 signal ports on their edges | top-20 |
| top setup slack | 0 | +6.1 ps at SS (sign-off; the flow's own timing on the final database the same), +4.3 ps in flat timing | top-20 |
| top hold slack | 0 at SS and FF | +5.6 ps at FF (sign-off); +10.4 ps SS and +5.6 ps FF in the flow's own timing, +5.6 ps FF in flat timing | top-20 |
| top electrical | no slew or capacitance miss | every pin within its limit (sign-off `electrical`, 13 of 13); none over in flat timing | top-20 |
| top routing, sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (routing 5 of 5, drc 3 of 3, lvs 7 of 7), figures in `runs/signoff.csv` | top-20 |
| flat timing | every path and pin across the lanes | timing passes at SS and FF in `func` and `shift` (setup +4.3 ps at SS `func`, test pin paths +18.7 ps; hold +10.4 ps at SS, +5.6 ps at FF; no pin over a slew or capacitance limit); the SS runs fail on the lane budget comparison (above) | top-20 |
| scan | chains of at most 1,500, shift passes | lane 4 chains (longest 1,303); top 48 chains, its own 16 of 1,004 flops each (longest 1,303); shift simulation passes on the final netlists at both levels | lane-08; top-20 |
| four-state | no unknown control output after reset | passes (849 ns of simulation) | `scripts/four_state.sh`, RTL of `059179c` |
| SLVT share | at most 35% per level | 0.2% lane; top 2.1% | lane-08; top-20 |
| static IR drop | 1% lane, 2% top | lane passes sign-off `ir` (estimate, typical SRAM view); top 10.2 mV (1.46%) VDD, 10.4 mV (1.49%) VSS, sign-off `ir` | lane-08; top-20 |

## Flow

`make` runs Yosys and OpenROAD scripts under `flow/`, one stage a database, with the settings of
each level in `flow/hj_lane.mk` and `flow/mariestad_hj.mk`. The top is built on the lane's views and
mended after detailed routing in five ECO rounds (`flow/eco_top.tcl` for the first four,
`flow/eco_held.sh` for the fifth); the Makefile gives each round's reason. The fifth round also
reads two lists of cells to resize and nets to route on M4 to M7 for paths that flat timing misses
and the earlier rounds leave (`flow/eco5_flat_sizes.txt`, `flow/eco5_flat_layers.txt`). Their
entries name pins of the synthesized netlist (ports, lane pins, pins of synthesized cells) and the
repeaters next to them, since the flow's own cell names differ from one layout to the next (the
lane's clock tree stage does not repeat exactly); `flow/eco_anchors.tcl` resolves them into the
instances of the layout being built at the start of the round. The entries were read off flat
timing of top-20's layout; on another layout they act on the same pins' repeaters, and sign-off's
flat timing judges the result. top-18's lists, which name instances of its own layout, are kept
in `flow/top-18/` and run with the flow of commit `580e0cf`.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking, pipeline and sizes.
- `doc/interface.rst`: ports, formats, passes, ring registers and resets, enough to verify from.
- `doc/integration.rst`: what chip integration needs: views, clocks and resets, port timing.
- `doc/design_review.rst`: the review cases and the test or run that covers each.
- `doc/mutants.rst`: the mutants that survive sign-off's draws, with the reason for each.
- `runs/`: the table of runs and a record of each run that decided something.

## Building

The flow needs the installed tools: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout, SymbiYosys (sby), Python 3, GNU make, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off.

    make LEVEL=hj_lane final          # lane: synthesis to GDS, a database per stage
    make LEVEL=hj_lane views spef     # the lane's LEF, Liberty and SPEF, one corner a session
    make LEVEL=mariestad_hj final     # top, on the lane's views, to GDS (route, ECO rounds, final)
    make LEVEL=mariestad_hj views spef  # the top's LEF, Liberty (timing the lanes by their views) and SPEF
    make signoff                      # all of the above, each level's sign-off run and own checks once it is built

`build/` holds every result, and the integration notes (section Views) list the hand-off views.
Each stage restarts only when the content of its inputs changes.

## Tests

The test command, which CI runs:

    bash scripts/ci.sh

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the proof of the crossings' handshake rules (`scripts/cdc_formal.sh`), the lane's flow through
placement, `signoff run --early` at both levels, and `scripts/check_floorplan.py` on the placed
lane. The reference model writes the bench's expected data with `python3 model/make_cases.py`.
`scripts/signoff.sh`, which `make signoff` runs for the lane once the lane is built and for the
top at its end, runs both whole sign-off runs and the project's own checks on the final databases: floorplan, clocks, flat timing at SS and FF in both
modes with the top's share at every lane pin held to the lane budget, the lane budgets, scan
shift, four-state simulation and the crossings' proof.
