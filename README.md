# mariestad-hj

mariestad-hj is the skew-aware hash-join engine of a query accelerator, in ASAP7 at 1,066 MHz
(938 ps). It joins a build and a probe relation of 64-bit tuples that arrive four to a beat on a
256-bit AXI4-Stream, and returns matches and spills four to a beat on a 512-bit AXI4-Stream. A
space-saving sketch finds the heavy keys first, so that they are stored in every lane and served
by whichever lane is free, while all other keys are hash-partitioned to one of eight lanes. The
design has two levels: the join lane `hj_lane` (five 256x64 SRAMs) is hardened once and placed
eight times around the shared top logic of `mariestad_hj`.

![routed lane](runs/hj_lane_routed.png)

![routed top](runs/mariestad_hj_routed.png)

The design is not signed off. The open items stand in `signoff/pending`.

## Targets and results

Figures come from the runs named beside them (records in `runs/`), made from commits on this branch;
the lane's from commit `2900b6f` and earlier, whose lane flow is unchanged since. Timing is at SS
(0.63 V, 100 C) with 5% derates, 10% on the SRAMs, and 28 ps of setup uncertainty. Figures that rest
on the SRAM's typical-only view are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock | 938 ps | 938 ps at both levels, no relaxed period | all |
| probe throughput | at least 3.95 probes a cycle | 3.96 | bench `+test=workload` |
| cold-probe latency | at most 15 cycles | 13 | bench `+test=latency` |
| bench runs | all pass | 12 of 12 on RTL and on the lane's netlists (`gatesim`) | lane-05 |
| coverage | 90% of lines and branches | lane 100% and 100%; top 99.6% and 98.9% | `signoff --only coverage` |
| mutants | every survivor answered | lane 29 of 30 caught, top 27 of 30; the rest listed in `doc/mutants.rst` | `signoff --only mutants` |
| size | about 185,000 cells | 187,300 at synthesis (top 43,852 + 8 x 17,931), `HOT_KEYS` = 8 | top-07, lane-02 |
| lane outline | 2:1 at 54% | 163.08 x 81.54 um (13,298 um2), 52.9% routed | lane-05 |
| lane setup slack | 0 | +22.2 ps, routed and extracted | lane-05 |
| lane hold slack | 0 at SS and FF | +23.5 ps SS, +6.9 ps FF | lane-05 |
| lane DRC, LVS | clean | router 0 violations, sign-off drc and lvs pass | lane-05 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, figures in `runs/signoff.csv` | lane-05 |
| lane budgets | each path within 910 ps | version 2 (frozen, from top-09's flat run): worst 801 ps (`tup_row`), `scripts/check_budgets.py` on the routed lane | lane-05, top-09 |
| top floorplan | lanes R0 north, MX south, channels at most 12 um | check passes on the placement: channels 11.88 um, pins on their edges | top-07 |
| top clock tree | lanes clocked by their insertion delay | routed, SS: lane pins 325.6 ps against registers' mean 535.4 ps less 186 ps insertion; registers 482.6 to 724.8 ps, port-path registers up to 189.4 ps from the mean (limit 46.9), check fails | top-09 |
| top setup slack | 0 | -75.8 ps routed and extracted, TNS -9.5 ns | top-09 |
| top hold slack | 0 at SS and FF | -104.0 ps SS, -125.2 ps FF, routed and extracted | top-09 |
| top routing, sign-off | SIGNOFF PASS | routed to GDS, no global overflow, 4 router violations after seven detailed-route iterations; whole sign-off run fails on the items in `signoff/pending` | top-09 |
| scan | chains of at most 1,500, shift passes | lane 4 chains (longest 1,303); top 48 chains (longest 1,303), shift simulation passes on the final netlists | lane-05, top-09 |
| four-state | no unknown control output after reset | passes (797 core cycles, 74 ring cycles) | `scripts/four_state.sh` |
| SLVT share | at most 35% per level | 0.2% lane, 1.8% top | lane-05, top-08 |
| static IR drop | 1% lane, 2% top | lane passes sign-off `ir` (estimate, typical SRAM view); top open | lane-05 |

The RTL is frozen at commit `d7a6501` (the specification, section RTL freeze). The lane budget is
frozen at its version 2 (the specification, section Lane budgets). The top is not signed off, and
`signoff/pending` lists every open item with its figure. `make signoff` ran from a clean checkout
(top-09) through both levels and all its steps; two defects it showed were then mended (the final
stage was run again by hand), and a clean run at the current commit has not been made since.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking, pipeline and sizes.
- `doc/interface.rst`: ports, formats, passes, ring registers and resets, enough to verify from.
- `doc/design_review.rst`: the review cases and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Building

The flow needs the installed tools: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, GNU make, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the
`signoff` command, which is the project's sign-off.

    make LEVEL=hj_lane final          # lane: synthesis to GDS, a database per stage
    make LEVEL=hj_lane views          # the lane's LEF and Liberty views, one corner a session
    make LEVEL=mariestad_hj final     # top, on the lane's views, to GDS
    make signoff                      # both levels, then both sign-off runs and the own checks

`build/` holds every result. Each stage restarts only when the content of its inputs changes.

## Tests

The test command, which CI runs:

    bash scripts/ci.sh

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the lane's flow through placement, `signoff run --early` at both levels, and
`scripts/check_floorplan.py` on the placed lane. The reference model writes the bench's expected
data with `python3 model/make_cases.py`.
