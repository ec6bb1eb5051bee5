#!/usr/bin/env python3
"""Writes the top's bump feed points on its M9 straps into the sign-off settings."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib

LAYER = "M9"
NETS = ["VDD", "VSS"]
PITCH = 50.0
PAD = 16.0
SPREAD = 4.0
BEGIN = "# bump sources begin"
END = "# bump sources end"
TABLE = re.compile(r"^\s*\[\[?\s*[A-Za-z0-9_.-]+\s*\]\]?\s*(#.*)?$")

# site offsets in each cell
# The M9 straps run north to south, 50 um apart for each net, with VSS about 13 um and VDD about
# 38 um east of each 50 um column's west edge. So each site sits on its net's strap, 25 um apart
# from the other, and in the middle of the cell's height.
SITE_OFFSETS = {"VSS": (12.5, 25.0), "VDD": (37.5, 25.0)}

DUMP_TCL = r"""
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set out [open $::env(SOURCES_DUMP) w]
proc um {value} { return [ord::dbu_to_microns $value] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }

puts $out "TOP [$block getName]"
puts $out "DBU [$block getDbUnitsPerMicron]"
puts $out "DIE [box [$block getDieArea]]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $::env(SOURCES_LAYER)} {
        puts $out "STRAP [$net getName] [box $shape]"
      }
    }
  }
}
close $out
"""


class Failure(Exception):
    pass


def dump_database(odb):
    if not os.path.isfile(odb):
        raise Failure("database %s does not exist" % odb)
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        environment = dict(os.environ, SOURCES_ODB=odb, SOURCES_DUMP=dump, SOURCES_LAYER=LAYER)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(dump):
            raise Failure("openroad could not read %s: %s" % (odb, (result.stdout + result.stderr).strip()[-300:]))
        return [line.split() for line in open(dump).read().splitlines()]


def read_database(odb):
    top, dbu, die = None, None, None
    straps = {net: [] for net in NETS}
    for record in dump_database(odb):
        if record[0] == "TOP":
            top = record[1]
        elif record[0] == "DBU":
            dbu = int(record[1])
        elif record[0] == "DIE":
            die = [float(value) for value in record[1:5]]
        elif record[0] == "STRAP" and record[1] in straps:
            straps[record[1]].append([float(value) for value in record[2:6]])
    if die is None or not dbu:
        raise Failure("%s holds no die area" % odb)
    missing = [net for net in NETS if not straps[net]]
    if missing:
        raise Failure("%s has no %s straps of %s" % (odb, LAYER, " and ".join(missing)))
    return top, dbu, die, straps


def vertical(box):
    return box[3] - box[1] > box[2] - box[0]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_grid(value, dbu):
    return math.floor(value * dbu + 0.5) / dbu


def site_grid(die):
    # Columns start at the die's west edge, where the strap pattern starts. Rows are centred on
    # the die's height, as many as fit a whole pad on the die, so that the north and south edges
    # lie equally far from a bump row.
    height = die[3] - die[1]
    rows = int((height - PAD) // PITCH) + 1
    row_origin = die[1] + (height - (rows - 1) * PITCH) / 2 - PITCH / 2
    columns = int(math.ceil((die[2] - die[0]) / PITCH))
    return [(die[0] + column * PITCH, row_origin + row * PITCH)
            for row in range(rows) for column in range(columns)]


def spread_steps():
    # offsets from the pad's centre, SPREAD apart and SPREAD / 2 inside its edges
    count = int(PAD // SPREAD)
    return [-PAD / 2 + SPREAD / 2 + index * SPREAD for index in range(count)]


def place_points(die, dbu, straps, offsets):
    points = {net: [] for net in NETS}
    sites = {net: 0 for net in NETS}
    left_out = {net: [] for net in NETS}
    uncovered = []
    off_strap = []
    for cell_x, cell_y in site_grid(die):
        for net in NETS:
            x = cell_x + offsets[net][0]
            y = cell_y + offsets[net][1]
            pad = [x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2]

            # A pad that overhangs the die is no bump, so such sites are left out.
            if pad[0] < die[0] or pad[1] < die[1] or pad[2] > die[2] or pad[3] > die[3]:
                left_out[net].append((x, y))
                continue

            # points along each strap's centre line under the pad
            # The pad meets a strap over the 16 um that it covers, so the site is spread over that
            # length, one point every SPREAD um. A single point at the pad's centre took a bump's
            # whole current there, and read the top's drop at 5.2% (top-10).
            found = []
            for box in straps[net]:
                if not overlaps(box, pad):
                    continue
                for step in spread_steps():
                    if vertical(box):
                        along = y + step
                        if not box[1] <= along <= box[3]:
                            continue
                        point = (on_grid((box[0] + box[2]) / 2, dbu), on_grid(along, dbu))
                    else:
                        along = x + step
                        if not box[0] <= along <= box[2]:
                            continue
                        point = (on_grid(along, dbu), on_grid((box[1] + box[3]) / 2, dbu))
                    if point not in found:
                        found.append(point)
            sites[net] += 1
            if not found:
                uncovered.append("%s site (%.3f, %.3f)" % (net, x, y))
            for point in found:
                if not any(inside(box, point[0], point[1]) for box in straps[net]):
                    off_strap.append("%s point (%.3f, %.3f)" % (net, point[0], point[1]))
                points[net].append(point)
    return points, sites, left_out, uncovered, off_strap


def source_lines(points, odb, dbu):
    digits = max(3, math.ceil(math.log10(dbu)))
    lines = [BEGIN, "# Generated by scripts/power_sources.py from %s, do not edit by hand." % odb]
    for net in NETS:
        lines.append("sources.%s = [" % net)
        by_strap = {}
        for point in sorted(points[net]):
            by_strap.setdefault(point[0], []).append(point)
        for strap in by_strap.values():
            lines.append("  " + ", ".join('["%s", %.*f, %.*f]' % (LAYER, digits, x, digits, y) for x, y in strap) + ",")
        lines.append("]")
    lines.append(END)
    return lines


def rewrite(settings_path, lines):
    if not os.path.isfile(settings_path):
        raise Failure("settings %s do not exist" % settings_path)
    old = open(settings_path).read().splitlines()
    headers = [index for index, line in enumerate(old) if TABLE.match(line)]
    power = [index for index in headers if old[index].strip() == "[power]"]
    if len(power) != 1:
        raise Failure("%s has %d [power] tables, not one" % (settings_path, len(power)))
    following = [index for index in headers if index > power[0]]
    table_end = following[0] if following else len(old)
    begins = [index for index, line in enumerate(old) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(old) if line.strip() == END]

    # The markers are added at the end of [power] when neither is there.
    if not begins and not ends:
        insert = table_end
        while insert > power[0] + 1 and not old[insert - 1].strip():
            insert -= 1
        new = old[:insert] + lines + old[insert:]
    elif len(begins) == 1 and len(ends) == 1 and power[0] < begins[0] < ends[0] < table_end:
        new = old[:begins[0]] + lines + old[ends[0] + 1:]
    else:
        raise Failure("%s needs exactly one '%s' and one '%s' line, in this order, inside [power]"
                      % (settings_path, BEGIN, END))

    text = "\n".join(new) + "\n"
    try:
        parsed = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise Failure("the new %s does not parse: %s" % (settings_path, error))
    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(settings_path)))
    with os.fdopen(handle, "w") as output:
        output.write(text)
    os.chmod(temporary, os.stat(settings_path).st_mode)
    os.replace(temporary, settings_path)
    return parsed


def parse_offset(text):
    try:
        net, position = text.split("=")
        x, y = (float(value) for value in position.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError("expected NET=X,Y, not %s" % text)
    if net not in NETS:
        raise argparse.ArgumentTypeError("net %s is not one of %s" % (net, " ".join(NETS)))
    return net, (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default="build/mariestad_hj/pdn.odb")
    parser.add_argument("--settings", default="signoff/mariestad_hj.toml")
    parser.add_argument("--offset", type=parse_offset, action="append", default=[], metavar="NET=X,Y",
                        help="a net's site within each 50 um cell, in um")
    arguments = parser.parse_args()
    offsets = dict(SITE_OFFSETS)
    offsets.update(dict(arguments.offset))

    try:
        top, dbu, die, straps = read_database(arguments.odb)
        print("INFO %s from %s, die %.3f x %.3f um" % (top, arguments.odb, die[2] - die[0], die[3] - die[1]))
        for net in NETS:
            directions = sorted({"vertical" if vertical(box) else "horizontal" for box in straps[net]})
            widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in straps[net]})
            print("INFO %s %d %s straps, %s, width %s um" % (net, len(straps[net]), LAYER, " and ".join(directions),
                                                            " ".join("%g" % width for width in widths)))

        points, sites, left_out, uncovered, off_strap = place_points(die, dbu, straps, offsets)
        for net in NETS:
            print("INFO %s %d sites, %d points, %d sites left out with the pad off the die%s"
                  % (net, sites[net], len(points[net]), len(left_out[net]),
                     (": " + " ".join("(%.2f, %.2f)" % site for site in left_out[net][:6])) if left_out[net] else ""))
        if uncovered:
            raise Failure("%d sites have no strap of their net under the pad: %s"
                          % (len(uncovered), ", ".join(uncovered[:8])))
        if off_strap:
            raise Failure("%d points lie off their net's %s straps: %s"
                          % (len(off_strap), LAYER, ", ".join(off_strap[:8])))

        parsed = rewrite(arguments.settings, source_lines(points, arguments.odb, dbu))
        written = parsed.get("power", {}).get("sources", {})
        for net in NETS:
            if [tuple(point[1:]) for point in written.get(net, [])] != sorted(points[net]):
                raise Failure("%s does not read back the points of %s" % (arguments.settings, net))
    except (Failure, subprocess.TimeoutExpired) as error:
        print("FAIL %s" % error)
        print("power sources: FAIL")
        return 1

    print("power sources: PASS, %s written into %s" % (
        ", ".join("%s %d" % (net, len(points[net])) for net in NETS), arguments.settings))
    return 0


if __name__ == "__main__":
    sys.exit(main())
