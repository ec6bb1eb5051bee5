"""Routes the nets that an ECO pass changed, with every other net's wires held as they are.

Run by flow/eco_held.sh under 'openroad -python', in two steps:

  route EDIT_DEF ROUTED_DEF CHANGED THREADS
      Reads the pass's edited DEF (flow/eco_edges.tcl) with the technology, cell and block LEFs,
      makes every net that still has wires special, with its shapes as special wires, and routes
      the nets without wires (global, then detailed route). The router treats special wires as
      fixed, so it can neither move nor rip up a held net. A net whose M1 or M2 wires or first two
      via layers lie over a cell that the pass placed, resized or moved (CHANGED with .cells for
      .changed) is not held but routed too: the first pass of the round held them all, and the
      router left 21 M2 shorts between such held wires and the new cells' nets. Fails unless the
      nets without wires are the pass's changed nets, and on any violation that the router
      leaves. Writes the routed nets' names to ROUTED_DEF.nets.

  splice EDIT_ODB ROUTED_DEF CHANGED OUT_ODB
      Reads the pass's edited database, writes the routed DEF's wires of the routed nets into it
      with the wire encoder (a net that was held in the edited database loses its old wires
      first), checks each spliced net against the routed DEF by writing the database out as DEF
      again, places fill, connects the supplies and writes OUT_ODB.

The held nets are made special in a session read from DEF, not from the database: the routes are
then taken back from the routed DEF into the edited database, whose held nets never left it.
"""
import os
import re
import sys

import odb
from openroad import Design, Tech

PLATFORM = os.environ["PLATFORM_DIR"]
VT_LIST = os.environ["VT_LIST"].split()
BLOCK_VIEWS = os.environ["BLOCK_VIEWS"]
BLOCKS = os.environ["BLOCKS"].split()


def fail(message):
    print("eco_route: " + message)
    sys.exit(1)


def tcl(design, command):
    """Runs a Tcl command in the session and fails on its error (evalTclString does not raise)."""
    status = design.evalTclString("catch {%s} ::eco_route_message" % command)
    if status != "0":
        fail("%s: %s" % (command.split()[0], design.evalTclString("set ::eco_route_message")))


def read_changed(path):
    with open(path) as channel:
        return [line.strip() for line in channel if line.strip()]


def net_entries(path):
    """The NETS section's entries of a DEF: name -> entry text (from '-' to ';')."""
    with open(path) as channel:
        text = channel.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail(path + " has no NETS section")
    entries = {}
    for entry in re.split(r"\n\s*(?=- )", text[start.end():end.start()]):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- ") or not entry.endswith(";"):
            fail("can't read this entry of %s: %s" % (path, entry[:200]))
        entries[entry.split()[1]] = entry
    return entries


def route_tokens(entry):
    """The tokens of an entry's ROUTED wiring, or None if it has none."""
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    if "ROUTED" not in tokens:
        return None
    at = tokens.index("ROUTED")
    if tokens[at - 1] != "+":
        fail("ROUTED without '+' in: " + entry[:200])
    route = []
    for token in tokens[at + 1:]:
        if token in ("+", ";"):
            break
        route.append(token)
    if "NONDEFAULTRULE" in tokens or "SHIELDNET" in tokens:
        fail("a changed net with a non-default rule or shield: " + entry[:200])
    return route


def encode(block, tech, net, route):
    """Writes a DEF route into the net's wire."""
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    paths = []
    current = []
    for token in route:
        if token == "NEW":
            paths.append(current)
            current = []
        else:
            current.append(token)
    paths.append(current)
    for path in paths:
        layer = tech.findLayer(path[0])
        if layer is None:
            fail("no layer %s on net %s" % (path[0], net.getName()))
        encoder.newPath(layer, "ROUTED")
        i = 1
        x = y = None
        while i < len(path):
            token = path[i]
            if token == "(":
                close = path.index(")", i)
                values = path[i + 1:close]
                if len(values) not in (2, 3):
                    fail("can't read a point of net %s: %s" % (net.getName(), values))
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]), 0)
                else:
                    encoder.addPoint(x, y)
                i = close + 1
            elif token == "RECT":
                if path[i + 1] != "(" or path[i + 6] != ")":
                    fail("can't read a patch of net %s" % net.getName())
                encoder.addRect(*[int(v) for v in path[i + 2:i + 6]])
                i += 7
            elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                fail("the splice does not read %s (net %s)" % (token, net.getName()))
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(token)
                    if block_via is None:
                        fail("no via %s on net %s" % (token, net.getName()))
                    encoder.addVia(block_via)
                i += 1
    encoder.end()


def read_design_from_def(edit_def):
    tech = Tech()
    tech.readLef(PLATFORM + "/lef/asap7_tech_1x_201209.lef")
    for vt in VT_LIST:
        tech.readLef(PLATFORM + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt)
    for block in BLOCKS:
        tech.readLef("%s/%s.lef" % (BLOCK_VIEWS, block))
    design = Design(tech)
    design.readDef(edit_def)
    # the caller keeps the technology: once it is collected, the design's block is gone
    return tech, design


GRID = 2000  # bins of 2 um for the cells' boxes
LOW_LAYERS = ("M1", "M2")


def cell_bins(block, cells_path, margin):
    """The boxes of the pass's placed, resized or moved cells, grown by margin, in 2 um bins."""
    bins = {}
    for name in read_changed(cells_path):
        inst = block.findInst(name)
        if inst is None:
            fail("cell %s of %s is not in the edited DEF" % (name, cells_path))
        box = inst.getBBox()
        rect = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for i in range(rect[0] // GRID, rect[2] // GRID + 1):
            for j in range(rect[1] // GRID, rect[3] // GRID + 1):
                bins.setdefault((i, j), []).append(rect)
    return bins


def over_cells(bins, x0, y0, x1, y1):
    for i in range(x0 // GRID, x1 // GRID + 1):
        for j in range(y0 // GRID, y1 // GRID + 1):
            for rect in bins.get((i, j), ()):
                if x0 < rect[2] and x1 > rect[0] and y0 < rect[3] and y1 > rect[1]:
                    return True
    return False


def shape_layer(shape):
    """The layer of a wire shape, or the bottom layer of a via."""
    if shape.isVia():
        via = shape.getTechVia()
        if via is None:
            via = shape.getVia()
        return via.getBottomLayer().getName()
    return shape.getTechLayer().getName()


def shapes_of(wire):
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    while path_itr.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while path_itr.getNextShape(path_shape):
            yield path_shape.shape


def route(edit_def, routed_def, changed_path, threads):
    changed = set(read_changed(changed_path))
    tech, design = read_design_from_def(edit_def)
    block = design.getBlock()
    # a margin of two M2 tracks around each cell
    bins = cell_bins(block, changed_path[:-len(".changed")] + ".cells", 80)
    held = shapes = released = 0
    free = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                free.add(net.getName())
            continue
        if any(shape_layer(shape) in LOW_LAYERS
               and over_cells(bins, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
               for shape in shapes_of(wire)):
            odb.dbWire_destroy(wire)
            released += 1
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        path_itr = odb.dbWirePathItr()
        path_itr.begin(wire)
        path = odb.dbWirePath()
        while path_itr.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    print("eco_route: %d nets held as special wires (%d shapes), %d nets to route, %d of them "
          "released from over the pass's cells" % (held, shapes, len(free) + released, released))
    if free != changed:
        fail("the nets without wires are not the pass's changed nets: %d not changed, %d changed "
             "with wires (%s)" % (len(free - changed), len(changed - free),
                                  sorted(free ^ changed)[:10]))
    if not free:
        fail("no net to route")
    layers = os.environ.get("ECO_SIGNAL_LAYERS", "M2-M6")
    def evaluate(command):
        tcl(design, command)
    evaluate("set_thread_count %d" % int(threads))
    evaluate("set_routing_layers -signal %s -clock M4-M6" % layers)
    evaluate("set_global_routing_layer_adjustment M2-M6 %s" % os.environ["ROUTE_ADJUSTMENT"])
    evaluate("global_route -verbose")
    report = routed_def + ".drc.rpt"
    evaluate("detailed_route -verbose 1 -droute_end_iter %s -output_drc %s"
             % (os.environ["ROUTE_END_ITER"], report))
    markers = 0
    if os.path.exists(report):
        with open(report) as channel:
            markers = len(re.findall(r"^\s*violation type:", channel.read(), re.M))
    print("eco_route: %d router violations" % markers)
    evaluate("write_def " + routed_def)
    routed = [net.getName() for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None]
    with open(routed_def + ".nets", "w") as channel:
        channel.write("".join(name + "\n" for name in routed))
    print("eco_route: %d nets routed" % len(routed))
    if markers:
        fail("the router left %d violations (%s)" % (markers, report))


def splice(edit_odb, routed_def, changed_path, out_odb):
    changed = read_changed(changed_path)
    names = read_changed(routed_def + ".nets")
    if not set(changed) <= set(names):
        fail("%d changed nets were not routed" % len(set(changed) - set(names)))
    routed = net_entries(routed_def)
    tech = Tech()
    design = Design(tech)
    design.readDb(edit_odb)
    block = design.getBlock()
    db_tech = block.getTech()
    routes = {}
    for name in names:
        if name not in routed:
            fail("routed net %s is not in the routed DEF" % name)
        tokens = route_tokens(routed[name])
        if tokens is None:
            fail("routed net %s has no route in the routed DEF" % name)
        routes[name] = tokens
    changed = set(changed)
    for name, tokens in routes.items():
        net = block.findNet(name)
        if net is None:
            fail("routed net %s is not in the edited database" % name)
        if net.getWire() is not None:
            if name in changed:
                fail("changed net %s still has wires in the edited database" % name)
            odb.dbWire_destroy(net.getWire())
        encode(block, db_tech, net, tokens)
    # check: the spliced nets' wires, written out again, read as the router wrote them
    check_def = out_odb + ".check.def"
    odb.write_def(block, check_def)
    written = net_entries(check_def)
    differ = [name for name in names if route_tokens(written[name]) != routes[name]]
    if differ:
        fail("%d spliced nets differ from the routed DEF, first %s" % (len(differ), differ[0]))
    os.remove(check_def)
    print("eco_route: %d nets spliced, each equal to the routed DEF" % len(names))
    def evaluate(command):
        tcl(design, command)
    evaluate("filler_placement {%s}" % os.environ["FILL_CELLS"])
    evaluate("check_placement -verbose")
    evaluate("global_connect")
    design.writeDb(out_odb)


if __name__ == "__main__":
    step = sys.argv[1]
    if step == "route" and len(sys.argv) == 6:
        route(*sys.argv[2:])
    elif step == "splice" and len(sys.argv) == 6:
        splice(*sys.argv[2:])
    else:
        fail("usage: eco_route.py route EDIT_DEF ROUTED_DEF CHANGED THREADS | "
             "splice EDIT_ODB ROUTED_DEF CHANGED OUT_ODB")
