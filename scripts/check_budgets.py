#!/usr/bin/env python3
"""Measures the lane's own share of every path across its pins, and adds the top's measured share.

The lane's share is measured on the lane database at the slow corner with the lane's SDC read,
from OpenSTA's worst path at each port. It is the part of the cycle that the path uses beside the
SDC's budget for the top:

    lane share = capture edge - launch edge - setup uncertainty - budget - slack

For an input that is the way from the pin to the first register, with its setup; for an output
the way from the clock through the last register to the pin, both counted from the mean clock
arrival at the lane's registers when the tree is built. The lane holds its side of the budget when

    budget + lane share <= capture edge - launch edge - setup uncertainty

which is 938 - 28 = 910 ps for clk and 10,000 - 28 = 9,972 ps for ring_clk. The budget is the
SDC's own figure and not a measured share of the top. Given --shares, the table of the top's
measured shares that the flat run writes at SS (scripts/budget_shares.tcl), the top's worst share
at each pin over the eight lanes is added to the lane's, and that sum is held to the same limit.
Whether the top keeps within the budget is judged by the flat run itself.

A port without a checked path fails, except one held by set_case_analysis.

usage: check_budgets.py [SDC] [DATABASE] [--shares SHARES]
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
CLOCK_PORTS = {"clk", "ring_clk"}
SHARES_HEADER = "lane,pin,side,clock,mean_clock_ps,top_share_ps"
# A leaf net of a built tree drives a few dozen clock pins. More on one net means an ideal clock.
TREE_LEAF_LIMIT = 64

TCL = """
foreach vt {{L R SL}} {{
  foreach group [list INVBUF_${{vt}}VT_SS_nldm_220122.lib.gz SIMPLE_${{vt}}VT_SS_nldm_211120.lib.gz \\
      AO_${{vt}}VT_SS_nldm_211120.lib.gz OA_${{vt}}VT_SS_nldm_211120.lib.gz SEQ_${{vt}}VT_SS_nldm_220123.lib] {{
    read_liberty {lib_dir}/asap7sc7p5t_$group
  }}
}}
read_liberty {lib_dir}/fakeram_256x64.lib
read_db {database}

# clocks
set sinks {{}}
foreach pin [all_registers -clock_pins] {{
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}}
set largest [tcl::mathfunc::max 0 {{*}}[dict values $sinks]]
set ::clock_tree_built [expr {{$largest > 0 && $largest <= {leaf_limit}}}]
puts "CLOCKS [expr {{$::clock_tree_built ? "propagated" : "ideal"}}] $largest"

# parasitics
# A later set_load is timed wrongly until the SPEF is read again, so it is read on both sides of the SDC.
set spef {{{spef}}}
if {{$spef ne ""}} {{
  read_spef $spef
  read_sdc {sdc}
  read_spef $spef
}} else {{
  read_sdc {sdc}
  source {flow_home}/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}}
if {{$::clock_tree_built}} {{
  set_propagated_clock [all_clocks]
}}

foreach bterm [[ord::get_db_block] getBTerms] {{
  if {{[$bterm getSigType] in {{POWER GROUND}}}} {{
    continue
  }}
  set port [get_ports [$bterm getName]]
  set name [get_full_name $port]
  if {{[get_property $port direction] eq "input"}} {{
    puts "PORT $name input"
    report_checks -path_delay max -from $port -digits 2
  }} else {{
    puts "PORT $name output"
    report_checks -path_delay max -to $port -digits 2
  }}
}}
puts "REPORT END"
"""


def number(line):
    return float(line.split()[0])


def shares(direction, lines):
    """Returns (budget, lane share, limit, clock) of one path report, or None without a path."""
    text = "\n".join(lines)
    if "slack" not in text:
        return None
    edges = [(number(line), re.search(r"clock (\S+)", line).group(1)) for line in lines
             if re.search(r"\bclock \S+ \((rise|fall) edge\)", line)]
    uncertainty = sum(number(line) for line in lines if line.strip().endswith("clock uncertainty"))
    slack = [number(line) for line in lines if re.search(r"\bslack \((MET|VIOLATED)\)", line)]
    external = [number(line) for line in lines if line.strip().endswith(f"{direction} external delay")]
    if len(edges) < 2 or len(slack) != 1 or len(external) != 1:
        raise ValueError("path report without clock edges, slack or external delay")
    capture, clock = edges[-1]
    launch = edges[0][0]
    limit = capture - launch + uncertainty
    budget = external[0] if direction == "input" else -external[0]
    return budget, limit - budget - slack[0], limit, clock


def read_shares(path):
    """The top's worst measured share at each lane pin over the lanes: {pin: (share or None, lane, side, clock)}."""
    if not os.path.isfile(path):
        raise ValueError(f"no shares table {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0] != SHARES_HEADER:
        raise ValueError(f"{path}: line 1 is not '{SHARES_HEADER}'")
    found = {}
    pins_of = {}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        figure = r"-?\d+(\.\d+)?"
        if (len(fields) != 6 or not all(fields[:4]) or fields[2] not in ("in", "out")
                or not re.fullmatch(figure, fields[4]) or not (re.fullmatch(figure, fields[5]) or fields[5] == "none")):
            raise ValueError(f"{path}: line {index} unreadable: '{line}'")
        lane, pin, side, clock, _, share = fields
        share = None if share == "none" else float(share)
        if pin in pins_of.setdefault(lane, set()):
            raise ValueError(f"{path}: line {index}: {lane}/{pin} again")
        pins_of[lane].add(pin)
        old = found.get(pin)
        if old and (old[2], old[3]) != (side, clock):
            raise ValueError(f"{path}: line {index}: {pin} {side} on {clock}, before {old[2]} on {old[3]}")
        if old is None or (old[0] is not None and (share is None or share > old[0])):
            found[pin] = (share, lane, side, clock)
    if not found:
        raise ValueError(f"{path} has no rows")
    first = sorted(pins_of)[0]
    for lane, pins in pins_of.items():
        if pins != pins_of[first]:
            raise ValueError(f"{path} lists other pins for {lane} than for {first}")
    return found


def main():
    parser = argparse.ArgumentParser(description="lane's share, and the top's measured share, of each path across the lane's pins")
    parser.add_argument("sdc", nargs="?", default="constraints/hj_lane.func.sdc")
    parser.add_argument("database", nargs="?", default="build/hj_lane/placed.odb")
    parser.add_argument("--shares", help="the flat run's table of the top's measured shares")
    options = parser.parse_args()
    sdc, database = options.sdc, options.database
    for path in (sdc, database):
        if not os.path.isfile(path):
            print(f"BUDGETS FAIL: no file {path}")
            return 1
    top_shares = None
    if options.shares:
        try:
            top_shares = read_shares(options.shares)
        except ValueError as error:
            print(f"BUDGETS FAIL: {error}")
            return 1
    held = set()
    for line in open(sdc):
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())

    # The database's extracted wires are read where the flow wrote them beside it.
    spef = os.path.splitext(database)[0] + ".spef"
    spef = spef if os.path.isfile(spef) else ""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(TCL.format(lib_dir=LIB_DIR, database=database, sdc=sdc, flow_home=FLOW_HOME, spef=spef,
                                leaf_limit=TREE_LEAF_LIMIT))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script.name],
                             capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"BUDGETS FAIL: openroad did not run: {error}")
        return 1
    finally:
        os.unlink(script.name)
    if run.returncode != 0 or "REPORT END" not in run.stdout:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        print("BUDGETS FAIL: openroad stopped")
        return 1
    clocks = re.search(r"^CLOCKS (\S+) (\d+)$", run.stdout, re.M)
    print(f"lane: {database} at SS, {'extracted wires from ' + spef if spef else 'wires ESTIMATED from placement'}, "
          f"{clocks.group(1)} clocks (largest clock net {clocks.group(2)} pins), budgets from {sdc}")
    if top_shares is not None:
        print(f"top: measured shares from {options.shares}, worst over the lanes")

    # path report of each port
    reports = {}
    current = None
    for line in run.stdout.splitlines():
        match = re.match(r"PORT (\S+) (input|output)$", line)
        if match:
            current = (match.group(1), match.group(2))
            reports[current] = []
        elif current and line != "REPORT END":
            reports[current].append(line)
    if not reports:
        print("BUDGETS FAIL: no ports reported")
        return 1

    # worst port of each group
    groups = {}
    failures = []
    for (port, direction), lines in sorted(reports.items()):
        if port in CLOCK_PORTS:
            continue
        group = re.sub(r"\[\d+\]$", "", port)
        try:
            result = shares(direction, lines)
        except ValueError as error:
            failures.append(f"{port}: {error}")
            continue
        if result is None:
            if port not in held and group not in held:
                failures.append(f"{port}: no constrained path")
            continue
        budget, lane, limit, clock = result
        if budget + lane > limit + 0.05:
            failures.append(f"{port}: lane share {lane:.0f} ps beside its budget of {budget:.0f} ps, "
                            f"{budget + lane:.0f} ps, over {limit:.0f} ps")
        top = ""
        total = budget + lane
        if top_shares is not None:
            side = "in" if direction == "input" else "out"
            entry = top_shares.get(port)
            if entry is None:
                failures.append(f"{port}: no top share in {options.shares}")
                continue
            share, worst_lane, share_side, share_clock = entry
            if (share_side, share_clock) != (side, clock):
                failures.append(f"{port}: {options.shares} has it {share_side} on {share_clock}, the lane {side} on {clock}")
                continue
            if share is None:
                failures.append(f"{port}: no timed path at the top in {worst_lane}")
                continue
            top = share
            total = top + lane
            if total > limit + 0.05:
                failures.append(f"{port}: top's share {top:.0f} ps ({worst_lane}) + lane share {lane:.0f} ps = "
                                f"{total:.0f} ps, over {limit:.0f} ps")
        key = (group, clock)
        if key not in groups or total - limit > groups[key][0] - groups[key][4]:
            groups[key] = (total, port, budget, lane, limit, clock, direction, top)

    measured = top_shares is not None
    print(f"{'group':16} {'dir':6} {'clock':9} {'budget':>6} {'lane':>6}" + (f" {'top':>6} {'sum':>6}" if measured else "")
          + f" {'limit':>6}  worst port")
    for (group, _), (total, port, budget, lane, limit, clock, direction, top) in sorted(groups.items()):
        print(f"{group:16} {direction:6} {clock:9} {budget:6.0f} {lane:6.0f}" + (f" {top:6.0f} {total:6.0f}" if measured else "")
              + f" {limit:6.0f}  {port}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"BUDGETS FAIL: {len(failures)} ports")
        return 1
    print("BUDGETS PASS" + ("" if measured else " (the lane's side only: no shares of the top given)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
