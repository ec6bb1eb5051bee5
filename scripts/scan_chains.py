#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and compares them with the flow's chain report.

Each chain is followed from its scan_in port through buffers, inverters and the SI and QN pins
of SDFH flops to a scan_out port. Writes the chain table for the shift testbench (one line per
chain: scan_in bit, scan_out bit, flops, inversion) and a wrapper module scan_dut with vector
scan ports around the netlist. Exits non-zero on a chain that is cut, forks, or differs from the
report, or on a scan flop that no chain holds.

usage: scan_chains.py NETLIST REPORT TABLE WRAPPER
"""

import re
import sys

FLOP = re.compile(r"SDFH\w+")
BUFFER = re.compile(r"(BUF|HB\d)\w+")
INVERTER = re.compile(r"INV\w+")
PORT_BIT = re.compile(r"(\w+)\[(\d+)\]$")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not modules:
        sys.exit(f"no module in {path}")
    # The design is the module that no other module of the file instantiates.
    names = [plain(name) for name, _, _ in modules]
    used = {name for name in names for _, _, body in modules if re.search(r"^\s*\\?" + re.escape(name) + r"\s", body, re.M)}
    tops = [module for module in modules if plain(module[0]) not in used]
    if len(tops) != 1:
        sys.exit(f"{path} has {len(tops)} top modules")
    name, _, body = tops[0]

    ports = {}
    for direction, declared in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for port in declared.split(","):
            ports[plain(port)] = direction

    cells = []
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {plain(pin): plain(net)
                for pin, net in re.findall(r"\.(\\\S+\s|\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))}
        cells.append((match.group(1), plain(match.group(2)), pins))

    # Each assign joins two nets, as write_verilog does for a port fed straight from another net.
    joined = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.M):
        joined.setdefault(plain(right), []).append(plain(left))
    return plain(name), ports, cells, joined


def trace(start, ports, loads, joined):
    """Returns (scan_out port or None, flops in order, inversion)."""
    flops = []
    inversion = 0
    net = start
    while True:
        frontier = [(net, 0)]
        found = []
        ends = []
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if ports.get(current) == "output":
                ends.append((current, parity))
            for other in joined.get(current, []):
                frontier.append((other, parity))
            for master, name, pin, output in loads.get(current, []):
                if FLOP.fullmatch(master) and pin == "SI":
                    found.append((name, output, parity ^ 1))
                elif BUFFER.fullmatch(master) and pin == "A":
                    frontier.append((output, parity))
                elif INVERTER.fullmatch(master) and pin == "A":
                    frontier.append((output, parity ^ 1))
        if len(found) > 1:
            sys.exit(f"chain from {start} forks after {len(flops)} flops into {[flop for flop, _, _ in found]}")
        if not found:
            scan_outs = [(port, parity) for port, parity in ends if port.startswith("scan_out[")]
            if len(scan_outs) != 1:
                return None, flops, inversion
            return scan_outs[0][0], flops, inversion ^ scan_outs[0][1]
        name, net, parity = found[0]
        if name in flops:
            sys.exit(f"chain from {start} loops at {name}")
        flops.append(name)
        inversion ^= parity


def read_report(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain (\d+): (\S+), (\d+) flops, .* from (\S+) to (\S+)$", line.strip())
        if match:
            chains[plain(match.group(4))] = (int(match.group(3)), plain(match.group(5)), match.group(2))
    if not chains:
        sys.exit(f"no chains in {path}")
    return chains


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, report, table, wrapper = sys.argv[1:]
    design, ports, cells, joined = read_netlist(netlist)
    expected = read_report(report)

    # loads of each net, with the net that each buffer, inverter or flop drives
    loads = {}
    macro_inputs = set()
    for master, name, pins in cells:
        output = pins.get("QN") if FLOP.fullmatch(master) else pins.get("Y")
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, output))
            if pin.startswith("scan_in"):
                macro_inputs.add(net)
    flop_count = sum(1 for master, _, _ in cells if FLOP.fullmatch(master))

    scan_ins = sorted((int(PORT_BIT.match(port).group(2)), port) for port in ports if port.startswith("scan_in["))
    scan_outs = [port for port in ports if port.startswith("scan_out[")]
    if not scan_ins or len(scan_ins) != len(scan_outs):
        sys.exit(f"{design} has {len(scan_ins)} scan_in and {len(scan_outs)} scan_out bits")

    rows = []
    failures = []
    held = 0
    for index, port in scan_ins:
        out_port, flops, inversion = trace(port, ports, loads, joined)
        if not flops and port in macro_inputs:
            print(f"{port}: enters a hardened block, whose chains are checked at its own level")
            continue
        if out_port is None:
            failures.append(f"{port}: cut after {len(flops)} flops")
            continue
        first = flops[0]
        if first not in expected:
            failures.append(f"{port}: starts at {first}, which begins no chain of the report")
            continue
        length, last, clock = expected.pop(first)
        if length != len(flops) or last != flops[-1]:
            failures.append(f"{port}: {len(flops)} flops to {flops[-1]}, the report has {length} to {last}")
            continue
        out_index = int(PORT_BIT.match(out_port).group(2))
        held += len(flops)
        rows.append(f"{index} {out_index} {len(flops)} {inversion}")
        print(f"{port} to {out_port}: {clock}, {len(flops)} flops, {'inverting' if inversion else 'not inverting'}")

    for first, (length, last, clock) in expected.items():
        failures.append(f"report chain from {first} ({length} flops) starts at no scan_in port")
    if not failures and held != flop_count:
        failures.append(f"chains hold {held} of the {flop_count} scan flops")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    with open(table, "w") as file:
        file.write("\n".join(rows) + "\n")

    # wrapper with vector scan ports; other inputs are tied low
    width = len(scan_ins)
    driven = {"clk": "clk", "ring_clk": "ring_clk", "scan_en": "scan_en"}
    connections = [f"    .\\{port} ({driven.get(port, '1' + chr(39) + 'b0')})"
                   for port, direction in sorted(ports.items()) if direction == "input" and not port.startswith("scan_in[")]
    connections += [f"    .\\{port} (scan_in[{int(PORT_BIT.match(port).group(2))}])" for _, port in scan_ins]
    connections += [f"    .\\{port} (scan_out[{int(PORT_BIT.match(port).group(2))}])" for port in scan_outs]
    with open(wrapper, "w") as file:
        file.write(f"module scan_dut (\n  input clk,\n  input ring_clk,\n  input scan_en,\n"
                   f"  input [{width - 1}:0] scan_in,\n  output [{width - 1}:0] scan_out\n);\n\n"
                   f"  \\{design} u_design (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


if __name__ == "__main__":
    main()
