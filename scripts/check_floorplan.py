#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

TARGET_UTILIZATION = 54.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
PORT_LAYERS = {"M3", "M5"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SRAM_MASTER = "fakeram_256x64"
SRAM_COUNT = 5
MAX_CHAIN = 1500
MAX_SLVT = 35.0

# top
LANE_MASTER = "hj_lane"
NORTH_ROW = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
SOUTH_ROW = ["u_lane4", "u_lane5", "u_lane6", "u_lane7"]
MAX_CHANNEL = 12.0
TOP_ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
PORT_EDGES = [("west", ["in_*"]), ("east", ["out_*"]),
              ("south", ["ring_*", "scan_*", "clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en"])]

# The database is dumped as plain lines, one object each, and judged here.
DUMP_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(CHECK_DUMP) w]
proc um {value} { return [ord::dbu_to_microns $value] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }

puts $out "TOP [$block getName]"
puts $out "DIE [box [$block getDieArea]]"
puts $out "CORE [box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "ROW [box [$row getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts $out "BLOCKAGE [box [$blockage getBBox]]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sequential [$master isSequential]
  puts $out [list INST [$inst getName] [$master getName] [$master getType] [$inst getOrient] \
    [$inst getPlacementStatus] {*}[box [$inst getBBox]] $sequential \
    [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      puts $out [list HALO [$inst getName] {*}[box $halo]]
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out [list ITERM [$inst getName] [$mterm getName] [$mterm getIoType] $net_name]
    if {[$master isBlock] && [$mterm getSigType] eq "SIGNAL"} {
      puts $out [list MACROPIN [$inst getName] [$mterm getName] {*}[box [$iterm getBBox]]]
    }
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out [list PORT [$bterm getName] [$bterm getIoType] $net_name [$bterm getSigType]]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out [list PORTSHAPE [$bterm getName] [[$shape getTechLayer] getName] {*}[box $shape]]
    }
  }
}

# layers of routed signal wires
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set layers {}
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$op == 7} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    }
  }
  puts $out [list WIRE [$net getName] {*}[dict keys $layers]]
}

# layers of special wires, the power grid's straps and vias
foreach net [$block getNets] {
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      } elseif {[set via [$shape getTechVia]] ne "NULL" || [set via [$shape getBlockVia]] ne "NULL"} {
        dict set layers [[$via getTopLayer] getName] 1
      }
    }
  }
  if {[dict size $layers]} {
    puts $out [list SWIRE [$net getName] [$net getSigType] {*}[dict keys $layers]]
  }
}
close $out
"""


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z_]+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].split()
    return settings


def dump_database(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        environment = dict(os.environ, CHECK_ODB=odb, CHECK_DUMP=dump)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(dump):
            raise RuntimeError("openroad could not read %s: %s" % (odb, result.stderr.strip()[-300:]))
        return [line.split(" ") if not line.startswith(("INST", "ITERM", "PORT", "HALO", "MACROPIN", "WIRE", "SWIRE"))
                else tcl_words(line) for line in open(dump).read().splitlines()]


def tcl_words(line):
    words = []
    for match in re.finditer(r"\{([^}]*)\}|(\S+)", line):
        word = match.group(1) if match.group(1) is not None else match.group(2)
        words.append(re.sub(r"\\(.)", r"\1", word))
    return words


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.failed = 0
        self.skipped = []

    def line(self, verdict, name, text):
        print("%-4s %-12s %s" % (verdict, name, text))
        if verdict == "FAIL":
            self.failed += 1
        if verdict == "SKIP":
            self.skipped.append(name)


def check(odb, settings_path, tolerance, level=None):
    report = Report()
    if settings_path and not os.path.exists(settings_path):
        report.line("FAIL", "settings", "%s does not exist" % settings_path)
        return report
    if not os.path.exists(odb):
        report.line("FAIL", "database", "%s does not exist" % odb)
        return report
    try:
        records = dump_database(odb)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        report.line("FAIL", "database", str(error))
        return report

    top = die = core = None
    rows, blockages, insts, iterms, ports, shapes, wires = [], [], {}, [], {}, [], {}
    halos, macro_pins, special_wires = {}, {}, {}
    for record in records:
        kind = record[0]
        if kind == "TOP":
            top = record[1]
        elif kind == "DIE":
            die = [float(value) for value in record[1:5]]
        elif kind == "CORE":
            core = [float(value) for value in record[1:5]]
        elif kind == "ROW":
            rows.append([float(value) for value in record[1:5]])
        elif kind == "BLOCKAGE":
            blockages.append([float(value) for value in record[1:5]])
        elif kind == "INST":
            name, master, kind_name, orient, status = record[1:6]
            insts[name] = {"master": master, "type": kind_name, "orient": orient, "status": status,
                           "box": [float(value) for value in record[6:10]],
                           "sequential": record[10] == "1", "area": float(record[11])}
        elif kind == "HALO":
            halos[record[1]] = [float(value) for value in record[2:6]]
        elif kind == "ITERM":
            iterms.append(record[1:5])
        elif kind == "MACROPIN":
            macro_pins.setdefault(record[1], []).append([float(value) for value in record[3:7]])
        elif kind == "PORT":
            ports[record[1]] = {"io": record[2], "net": record[3], "supply": record[4] in ("POWER", "GROUND")}
        elif kind == "PORTSHAPE":
            shapes.append((record[1], record[2], [float(value) for value in record[3:7]]))
        elif kind == "WIRE":
            wires[record[1]] = record[2:]
        elif kind == "SWIRE":
            special_wires[record[1]] = (record[2], record[3:])
    if die is None or core is None or not insts:
        report.line("FAIL", "database", "%s holds no floorplan" % odb)
        return report

    # level
    # The level comes from the database's top cell, and the settings from that level's file.
    if level and level != top:
        report.line("FAIL", "level", "%s holds %s, not %s" % (odb, top, level))
        return report
    if top not in ("hj_lane", "mariestad_hj"):
        report.line("FAIL", "level", "%s holds %s, which has no floorplan targets here" % (odb, top))
        return report
    settings_path = settings_path or "flow/%s.mk" % top
    if not os.path.exists(settings_path):
        report.line("FAIL", "settings", "%s does not exist" % settings_path)
        return report
    settings = read_settings(settings_path)
    report.line("INFO", "level", "%s from %s, settings %s" % (top, odb, settings_path))
    if top == "mariestad_hj":
        check_top(report, settings, settings_path, die, core, insts, macro_pins, ports, shapes, wires,
                  special_wires)
        return report

    # utilization
    cell_area = sum(inst["area"] for inst in insts.values()
                    if inst["type"] != "BLOCK" and not inst["type"].startswith("CORE_SPACER")
                    and not re.match(r"(FILLER|DECAP)", inst["master"]))
    sram_area = sum(inst["area"] for inst in insts.values() if inst["type"] == "BLOCK")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + sram_area) / core_area
    verdict = "PASS" if abs(utilization - TARGET_UTILIZATION) <= tolerance else "FAIL"
    report.line(verdict, "utilization", "%.1f%% (cells with taps %.1f um2 + SRAMs %.1f um2 over core %.1f um2), "
                "target %.0f%% +- %.1f" % (utilization, cell_area, sram_area, core_area, TARGET_UTILIZATION, tolerance))
    setting = float(settings.get("UTILIZATION", ["0"])[0]) * 100.0
    report.line("PASS" if abs(setting - TARGET_UTILIZATION) < 0.01 else "FAIL", "utilization",
                "setting UTILIZATION %.0f%%" % setting)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    verdict = "PASS" if abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE else "FAIL"
    report.line(verdict, "outline", "die %.3f x %.3f um, width/height %.3f, target %.1f +- %.0f%%"
                % (width, height, ratio, ASPECT, 100 * ASPECT_TOLERANCE))

    slvt_share(report, insts)

    # ports
    # Every signal pin shape must touch the south edge of the die, on one of the specification's
    # layers. Supply pins are the M6 straps and stay out of this.
    shapes = [shape for shape in shapes if not ports[shape[0]]["supply"]]
    ports = {name: port for name, port in ports.items() if not port["supply"]}
    off_edge = sorted({name for name, layer, box in shapes if abs(box[1] - die[1]) > 0.001})
    wrong_layer = sorted({"%s on %s" % (name, layer) for name, layer, box in shapes if layer not in PORT_LAYERS})
    unplaced = sorted(set(ports) - {name for name, layer, box in shapes})
    problems = off_edge + wrong_layer + unplaced
    report.line("FAIL" if problems else "PASS", "ports",
                "%d ports, %d off the south edge, %d off M3/M5, %d without a pin%s"
                % (len(ports), len(off_edge), len(wrong_layer), len(unplaced),
                   (": " + ", ".join(problems[:5])) if problems else ""))
    setting = set(settings.get("PORT_LAYERS", []))
    report.line("PASS" if setting and setting <= PORT_LAYERS else "FAIL", "ports",
                "setting PORT_LAYERS %s" % " ".join(sorted(setting)))

    # SRAM row
    # Upright means R0 or MY. The pin side is measured from the pins themselves, so a pair faces
    # when the western SRAM has its pins east and the eastern one west.
    srams = sorted((inst["box"][0], name) for name, inst in insts.items() if inst["master"] == SRAM_MASTER)
    problems = []
    if len(srams) != SRAM_COUNT:
        problems.append("%d SRAMs, not %d" % (len(srams), SRAM_COUNT))
    sides = []
    for x, name in srams:
        inst = insts[name]
        box = inst["box"]
        if inst["orient"] not in ("R0", "MY"):
            problems.append("%s is %s, not upright" % (name, inst["orient"]))
        # place_macro snaps an origin to the M4 track grid, so a top flush with the core edge can
        # stand up to one track (48 nm) above it
        if box[0] < core[0] - 0.001 or box[2] > core[2] + 0.001 or box[1] < core[1] - 0.001 or box[3] > core[3] + 0.049:
            problems.append("%s lies outside the core" % name)
        if abs(box[3] - core[3]) > 0.54:
            problems.append("%s top %.3f is not at the north edge %.3f" % (name, box[3], core[3]))
        if inst["status"] not in ("FIRM", "LOCKED", "COVER"):
            problems.append("%s is %s, not fixed" % (name, inst["status"]))
        pins = macro_pins.get(name, [])
        centre = (box[0] + box[2]) / 2
        pin_x = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins) if pins else centre
        sides.append("east" if pin_x > centre else "west")
    if len(srams) == SRAM_COUNT:
        names = [name for x, name in srams]
        if not all("cold" in name for name in names[:4]) or "hot" not in names[4]:
            problems.append("the hot SRAM is not at the east end")
        if sides != ["east", "west", "east", "west", "west"]:
            problems.append("pin sides west to east are %s, not two facing pairs and the hot SRAM west" % " ".join(sides))
    gaps = ["%.1f" % (insts[srams[index + 1][1]]["box"][0] - insts[srams[index][1]]["box"][2])
            for index in range(len(srams) - 1)]
    report.line("FAIL" if problems else "PASS", "srams",
                "%d SRAMs, orientations %s, pin sides %s, gaps %s um%s"
                % (len(srams), " ".join(insts[name]["orient"] for x, name in srams), " ".join(sides),
                   " ".join(gaps), (": " + "; ".join(problems[:4])) if problems else ""))

    # keep-outs
    # A halo, a placement blockage, or rows cut back by MACRO_HALO all keep cells off an SRAM.
    # Global placement leaves cells off the rows, so crowding is judged only once they are legal.
    halo = float(settings.get("MACRO_HALO", ["0"])[0])
    row_starts = {round(row[1], 3) for row in rows}
    legal = all(round(inst["box"][1], 3) in row_starts for inst in insts.values()
                if inst["type"] != "BLOCK" and inst["status"] != "NONE")
    problems = []
    forms = set()
    for x, name in srams:
        box = insts[name]["box"]
        keep_out = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        if name in halos:
            forms.add("halo")
        elif any(overlaps(blockage, keep_out) for blockage in blockages):
            forms.add("blockage")
        elif halo > 0 and not any(overlaps(row, keep_out) for row in rows):
            forms.add("rows cut")
        else:
            problems.append("%s has no keep-out" % name)
        crowded = [other for other, inst in insts.items()
                   if inst["type"] != "BLOCK" and inst["status"] != "NONE" and overlaps(inst["box"], keep_out)]
        if crowded and legal:
            problems.append("%s has %d cells inside %.1f um" % (name, len(crowded), halo))
    if halo <= 0:
        problems.append("MACRO_HALO is not set")
    report.line("FAIL" if problems else "PASS", "keep-outs",
                "%.1f um around %d SRAMs by %s%s%s" % (halo, len(srams), ", ".join(sorted(forms)) or "nothing",
                                                      "" if legal else ", cells not legalized yet",
                                                      (": " + "; ".join(problems[:4])) if problems else ""))

    # routing layers
    flow_folder = os.path.dirname(os.path.abspath(settings_path))
    layer_settings = []
    for file_name in sorted(os.listdir(flow_folder)):
        if file_name.endswith(".tcl"):
            for line in open(os.path.join(flow_folder, file_name)):
                for match in re.finditer(r"-(signal|clock)\s+(M\d+)-(M\d+)", line):
                    layer_settings.append((file_name, match.group(1), match.group(2), match.group(3)))
    for name in ("PDN_PIN_LAYER", "PORT_LAYERS"):
        for layer in settings.get(name, []):
            layer_settings.append((os.path.basename(settings_path), name, layer, layer))
    outside = ["%s %s %s-%s" % item for item in layer_settings
               if item[2] not in ROUTING_LAYERS or item[3] not in ROUTING_LAYERS]
    if not any(item[1] == "signal" for item in layer_settings):
        outside.append("no set_routing_layers -signal in the flow")
    report.line("FAIL" if outside else "PASS", "layers",
                "settings: %s%s" % (", ".join("%s-%s (%s)" % (low, high, kind) for name, kind, low, high in layer_settings),
                                    (": " + "; ".join(outside)) if outside else ""))
    if wires:
        used = sorted({layer for layers in wires.values() for layer in layers})
        above = sorted({net for net, layers in wires.items() if set(layers) - set(ROUTING_LAYERS)})
        report.line("FAIL" if above else "PASS", "layers",
                    "wires of %d nets on %s%s" % (len(wires), " ".join(used),
                                                  (": above M6 on " + ", ".join(above[:5])) if above else ""))
    else:
        report.line("SKIP", "layers", "no routed wires yet")

    # scan
    flops = {name: inst for name, inst in insts.items()
             if inst["sequential"] and inst["type"] != "BLOCK"
             and not re.match(r"(ICG|DLL|DHL)", inst["master"])}
    plain = sorted(name for name, inst in flops.items() if not inst["master"].startswith("SDFH"))
    report.line("FAIL" if plain or not flops else "PASS", "scan flops",
                "%d flops, %d not SDFH%s" % (len(flops), len(plain),
                                              (": " + ", ".join(plain[:5])) if plain else ""))
    setting = int(settings.get("SCAN_MAX_LENGTH", ["0"])[0])
    report.line("PASS" if 0 < setting <= MAX_CHAIN else "FAIL", "scan chains",
                "setting SCAN_MAX_LENGTH %d, limit %d" % (setting, MAX_CHAIN))

    pins_of = {}
    loads = {}
    for inst, pin, io, net in iterms:
        pins_of.setdefault(inst, {})[pin] = net
        if io == "INPUT" and net != "-":
            loads.setdefault(net, []).append((inst, pin))
    open_inputs = [name for name, inst in flops.items() if pins_of.get(name, {}).get("SI", "-") == "-"]
    if open_inputs:
        report.line("SKIP", "scan chains", "chains not stitched: %d of %d scan inputs open" % (len(open_inputs), len(flops)))
        return report

    # Each chain runs from a scan_in port along SI, through lockup latches and buffers, to a
    # scan_out port. A flop's output also feeds its logic, so the next link is searched through
    # buffers and inverters, nearest first.
    port_of_net = {port["net"]: name for name, port in ports.items() if port["io"] == "OUTPUT"}

    def next_link(net):
        reached = {net}
        frontier = [net]
        # repair can string long wire buffers from a chain's last flop to its port
        for depth in range(64):
            if any(port_of_net.get(each, "").startswith("scan_out") for each in frontier):
                return None, None
            links = [inst for each in frontier for inst, pin in loads.get(each, [])
                     if (inst in flops and pin == "SI") or (insts[inst]["master"].startswith("DLL") and pin == "D")]
            if links:
                return (links[0], None) if len(set(links)) == 1 else (None, "splits at net %s" % net)
            following = []
            for each in frontier:
                for inst, pin in loads.get(each, []):
                    if re.match(r"(BUF|INV|HB)", insts[inst]["master"]):
                        following.extend(pin_net for out_pin, pin_net in pins_of[inst].items()
                                         if out_pin == "Y" and pin_net not in reached)
            reached.update(following)
            frontier = following
        return None, "stops at net %s" % net

    lengths = []
    problems = []
    on_chain = set()
    for name in sorted(port for port in ports if port.startswith("scan_in")):
        net = ports[name]["net"]
        length = 0
        for step in range(2 * len(flops) + 10):
            inst, problem = next_link(net)
            if problem:
                problems.append("%s %s" % (name, problem))
                break
            if inst is None:
                break
            if inst in on_chain:
                problems.append("%s loops at %s" % (name, inst))
                break
            if inst in flops:
                length += 1
                on_chain.add(inst)
            outputs = [pin_net for pin, pin_net in pins_of[inst].items() if pin in ("QN", "Q")]
            if not outputs or outputs[0] == "-":
                problems.append("%s stops at %s" % (name, inst))
                break
            net = outputs[0]
        lengths.append(length)
    missing = len(flops) - len(on_chain)
    if missing:
        problems.append("%d flops on no chain" % missing)
    if not lengths:
        problems.append("no scan_in port")
    if lengths and max(lengths) > MAX_CHAIN:
        problems.append("a chain of %d flops" % max(lengths))
    report.line("FAIL" if problems else "PASS", "scan chains",
                "%d chains of %s flops, limit %d%s" % (len(lengths), " ".join(str(length) for length in lengths),
                                                       MAX_CHAIN, (": " + "; ".join(problems[:4])) if problems else ""))
    return report


def slvt_share(report, insts):
    # Logic cells only, as the flow's stage reports count them: no SRAMs, taps, fill or decap.
    logic = [inst["master"] for inst in insts.values()
             if inst["type"] != "BLOCK" and not re.match(r"(TAPCELL|FILLER|DECAP)", inst["master"])]
    slvt = [master for master in logic if master.endswith("_ASAP7_75t_SL")]
    share = 100.0 * len(slvt) / len(logic) if logic else 100.0
    report.line("PASS" if logic and share <= MAX_SLVT else "FAIL", "slvt",
                "%.1f%% of %d cells (%d SLVT), limit %.0f%%" % (share, len(logic), len(slvt), MAX_SLVT))


def check_top(report, settings, settings_path, die, core, insts, macro_pins, ports, shapes, wires, special_wires):
    width, height = die[2] - die[0], die[3] - die[1]
    report.line("INFO", "outline", "die %.3f x %.3f um, core %.3f x %.3f um"
                % (width, height, core[2] - core[0], core[3] - core[1]))
    slvt_share(report, insts)

    # lanes
    # The north row stands R0 from west to east and the south row MX from east to west, so the
    # lane's port edge, south in its own frame, faces the band in both rows.
    lanes = {name: inst for name, inst in insts.items() if inst["master"] == LANE_MASTER}
    problems = []
    if sorted(lanes) != sorted(NORTH_ROW + SOUTH_ROW):
        problems.append("lanes are %s" % (" ".join(sorted(lanes)) or "none"))
    missing = [name for name in NORTH_ROW + SOUTH_ROW if name not in lanes]
    if missing:
        report.line("FAIL", "lanes", "%d hj_lane instances: %s missing" % (len(lanes), ", ".join(missing)))
        return
    for row, orient, facing in ((NORTH_ROW, "R0", "south"), (SOUTH_ROW, "MX", "north")):
        boxes = [lanes[name]["box"] for name in row]
        if len({round(box[1], 3) for box in boxes}) != 1:
            problems.append("%s do not stand in one row" % " ".join(row))
        for name in row:
            inst = lanes[name]
            if inst["orient"] != orient:
                problems.append("%s is %s, not %s" % (name, inst["orient"], orient))
            if inst["status"] not in ("FIRM", "LOCKED", "COVER"):
                problems.append("%s is %s, not fixed" % (name, inst["status"]))
            box = inst["box"]
            edge = box[1] if facing == "south" else box[3]
            pins = macro_pins.get(name, [])
            away = [pin for pin in pins if min(abs(pin[1] - edge), abs(pin[3] - edge)) > 0.5]
            if not pins or away:
                problems.append("%s has %d of %d pins off its %s edge" % (name, len(away), len(pins), facing))
    north_x = [lanes[name]["box"][0] for name in NORTH_ROW]
    south_x = [lanes[name]["box"][0] for name in SOUTH_ROW]
    if north_x != sorted(north_x):
        problems.append("north row is not lanes 0 to 3 from west to east")
    if south_x != sorted(south_x, reverse=True):
        problems.append("south row is not lanes 4 to 7 from east to west")
    if lanes[NORTH_ROW[0]]["box"][1] <= lanes[SOUTH_ROW[0]]["box"][3]:
        problems.append("the north row does not stand north of the south row")
    report.line("FAIL" if problems else "PASS", "lanes",
                "north %s, south %s%s" % (" ".join("%s %s" % (name, lanes[name]["orient"]) for name in NORTH_ROW),
                                          " ".join("%s %s" % (name, lanes[name]["orient"]) for name in SOUTH_ROW),
                                          (": " + "; ".join(problems[:5])) if problems else ""))

    # band and columns
    band = min(lanes[name]["box"][1] for name in NORTH_ROW) - max(lanes[name]["box"][3] for name in SOUTH_ROW)
    west = min(inst["box"][0] for inst in lanes.values()) - core[0]
    east = core[2] - max(inst["box"][2] for inst in lanes.values())
    planned = " ".join("%s %s" % (name, settings.get(name, ["unset"])[0])
                       for name in ("BAND_HEIGHT", "WEST_COLUMN", "EAST_COLUMN"))
    report.line("INFO", "band", "band %.3f um high, west column %.3f um, east column %.3f um wide (settings %s)"
                % (band, west, east, planned))

    # channels
    # A channel is the gap between neighbouring lanes over the height of their row. Any cell whose
    # box overlaps it counts, taps and buffers too.
    problems = []
    widths = []
    for row in (NORTH_ROW, SOUTH_ROW):
        ordered = sorted(row, key=lambda name: lanes[name]["box"][0])
        for left, right in zip(ordered, ordered[1:]):
            left_box, right_box = lanes[left]["box"], lanes[right]["box"]
            gap = right_box[0] - left_box[2]
            widths.append("%.3f" % gap)
            if gap < 0 or gap > MAX_CHANNEL + 0.001:
                problems.append("%s to %s is %.3f um" % (left, right, gap))
            channel = [left_box[2], max(left_box[1], right_box[1]), right_box[0], min(left_box[3], right_box[3])]
            inside = sorted(name for name, inst in insts.items()
                            if inst["master"] != LANE_MASTER and inst["status"] != "NONE"
                            and overlaps(inst["box"], channel))
            if inside:
                problems.append("%d cells between %s and %s (%s)" % (len(inside), left, right, ", ".join(inside[:3])))
    report.line("FAIL" if problems else "PASS", "channels",
                "%s um, limit %.0f um%s" % (" ".join(widths), MAX_CHANNEL,
                                            (": " + "; ".join(problems[:5])) if problems else ""))

    # ports
    # Each signal port belongs to exactly one edge, and all its shapes touch that edge of the die.
    signal_ports = sorted(name for name, port in ports.items() if not port["supply"])
    shapes_of = {}
    for name, layer, box in shapes:
        shapes_of.setdefault(name, []).append((layer, box))
    touches = {"west": lambda box: abs(box[0] - die[0]) < 0.001, "east": lambda box: abs(box[2] - die[2]) < 0.001,
               "south": lambda box: abs(box[1] - die[1]) < 0.001}
    problems = []
    counts = []
    for edge, patterns in PORT_EDGES:
        names = [name for name in signal_ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        off = [name for name in names if not shapes_of.get(name)
               or not all(touches[edge](box) for layer, box in shapes_of[name])]
        counts.append("%d %s" % (len(names), edge))
        if off:
            problems.append("%d off the %s edge (%s)" % (len(off), edge, ", ".join(off[:3])))
    grouped = {name for edge, patterns in PORT_EDGES for name in signal_ports
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    stray = [name for name in signal_ports if name not in grouped]
    if stray:
        problems.append("%d ports in no group (%s)" % (len(stray), ", ".join(stray[:3])))
    high = sorted({"%s on %s" % (name, layer) for name in signal_ports for layer, box in shapes_of.get(name, [])
                   if layer not in TOP_ROUTING_LAYERS})
    if high:
        problems.append("pins above M7: %s" % ", ".join(high[:3]))
    report.line("FAIL" if problems else "PASS", "ports",
                "%d signal ports: %s%s" % (len(signal_ports), ", ".join(counts),
                                          (": " + "; ".join(problems)) if problems else ""))

    # routing layers
    # Signals and clocks route up to M7. M8 and M9 carry the power mesh and nothing else.
    flow_folder = os.path.dirname(os.path.abspath(settings_path))
    layer_settings = []
    for file_name in sorted(os.listdir(flow_folder)):
        if file_name.endswith(".tcl"):
            for line in open(os.path.join(flow_folder, file_name)):
                for match in re.finditer(r"-(signal|clock)\s+(M\d+)-(M\d+)", line):
                    layer_settings.append((file_name, match.group(1), match.group(2), match.group(3)))
    for name in ("SIDE_PORT_LAYERS", "SOUTH_PORT_LAYERS"):
        if not settings.get(name):
            layer_settings.append((os.path.basename(settings_path), name, "unset", "unset"))
        for layer in settings.get(name, []):
            layer_settings.append((os.path.basename(settings_path), name, layer, layer))
    outside = ["%s %s %s-%s" % item for item in layer_settings
               if item[2] not in TOP_ROUTING_LAYERS or item[3] not in TOP_ROUTING_LAYERS]
    if not any(item[1] == "signal" for item in layer_settings):
        outside.append("no set_routing_layers -signal in the flow")
    report.line("FAIL" if outside else "PASS", "layers",
                "settings: %s%s" % (", ".join("%s-%s (%s)" % (low, high, kind) for name, kind, low, high in layer_settings),
                                    (": " + "; ".join(outside)) if outside else ""))
    signal_special = sorted(net for net, (kind, layers) in special_wires.items()
                            if kind not in ("POWER", "GROUND") and set(layers) - set(TOP_ROUTING_LAYERS))
    power_layers = sorted({layer for kind, layers in special_wires.values() if kind in ("POWER", "GROUND")
                           for layer in layers}, key=lambda layer: int(layer[1:]))
    problems = ["special wires of %s above M7" % net for net in signal_special[:3]]
    if not set(POWER_LAYERS) <= set(power_layers):
        problems.append("no power straps on %s" % " ".join(sorted(set(POWER_LAYERS) - set(power_layers))))
    report.line("FAIL" if problems else "PASS", "layers",
                "power grid on %s%s" % (" ".join(power_layers) or "nothing", (": " + "; ".join(problems)) if problems else ""))
    if wires:
        used = sorted({layer for layers in wires.values() for layer in layers})
        above = sorted({net for net, layers in wires.items() if set(layers) - set(TOP_ROUTING_LAYERS)})
        report.line("FAIL" if above else "PASS", "layers",
                    "wires of %d nets on %s%s" % (len(wires), " ".join(used),
                                                  (": above M7 on " + ", ".join(above[:5])) if above else ""))
    else:
        report.line("SKIP", "layers", "no routed wires yet")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default="build/hj_lane/placed.odb")
    parser.add_argument("--settings", help="the level's settings, flow/LEVEL.mk unless given")
    parser.add_argument("--level", choices=["hj_lane", "mariestad_hj"], help="the database's top cell, found if not given")
    parser.add_argument("--tolerance", type=float, default=3.0, help="utilization tolerance in points")
    arguments = parser.parse_args()
    report = check(arguments.odb, arguments.settings, arguments.tolerance, arguments.level)
    skipped = (", skipped: " + ", ".join(report.skipped)) if report.skipped else ""
    print("floorplan check: %s%s" % ("FAIL" if report.failed else "PASS", skipped))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
