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

FIGURES_TABLE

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
