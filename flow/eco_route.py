"""Routes the nets that an ECO pass changed, with every other net's wires held as they are.

Run by flow/eco_held.sh under 'openroad -python', in four steps (a fifth, layers, runs by hand):

  route EDIT_DEF ROUTED_DEF CHANGED THREADS
      Reads the pass's edited DEF (flow/eco_edges.tcl) with the technology, cell and block LEFs,
      makes every net that still has wires special, with its shapes as special wires, and routes
      the nets without wires (global, then detailed route). The router treats special wires as
      fixed, so it can neither move nor rip up a held net. A net whose M1 or M2 wires or first two
      via layers lie over a cell that the pass placed, resized or moved (CHANGED with .cells for
      .changed) is not held but routed too: the first pass of the round held them all, and the
      router left 21 M2 shorts between such held wires and the new cells' nets. Fails unless the
      nets without wires are the pass's changed nets, and on any violation that the router
      leaves. The nets that the pass lists with a layer range (CHANGED with .layers for .changed)
      have their global routes lifted to that range before the detailed route, and the step fails
      if such a net keeps a wire over 5 um below its range. Writes the routed nets' names to
      ROUTED_DEF.nets.

  splice EDIT_ODB ROUTED_DEF CHANGED OUT_ODB
      Reads the pass's edited database, writes the routed DEF's wires of the routed nets into it
      with the wire encoder (a net that was held in the edited database loses its old wires
      first), checks each spliced net against the routed DEF by writing the database out as DEF
      again, places fill, connects the supplies and writes OUT_ODB.

  check ODB ROUTED_LISTS OUT_LIST
      Runs the router's own check (drt::check_drc) over the whole die of ODB and writes to
      OUT_LIST both nets of each finding between two nets of which one is named in ROUTED_LISTS
      (the .nets files of the round's routes with held wires since its last repair, separated by
      commas), and the findings themselves to OUT_LIST.rpt. The router keeps plain spacing to held wires, which it
      reads as special, but not its corner and end-of-line rules: top-15's sign-off found 258
      such misses beside the round's wires, and this check 353 findings between two nets on that
      final database (91 on eco4's, which sign-off passed). A finding with one net only (its own
      end-of-line, width or spacing, 647 on eco4's final database) is counted and not acted on.

  repair SOURCE_ODB ROUTED_LISTS OUT_ODB THREADS
      Runs the detailed router on SOURCE_ODB with every net's wires kept as regular wires. The
      router then routes nothing in its first pass (a net with wires counts as routed) and in the
      later passes rips up and routes again only the wires in the boxes around its own findings,
      under all its rules. The round's nets (ROUTED_LISTS) and nets without guides first get
      guides on the gcells of their own wires, since their stored guides are older than their
      wires. Writes OUT_ODB and the nets whose wires it changed to OUT_ODB's _routed.def.nets.

  layers ODB LAYERS
      Runs the route step's check of the nets listed with a layer range (LAYERS, a .layers file)
      on a routed database: fails if such a net has no wire or keeps a wire over 5 um below its
      range.

The held nets are made special in a session read from DEF, not from the database: the routes are
then taken back from the routed DEF into the edited database, whose held nets never left it.
"""
import bisect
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


def gcell_boxes(block):
    """The gcell grid's lines in x and y, with the die's far edges."""
    grid = block.getGCellGrid()
    if grid is None:
        fail("the edited DEF has no gcell grid")
    die = block.getDieArea()
    xs = sorted(set(grid.getGridX()))
    ys = sorted(set(grid.getGridY()))
    if not xs or not ys:
        fail("the edited DEF's gcell grid is empty")
    return xs + [die.xMax()], ys + [die.yMax()]


def span(lines, low, high):
    """The indices of the gcells that [low, high] touches."""
    first = max(0, bisect.bisect_right(lines, low) - 1)
    last = max(first, min(len(lines) - 2, bisect.bisect_left(lines, high) - 1))
    return range(first, last + 1)


def guides_from_wire(block, tech, net, lines, layers):
    """Guides on the gcells of the net's own wires, on each routing layer they use (a via gives
    its two layers); layers outside the signal layers are left out. Returns the guides' count."""
    xs, ys = lines
    cells = set()
    for shape in shapes_of(net.getWire()):
        if shape.isVia():
            via = shape.getTechVia()
            if via is None:
                via = shape.getVia()
            names = (via.getBottomLayer().getName(), via.getTopLayer().getName())
        else:
            names = (shape.getTechLayer().getName(),)
        for name in names:
            if name not in layers:
                continue
            for i in span(xs, shape.xMin(), shape.xMax()):
                for j in span(ys, shape.yMin(), shape.yMax()):
                    cells.add((name, i, j))
    for name, i, j in sorted(cells):
        layer = tech.findLayer(name)
        odb.dbGuide.create(net, layer, layer,
                           odb.Rect(xs[i], ys[j], xs[i + 1], ys[j + 1]), False)
    return len(cells)


# The longest wire (not a via) that a net listed for a layer range (flow/eco_edges.tcl,
# ECO_FLAT_LAYERS) may keep below its range: its pins' own gcells, where the wire climbs from the
# pin to the range, are a few microns across.
SEGMENT_BELOW = 5000


def routing_layers(tech):
    return [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]


def layer_lengths(net, tech):
    """The net's wire length on each routing layer, in DBU."""
    lengths = {}
    for shape in shapes_of(net.getWire()):
        if shape.isVia():
            continue
        name = shape.getTechLayer().getName()
        lengths[name] = lengths.get(name, 0) + max(shape.getDX(), shape.getDY())
    return lengths


def longest_below(net, tech, low):
    """The longest wire shape of the net on a routing layer below LOW, in DBU."""
    names = [layer.getName() for layer in routing_layers(tech)]
    longest = 0
    for shape in shapes_of(net.getWire()):
        if shape.isVia():
            continue
        if names.index(shape.getTechLayer().getName()) < names.index(low):
            longest = max(longest, shape.getDX(), shape.getDY())
    return longest


def check_layers(block, lifted):
    """Fails if a net of LIFTED ({net: (low, high)}) has no wire or keeps a wire shape over
    SEGMENT_BELOW below its range; prints each net's wire length on each layer."""
    for name, (low, high) in sorted(lifted.items()):
        net = block.findNet(name)
        if net is None:
            fail("no net %s" % name)
        if net.getWire() is None:
            fail("net %s, listed for %s-%s, has no wire" % (name, low, high))
        lengths = layer_lengths(net, block.getTech())
        print("eco_route: net %s (%s-%s) routed on %s" % (name, low, high, ", ".join(
            "%s %.1f um" % (layer, length / 1000) for layer, length in sorted(lengths.items()))))
        longest = longest_below(net, block.getTech(), low)
        if longest > SEGMENT_BELOW:
            fail("net %s, listed for %s-%s, has a wire of %.1f um below %s"
                 % (name, low, high, longest / 1000, low))


def read_layers(layers_path):
    """The lines of net and layer range of LAYERS_PATH (flow/eco_edges.tcl) as {net: (low, high)}."""
    ranges = {}
    for line in read_changed(layers_path):
        fields = line.split()
        if len(fields) != 2 or not re.match(r"^M\d+-M\d+$", fields[1]):
            fail("%s: not a net and a layer range: %s" % (layers_path, line))
        ranges[fields[0]] = tuple(fields[1].split("-"))
    return ranges


def layers(odb_path, layers_path):
    """The route step's check of the listed nets' layers, on a routed database."""
    if not os.path.exists(layers_path):
        fail("no file " + layers_path)
    ranges = read_layers(layers_path)
    if not ranges:
        fail("no net in " + layers_path)
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    check_layers(design.getBlock(), ranges)
    print("eco_route: %d listed nets within their ranges" % len(ranges))


def lift_guides(block, layers_path):
    """Moves the global routes of the nets listed in LAYERS_PATH (lines of net and layer range,
    written by flow/eco_edges.tcl) to their range: a guide on a signal layer below the range goes
    to each layer of the range with its direction, and the gcells of the net's pins get guides on
    every signal layer up to the top of the range, for the climb from pin to range. Guides below
    the signal layers (the pins' own layer) stay. Returns {net: (low, high)}."""
    lifted = {}
    if not os.path.exists(layers_path):
        return lifted
    tech = block.getTech()
    routing = routing_layers(tech)
    names = [layer.getName() for layer in routing]
    signal = signal_layers(tech)
    bottom = min(names.index(name) for name in signal)
    xs, ys = gcell_boxes(block)
    for line in read_changed(layers_path):
        fields = line.split()
        if len(fields) != 2 or not re.match(r"^M\d+-M\d+$", fields[1]):
            fail("%s: not a net and a layer range: %s" % (layers_path, line))
        name, (low, high) = fields[0], fields[1].split("-")
        net = block.findNet(name)
        if net is None:
            fail("%s: no net %s" % (layers_path, name))
        if low not in signal or high not in signal or names.index(low) > names.index(high):
            fail("%s: %s-%s is not a range of the signal layers" % (layers_path, low, high))
        lo, hi = names.index(low), names.index(high)
        boxes = set()
        guides = list(net.getGuides())
        if not guides:
            fail("net %s has no global route" % name)
        for guide in guides:
            layer = guide.getLayer()
            index = names.index(layer.getName())
            box = guide.getBox()
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if index < bottom or index >= lo:
                boxes.add((index,) + corners)
                continue
            targets = [j for j in range(lo, hi + 1)
                       if routing[j].getDirection() == layer.getDirection()]
            if not targets:
                fail("no layer in %s-%s runs as %s does" % (low, high, layer.getName()))
            for j in targets:
                boxes.add((j,) + corners)
        for iterm in net.getITerms():
            pin = iterm.getBBox()
            for i in span(xs, pin.xMin(), pin.xMax()):
                for j in span(ys, pin.yMin(), pin.yMax()):
                    for k in range(bottom, hi + 1):
                        boxes.add((k, xs[i], ys[j], xs[i + 1], ys[j + 1]))
        for guide in guides:
            odb.dbGuide.destroy(guide)
        for k, x0, y0, x1, y1 in sorted(boxes):
            odb.dbGuide.create(net, routing[k], routing[k], odb.Rect(x0, y0, x1, y1), False)
        print("eco_route: net %s: %d global routes lifted to %s-%s as %d guides"
              % (name, len(guides), low, high, len(boxes)))
        lifted[name] = (low, high)
    return lifted


def signal_layers(tech):
    """The names of the routing layers in ECO_SIGNAL_LAYERS (e.g. M2-M7)."""
    low, high = os.environ.get("ECO_SIGNAL_LAYERS", "M2-M6").split("-")
    names = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    return set(names[names.index(low):names.index(high) + 1])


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
    lifted = lift_guides(block, changed_path[:-len(".changed")] + ".layers")
    report = routed_def + ".drc.rpt"
    evaluate("detailed_route -verbose 1 -droute_end_iter %s -output_drc %s"
             % (os.environ["ROUTE_END_ITER"], report))
    markers = 0
    if os.path.exists(report):
        with open(report) as channel:
            markers = len(re.findall(r"^\s*violation type:", channel.read(), re.M))
    print("eco_route: %d router violations" % markers)
    check_layers(block, lifted)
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


def wire_signature(net):
    """The net's wire shapes, as a sorted tuple of (layer or via, box)."""
    items = []
    for shape in shapes_of(net.getWire()):
        if shape.isVia():
            via = shape.getTechVia()
            if via is None:
                via = shape.getVia()
            name = via.getName()
        else:
            name = shape.getTechLayer().getName()
        items.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return tuple(sorted(items))


def repair(source_odb, routed_lists, out_odb, threads):
    round_nets = set()
    for path in routed_lists.split(","):
        round_nets |= set(read_changed(path))
    tech = Tech()
    design = Design(tech)
    design.readDb(source_odb)
    block = design.getBlock()
    lines = gcell_boxes(block)
    layers = signal_layers(block.getTech())
    renewed = guides = 0
    before = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getWire() is None:
            continue
        before[net.getName()] = wire_signature(net)
        if net.getName() in round_nets or not net.getGuides():
            for guide in list(net.getGuides()):
                odb.dbGuide.destroy(guide)
            guides += guides_from_wire(block, block.getTech(), net, lines, layers)
            renewed += 1
    print("eco_route: %d nets of the round or without guides get %d guides on the gcells of their "
          "own wires" % (renewed, guides))
    # Pins that an earlier try of this repair stopped on (DRT-1231, no access point): their nets
    # lose their wires and are routed along the guides of their own wires.
    released = []
    release_path = out_odb[:-len(".odb")] + ".release"
    if os.path.exists(release_path):
        for pin in read_changed(release_path):
            inst_name, _, term_name = pin.replace("\\", "").rpartition("/")
            inst = next((i for i in block.getInsts()
                         if i.getName().replace("\\", "") == inst_name), None)
            iterm = inst.findITerm(term_name) if inst is not None else None
            net = iterm.getNet() if iterm is not None else None
            if net is None:
                fail("pin %s of %s is on no net" % (pin, release_path))
            if net.getWire() is not None:
                if net.getName() not in round_nets:
                    for guide in list(net.getGuides()):
                        odb.dbGuide.destroy(guide)
                    guides_from_wire(block, block.getTech(), net, lines, layers)
                odb.dbWire_destroy(net.getWire())
                released.append(net.getName())
    print("eco_route: %d nets released for pins without access point (%s)"
          % (len(released), ", ".join(released) or "none"))
    report = out_odb + ".drc.rpt"
    if os.path.exists(report):
        os.remove(report)
    def evaluate(command):
        tcl(design, command)
    evaluate("set_thread_count %d" % int(threads))
    evaluate("set_routing_layers -signal %s -clock M4-M6"
             % os.environ.get("ECO_SIGNAL_LAYERS", "M2-M6"))
    # The router's own pass sequence runs three whole-die passes over kept wires before it repairs
    # (about 22 minutes each here), with worker boxes at three offsets; a box edge at a new offset
    # can stop it on a kept pin (DRT-1231). So the passes are given one by one: a first pass at
    # offset 0 that keeps every wire and routes the released nets (and finds the violations),
    # then ECO_REPAIR_STEPS passes that rip up and route again only around the violations, in the
    # same boxes (size 7 gcells, offset 0, 8 maze iterations, marker cost 32).
    evaluate("detailed_route -verbose 1 -single_step_dr -output_drc %s" % report)
    evaluate("drt::step_dr 7 0 3 8 32 8 0.95 3 1")
    for step in range(int(os.environ.get("ECO_REPAIR_STEPS", "5"))):
        evaluate("drt::step_dr 7 0 8 8 32 8 0.95 0 0")
    evaluate("drt::step_end")
    markers = design.evalTclString("drt::detailed_route_num_drvs")
    changed = []
    for net in block.getNets():
        name = net.getName()
        if name not in before:
            continue
        if net.getWire() is None:
            fail("net %s has no wires after the repair" % name)
        if wire_signature(net) != before[name]:
            changed.append(name)
    with open(out_odb[:-len(".odb")] + "_routed.def.nets", "w") as channel:
        channel.write("".join(name + "\n" for name in sorted(changed)))
    print("eco_route: the router's repair left %s violations and changed the wires of %d nets "
          "(%d of them not of the round before)"
          % (markers, len(changed), len(set(changed) - round_nets)))
    design.writeDb(out_odb)


def check(odb_path, routed_lists, out_list):
    round_nets = set()
    for path in routed_lists.split(","):
        round_nets |= set(read_changed(path))
    if not round_nets:
        fail("no net of the round in " + routed_lists)
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    die = block.getDieArea()
    report = out_list + ".rpt"
    if os.path.exists(report):
        os.remove(report)
    layers = os.environ.get("ECO_SIGNAL_LAYERS", "M2-M6")
    # without the layers the checker stops on a port above M6 (DRT-0415)
    tcl(design, "set_thread_count %d" % int(os.environ["THREADS"]))
    tcl(design, "set_routing_layers -signal %s -clock M4-M6" % layers)
    tcl(design, "drt::check_drc -box {%d %d %d %d} -output_file %s"
        % (die.xMin(), die.yMin(), die.xMax(), die.yMax(), report))
    if not os.path.exists(report):
        fail("the router's check wrote no report")
    with open(report) as channel:
        text = channel.read()
    findings = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if len(findings) != len(re.findall(r"violation type:", text)):
        fail("can't read every finding of " + report)
    nets = set()
    pairs = ours = 0
    kinds = {}
    for kind, sources, box in findings:
        names = set(name for name in re.findall(r"net:(\S+)", sources)
                    if block.findNet(name) is not None
                    and block.findNet(name).getSigType() not in ("POWER", "GROUND"))
        if len(names) < 2:
            continue
        pairs += 1
        if names & round_nets:
            ours += 1
            nets |= names
            kinds[kind] = kinds.get(kind, 0) + 1
    with open(out_list, "w") as channel:
        channel.write("".join(name + "\n" for name in sorted(nets)))
    print("eco_route: the router's check finds %d findings, %d of them between two nets, %d of "
          "those with a net of the round (%s); %d nets to route again"
          % (len(findings), pairs, ours,
             ", ".join("%s %d" % item for item in sorted(kinds.items())) or "none", len(nets)))


if __name__ == "__main__":
    step = sys.argv[1] if len(sys.argv) > 1 else ""
    if step == "route" and len(sys.argv) == 6:
        route(*sys.argv[2:])
    elif step == "splice" and len(sys.argv) == 6:
        splice(*sys.argv[2:])
    elif step == "repair" and len(sys.argv) == 6:
        repair(*sys.argv[2:])
    elif step == "check" and len(sys.argv) == 5:
        check(*sys.argv[2:])
    elif step == "layers" and len(sys.argv) == 4:
        layers(*sys.argv[2:])
    else:
        fail("usage: eco_route.py route EDIT_DEF ROUTED_DEF CHANGED THREADS | "
             "splice EDIT_ODB ROUTED_DEF CHANGED OUT_ODB | check ODB ROUTED_LISTS OUT_LIST | "
             "repair SOURCE_ODB ROUTED_LISTS OUT_ODB THREADS | layers ODB LAYERS")
