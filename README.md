# mariestad-hj

mariestad-hj is the skew-aware hash-join engine of a query accelerator, in ASAP7 at 1,066 MHz
(938 ps). It joins a build and a probe relation of 64-bit tuples that arrive four to a beat on a
256-bit AXI4-Stream, and returns matches and spills four to a beat on a 512-bit AXI4-Stream. A
space-saving sketch finds the heavy keys first, so that they are stored in every lane and served
by whichever lane is free, while all other keys are hash-partitioned to one of eight lanes. The
design has two levels: the join lane `hj_lane` (five 256x64 SRAMs) is hardened once and placed
eight times around the shared top logic of `mariestad_hj`.

![placed lane](runs/hj_lane_placed.png)

The design is not signed off. The open items stand in `signoff/pending`.

## Targets and results

Figures come from the commit that this README is part of, and each names the run that made it
(records in `runs/`). Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs, and 28 ps
of setup uncertainty. Figures that rest on the SRAM's typical-only view are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock | 938 ps | 938 ps at both levels, no relaxed period | all |
| probe throughput | at least 3.95 probes a cycle | 3.96 | bench `+test=workload` |
| cold-probe latency | at most 15 cycles | 13 | bench `+test=latency` |
| bench runs | all pass | 12 of 12 on RTL; lane and top `signoff --only lock,design,bench,mutants` pass | CI |
| coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | `signoff --only coverage`, top |
| size | about 185,000 cells | 187,300 at synthesis (top 43,852 + 8 x 17,931), `HOT_KEYS` = 8; about 204,000 placed (top 50,232 + 8 x 19,215, taps aside) | top-07, lane-02 |
| lane outline | 2:1 at 54% | 163.08 x 81.54 um, 51.0% placed, 52.9% after clock tree | lane-02, lane-03 |
| top floorplan | lanes R0 north, MX south, channels at most 12 um | check passes: channels 11.88 um, pins on their edges | top-07 |
| lane setup slack | 0 | -38.7 ps placed (ideal clocks); +16.4 ps routed and extracted | lane-02, lane-04 |
| lane hold slack | 0 at SS and FF | +23.9 ps SS, +6.2 ps FF, routed | lane-04 |
| lane DRC, LVS | clean | router 0 violations, sign-off drc and lvs pass | lane-04 |
| lane sign-off | SIGNOFF PASS | 27 checks pass; the `--record` run wrote `runs/signoff.csv` and failed only on the now-removed pending row for `record`; no whole run since | lane-04 |
| top setup slack | 0 | -13.4 ps placed (ideal clocks, lanes from placement views) | top-07 |
| top routing, sign-off | SIGNOFF PASS | not routed; the first clock tree (top-06) was stopped, because the lane views had no clock tree | top-06 |
| SLVT share | at most 35% per level | 0.2% lane, 0.2% top | lane-03, top-07 |
| static IR drop | 1% lane, 2% top | lane passes sign-off `ir` (estimate, typical SRAM view); top not analysed | lane-04 |

RTL freeze has not been declared, and the top is not signed off. `signoff/pending` lists every open
item with its figure.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking, pipeline and sizes.
- `doc/interface.rst`: ports, formats, passes, ring registers and resets, enough to verify from.
- `doc/design_review.rst`: the review cases and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Building

The flow needs the installed tools: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, GNU make, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the
`signoff` command, which is the project's sign-off.

    make LEVEL=hj_lane place          # lane: synthesis to placement, a database per stage
    make LEVEL=mariestad_hj place     # top, from the lane's views

`build/` holds every result. Each stage restarts only when the content of its inputs changes.

## Tests

The test command, which CI runs:

    bash scripts/ci.sh

It runs the model's self-test, `signoff run --only lock,design,bench,mutants` at both levels,
the lane's flow through placement, `signoff run --early` at both levels, and
`scripts/check_floorplan.py` on the placed lane. The reference model writes the bench's expected
data with `python3 model/make_cases.py`.
