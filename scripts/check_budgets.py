#!/usr/bin/env python3
"""Sums the two shares of every path across the lane boundary and checks them against the cycle.

The lane's constraints give the top its share of each path across the boundary: the -max input
delay of a lane input (from the top's launching register to the lane pin) and the -max output
delay of a lane output (from the lane pin to the top's capturing register). The lane's own share
is measured on the lane database at the slow corner with those constraints read, for each port,
from the OpenSTA path report:

    lane share of an input  = data arrival at the first register - input delay + library setup
    lane share of an output = data arrival at the port (clock to output of the last register)

both counted from the capturing or launching clock edge, so clock latency is included when the
tree is built. The check is, for every port:

    top share + lane share <= capture edge - setup uncertainty

which is 938 - 28 = 910 ps for clk and 10,000 - 28 = 9,972 ps for ring_clk. Ports are listed by
group (bus name) with the worst port of each. A port that the SDC leaves without a checked path
fails, except one held by set_case_analysis.

usage: check_budgets.py [SDC] [DATABASE]
"""

import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
CLOCK_PORTS = {"clk", "ring_clk"}

TCL = """
foreach vt {{L R SL}} {{
  foreach group [list INVBUF_${{vt}}VT_SS_nldm_220122.lib.gz SIMPLE_${{vt}}VT_SS_nldm_211120.lib.gz \\
      AO_${{vt}}VT_SS_nldm_211120.lib.gz OA_${{vt}}VT_SS_nldm_211120.lib.gz SEQ_${{vt}}VT_SS_nldm_220123.lib] {{
    read_liberty {lib_dir}/asap7sc7p5t_$group
  }}
}}
read_liberty {lib_dir}/fakeram_256x64.lib
read_db {database}
read_sdc {sdc}
source {flow_home}/platforms/asap7/setRC.tcl
estimate_parasitics -placement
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
    """Returns (top share, lane share, limit, clock) of one path report, or None without a path."""
    text = "\n".join(lines)
    if "slack" not in text:
        return None
    edges = [(number(line), re.search(r"clock (\S+)", line).group(1)) for line in lines
             if re.search(r"\bclock \S+ \((rise|fall) edge\)", line)]
    uncertainty = sum(number(line) for line in lines if line.strip().endswith("clock uncertainty"))
    arrival = [number(line) for line in lines if line.strip().endswith("data arrival time")][0]
    setup = sum(number(line) for line in lines if line.strip().endswith("library setup time"))
    capture, clock = edges[-1]
    launch = edges[0][0]
    limit = capture - launch + uncertainty
    if direction == "input":
        top = [number(line) for line in lines if line.strip().endswith("input external delay")][0]
        lane = arrival - launch - top - setup
    else:
        top = -[number(line) for line in lines if line.strip().endswith("output external delay")][0]
        lane = arrival - launch
    return top, lane, limit, clock


def main():
    sdc = sys.argv[1] if len(sys.argv) > 1 else "constraints/hj_lane.func.sdc"
    database = sys.argv[2] if len(sys.argv) > 2 else "build/hj_lane/placed.odb"
    for path in (sdc, database):
        if not os.path.isfile(path):
            print(f"BUDGETS FAIL: no file {path}")
            return 1
    held = set()
    for line in open(sdc):
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(TCL.format(lib_dir=LIB_DIR, database=database, sdc=sdc, flow_home=FLOW_HOME))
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
        result = shares(direction, lines)
        group = re.sub(r"\[\d+\]$", "", port)
        if result is None:
            if port not in held and group not in held:
                failures.append(f"{port}: no constrained path")
            continue
        top, lane, limit, clock = result
        total = top + lane
        if total > limit:
            failures.append(f"{port}: {top:.0f} + {lane:.0f} = {total:.0f} ps, over {limit:.0f} ps")
        key = (group, clock)
        if key not in groups or total - limit > groups[key][0] - groups[key][4]:
            groups[key] = (total, port, top, lane, limit, clock, direction)

    print(f"{'group':16} {'dir':6} {'clock':9} {'top':>6} {'lane':>6} {'sum':>6} {'limit':>6}  worst port")
    for (group, _), (total, port, top, lane, limit, clock, direction) in sorted(groups.items()):
        print(f"{group:16} {direction:6} {clock:9} {top:6.0f} {lane:6.0f} {total:6.0f} {limit:6.0f}  {port}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"BUDGETS FAIL: {len(failures)} ports")
        return 1
    print("BUDGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
