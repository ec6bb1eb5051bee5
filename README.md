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

Both levels read SIGNOFF PASS in their whole sign-off runs on their final databases (top-18), and
the project's own flat timing across the lanes passes at SS and FF in both modes. One item stays
open in `signoff/pending`: one uninterrupted `make signoff` from an empty `build/`. top-19 ran it in a
fresh clone and ended the lane and the top up to its second ECO round in 4 h 48 min; the third
round's repair left -39.3 ps at SS on a gate enable of the merge unit, and the rest, about six hours
more, has not run from an empty `build/` (`runs/top-19-make-signoff-empty-build.rst`).

## Targets and results

Figures come from the runs named beside them (records in `runs/`), made from commits on this branch:
lane-06 from a fresh clone at commit `c3bbc90`, and top-11 from a second fresh clone with the flow
files of commit `4b29099`, on lane-06's build; top-13 continues top-11's and top-12's build with
the ECO rounds eco3 (rerun with two corrections) and eco4 (`runs/top-13-eco-fixes.rst`); top-14
ran the whole sign-off again on eco4's final database with lane views that limit the edge at each
lane input (`runs/top-14-lane-input-edges.rst`); top-15 replaced the fifth ECO round by one that
routes only the nets it changes, with every other net's wires held, and ran the whole sign-off on
its final database (`runs/top-15-held-route-eco.rst`, flow of commit `85417f4`); top-16 added
the router's own check and a repair by the router with every wire kept to that round, stopped the
round after its fifth pass, and ran the whole sign-off on that final database
(`runs/top-16-router-repair.rst`, flow of commit `78da366`); top-17 took the round up again at its
sixth pass with one cell resized for flat timing, ran its second repair to the round's end, and
ran the whole sign-off on that final database (`runs/top-17-second-repair.rst`, flow of commit
`b01726c`); top-18 took the round up again at its eighth pass with three gate enable nets routed
again on M4 to M7 for flat timing, ran the round to its end and the whole sign-off on that final
database (`runs/top-18-flat-layers.rst`, flow of commit `580e0cf`), and gives the top's timing,
routing, electrical and flat figures below. Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs, and 28 ps of setup uncertainty. Figures that rest
on the SRAM's typical-only view are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock | 938 ps | 938 ps at both levels, no relaxed period | all |
| probe throughput | at least 3.95 probes a cycle | 3.96 | bench `+test=workload` |
| cold-probe latency | at most 15 cycles | 13 | bench `+test=latency` |
| bench runs | all pass | 12 of 12 on RTL and on the lane's netlists (`gatesim`) | lane-06, top-10 |
| coverage | 90% of lines and branches | lane 100% and 100%; top 99.6% and 98.9% | `signoff --only coverage` |
| mutants | every survivor answered | lane 29 of 30 caught, top 27 of 30; the rest listed in `doc/mutants.rst` | `signoff --only mutants` |
| size | about 185,000 cells | 187,252 at synthesis (top 43,844 + 8 x 17,926), `HOT_KEYS` = 8 | top-10, lane-06 (sign-off `synth_cells`) |
| lane outline | 2:1 at 54% | 163.08 x 81.54 um (13,298 um2), 52.9% routed | lane-06 |
| lane setup slack | 0 | +16.4 ps, routed and extracted | lane-06 |
| lane hold slack | 0 at SS and FF | +23.9 ps SS, +6.2 ps FF | lane-06 |
| lane DRC, LVS | clean | router 0 violations, sign-off drc and lvs pass | lane-06 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (lock not applicable in the fresh clone), figures in `runs/signoff.csv` | lane-06 |
| lane budgets | each path within 910 ps | version 2 (frozen, from top-09's flat run), built against it: worst 801 ps (`tup_row`), `scripts/check_budgets.py` on the routed lane | lane-06 |
| top floorplan | lanes R0 north, MX south, channels at most 12 um | `scripts/check_floorplan.py` passes on the final layout: channels 11.88 um, 991 signal ports on their edges | top-11 |
| top clock tree | lanes clocked by their insertion delay | routed: port registers within 42.8 ps of the mean at SS and 37.8 ps at FF against 46.9; `scripts/clock_report.tcl` passes | top-13 |
| top setup slack | 0 | +11.5 ps at SS (sign-off); every setup, hold and output item of sign-off's slack check passes | top-18 |
| top hold slack | 0 at SS and FF | +1.7 ps at FF, the worst corner (sign-off); +7.8 ps at SS in flat timing | top-18 |
| top electrical | no slew or capacitance miss | every pin within its limit at SS, TT and FF in both modes, lane inputs held to the views' input limits (sign-off `electrical`, 13 of 13 items) | top-18 |
| top routing, sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; routing and drc pass, after the fifth ECO round's repair took the router to 0 violations | top-18 |
| flat timing | every path and pin across the lanes | passes at SS and FF in `func` and `shift`: setup +0.5 ps at SS `func` (`in_tvalid` into the ingress skid buffer), hold +1.7 ps at FF `func`; `out_tready` to the merge unit's gate enables +5.7 ps and more (top-17: -10.4 ps, before their nets went from M3 to M5); test pin paths +2.4 ps; every pin within its slew and capacitance limit, every lane boundary passes (`scripts/flat_timing.sh`) | top-18 |
| scan | chains of at most 1,500, shift passes | lane 4 chains (longest 1,303); top 48 chains (longest 1,303), shift simulation passes on the final netlists | lane-06, top-11 |
| four-state | no unknown control output after reset | passes (797 core cycles, 74 ring cycles) | `scripts/four_state.sh` |
| SLVT share | at most 35% per level | 0.2% lane, 2.4% top | lane-06, top-11 |
| static IR drop | 1% lane, 2% top | lane passes sign-off `ir` (estimate, typical SRAM view); top passes: 10.3 mV (1.46%) VDD at `u_lane6`, 10.5 mV (1.49%) VSS at `u_lane7`, with M7 and M8 at 5.4 um (`signoff run --only ir` after the lane's run) | lane-06, top-11 |

The RTL is frozen at commit `d7a6501` (the specification, section RTL freeze). The lane budget is
frozen at its version 2 (the specification, section Lane budgets), and lane-06 is built against
it. The top reads SIGNOFF PASS (top-18), and `signoff/pending` lists the item still open with
its figures.
top-11 was built by the stage targets in a fresh clone, on lane-06's build, and
`scripts/signoff.sh` then ran both whole sign-off runs and the own checks: the lane reads SIGNOFF
PASS; the top's slack and electrical checks are open, and its ir and levels checks ran before the
lane's run had written its power and verdict, so they were run again with `--only` (record
`runs/top-11-eco.rst`). The script now starts the top's run after the lane's. One uninterrupted
`make signoff` from an empty `build/` has not run to its end. top-19 started one in a fresh clone
at commit `c6d2a52`: the lane took 21 minutes (setup +22.2 ps; its clock tree stage does not repeat
exactly, so it is not lane-06's layout), the top 28 minutes to global route, 66 of detailed route and 80 to 87
minutes a round for eco and eco2 (after eco2: setup -63.5 ps at SS on the `scan_out[8]` port chain,
which eco3 straightened, hold +10.0 ps at FF, 0 router violations). eco3's repair then left
-39.3 ps at SS on the enable of the merge unit's skid-control gate, where top-18's build read
-7.2 ps after eco3, so a top built from an empty `build/` is not yet shown to close. With eco3's
route, eco4, eco5, the final stage and both sign-off runs still to go, the whole would take about eleven hours on this machine by
the stage times of top-18's build. The
lane's Liberty views give each input a transition limit (the integration notes, section Views);
the top that sign-off read (top-18) was built up to eco4 on the views without them, and top-19 is
the first build of the top on the limited views from its floorplan on. A fifth ECO round run as the earlier ones (top-14) left
setup at -83.7 ps after its route; the fifth round now (`flow/eco_held.sh`, top-15) changes only
the nets over a limit, routes them alone with every other net's wires held, and repeats on its own
routes until a pass changes nothing. It closed every slew and capacitance miss with timing met, but
its router did not hold the corner and end-of-line spacings to the wires it held, which sign-off's
routing and drc checks find. A pass of the round that finds nothing to change now runs the router's
own check, and on a finding beside a net routed with held wires the router repairs the whole
database with every wire kept, under all its rules (top-16: 1,653 violations to 3 in about 100
minutes); the next pass judges the repair. top-16 stopped the round after the pass that followed
the repair, whose held-wire routes carried 24 of the 27 routing findings left; top-17 ran the
second repair (803 violations to 0), the round ended by itself, and sign-off's routing and drc
checks pass. The round also resizes the cells of a list kept for paths that only flat timing sees
(`flow/eco5_flat_sizes.txt`), and routes the nets of a second list again on M4 to M7
(`flow/eco5_flat_layers.txt`): top-18 moved the enables of the merge unit's gates from M3 to M5,
one repair took the router from 562 violations to 0, and flat timing passes. The flat timing script now also holds every pin's slew and
capacitance, the lanes' cells included, to its library's limit.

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
    make LEVEL=mariestad_hj final     # top, on the lane's views, to GDS (route, ECO, final)
    make signoff                      # both levels, then both sign-off runs and the own checks

`build/` holds every result. Each stage restarts only when the content of its inputs changes.

## Tests

The test command, which CI runs:

    bash scripts/ci.sh

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the lane's flow through placement, `signoff run --early` at both levels, and
`scripts/check_floorplan.py` on the placed lane. The reference model writes the bench's expected
data with `python3 model/make_cases.py`.
