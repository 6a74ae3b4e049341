import json
import os
import sys

import odb
import openroad

RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]
PATCHED = os.path.join(RESULTS, "6_0_eco.odb")
TOUCHED = os.path.join(RESULTS, "eco_touched.txt")
OUTPUT = os.path.join(RESULTS, "6_1_fill.odb")
SCRATCH = os.path.join(RESULTS, "6_0_eco_scratch.odb")
STATE = os.path.join(RESULTS, "eco_landings.json")
THREADS = int(os.environ.get("NUM_CORES", "3"))
MIN_LAYER = os.environ.get("MIN_ROUTING_LAYER", "M2")
MAX_LAYER = os.environ.get("MAX_ROUTING_LAYER", "M5")
ROUTED_LAYERS = ["M%d" % number for number in range(int(MIN_LAYER[1:]), int(MAX_LAYER[1:]) + 1)]

# held wiring beyond this margin around the touched pins is left out of the scratch session
REACH = 20000

# VIA12 about its origin
CUT = (-9, -9, 9, 9)
M1_PAD = (-9, -11, 9, 11)
M2_PAD = (-14, -9, 14, 9)


class Failure(Exception):
    pass


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def moved(shape, x, y):
    return (shape[0] + x, shape[1] + y, shape[2] + x, shape[3] + y)


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def gaps(a, b):
    return max(a[0] - b[2], b[0] - a[2], 0), max(a[1] - b[3], b[1] - a[3], 0)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(shape, margin):
    return (shape[0] - margin, shape[1] - margin, shape[2] + margin, shape[3] + margin)


def log(text):
    print("eco: " + text, flush=True)


def via_boxes(via):
    return [(item.getTechLayer().getName(), box(item)) for item in via.getBoxes()]


# shapes and vias of a routed net, patches aside
def wire_shapes(wire):
    shapes = []
    vias = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.x(), item.point.y()
                vias.append((via.getName(), x, y))
                shapes += [(layer, moved(rect, x, y)) for layer, rect in via_boxes(via)]
            else:
                shapes.append((shape.getTechLayer().getName(), box(shape)))
    return shapes, vias


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for item in swire.getWires():
            if item.isVia():
                via = item.getTechVia() or item.getBlockVia()
                x, y = item.getViaXY()
                shapes += [(layer, moved(rect, x, y)) for layer, rect in via_boxes(via)]
            else:
                shapes.append((item.getTechLayer().getName(), box(item)))
    return shapes


def pin_rects(iterm, layer):
    return [box(rect) for shape_layer, rect in iterm.getGeometries() if shape_layer.getName() == layer]


def tracks(grid, axis, low, high):
    values = []
    count = grid.getNumGridPatternsX() if axis == "x" else grid.getNumGridPatternsY()
    for index in range(count):
        origin, lines, step = grid.getGridPatternX(index) if axis == "x" else grid.getGridPatternY(index)
        first = max(0, (low - origin + step - 1) // step)
        last = min(lines - 1, (high - origin) // step)
        values += [origin + step * k for k in range(first, last + 1)]
    return sorted(set(values))


def signal_pins(net):
    return [iterm for iterm in net.getITerms() if not iterm.getSigType() in ("POWER", "GROUND")]


def landed(landings, name):
    return [point for (owner, pin), found in sorted(landings.items()) if owner == name for point in found
            if len(point) == 2]


def pin_name(iterm):
    return "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())


# Each pin of a touched net keeps the VIA12 that A0 has on it, whichever touched net it belonged to. A pin without one
# gets a new VIA12 whose M1 enclosure lies wholly on the pin's M1, so that the M1 mask stays as it is. The touched
# nets are then routed again from V1 up.
def plan_landings(block, touched, patches):
    dbtech = block.getTech()
    a0_vias = {}
    for name in touched:
        wire = block.findNet(name).getWire()
        if wire is not None:
            for via, x, y in wire_shapes(wire)[1]:
                if via == "VIA12":
                    a0_vias[(x, y)] = name

    pins = []
    region = None
    for name in touched:
        net = block.findNet(name)
        for iterm in signal_pins(net):
            pins.append((name, iterm))
            bbox = box(iterm.getBBox())
            region = bbox if region is None else (min(region[0], bbox[0]), min(region[1], bbox[1]),
                                                  max(region[2], bbox[2]), max(region[3], bbox[3]))
        for bterm in net.getBTerms():
            bbox = box(bterm.getBBox())
            region = bbox if region is None else (min(region[0], bbox[0]), min(region[1], bbox[1]),
                                                  max(region[2], bbox[2]), max(region[3], bbox[3]))
    region = grow(region, REACH)

    landings = {}
    kept = set()
    for name, iterm in pins:
        rects = pin_rects(iterm, "M1")
        found = [(x, y) for (x, y) in a0_vias if any(overlaps(moved(CUT, x, y), rect) for rect in rects)]
        kept |= set(found)
        # Some flops of the platform carry their own V1 and M2 on the pin, and macro pins lie higher up. The router
        # reaches those itself, so their pins stay connected in the scratch session.
        found += [rect for layer in ROUTED_LAYERS for rect in pin_rects(iterm, layer)]
        landings[(name, pin_name(iterm))] = found
    orphans = {point: name for point, name in a0_vias.items() if point not in kept}
    owners = {}
    for x, y in orphans:
        cut = moved(CUT, x, y)
        for inst in block.getInsts():
            if not overlaps(box(inst.getBBox()), cut):
                continue
            for iterm in signal_pins(inst):
                if iterm.getNet() is not None and any(overlaps(cut, rect) for rect in pin_rects(iterm, "M1")):
                    owners[(x, y)] = iterm

    # obstacles near the new vias
    obstacles = {"M1": [], "V1": [], "M2": []}
    wanted = [(name, iterm) for name, iterm in pins if not landings[(name, pin_name(iterm))]]
    if wanted or orphans:
        near = None
        spots = [box(iterm.getBBox()) for name, iterm in wanted] + [moved(CUT, x, y) for x, y in orphans]
        for spot in spots:
            bbox = grow(spot, 1000)
            near = bbox if near is None else (min(near[0], bbox[0]), min(near[1], bbox[1]),
                                              max(near[2], bbox[2]), max(near[3], bbox[3]))
        for net in block.getNets():
            if net.getName() in touched:
                continue
            if net.isSpecial():
                shapes = special_shapes(net)
            elif net.getWire() is not None:
                shapes = wire_shapes(net.getWire())[0] + patches.get(net.getName(), [])
            else:
                continue
            for layer, shape in shapes:
                if layer in obstacles and overlaps(shape, near):
                    obstacles[layer].append((net.getName(), shape))
        for (x, y), name in a0_vias.items():
            if (x, y) in orphans:
                continue
            for layer, pad in (("M1", M1_PAD), ("V1", CUT), ("M2", M2_PAD)):
                obstacles[layer].append((name, moved(pad, x, y)))

    # An A0 via on a pin that leaves the touched nets stays there on the pin's new net, which has no other wiring. Its
    # pad alone is under the M2 minimum area, so it gets a stub along its track.
    stubs = {}
    for (x, y), name in orphans.items():
        if (x, y) not in owners:
            raise Failure("the VIA12 at (%d, %d) of %s lies on no pin" % (x, y, name))
        iterm = owners[(x, y)]
        owner = iterm.getNet().getName()
        if owner in touched or iterm.getNet().getWire() is not None:
            raise Failure("the VIA12 at (%d, %d) lies on %s, which is routed" % (x, y, pin_name(iterm)))
        best = None
        for reach in (22, -22):
            stub = (min(x, x + reach) - 9, y - 9, max(x, x + reach) + 9, y + 9)
            free = m2_clearance(owner, stub, obstacles)
            if free is not None and (best is None or free > best[0]):
                best = (free, x + reach)
        if best is None:
            raise Failure("no room for an M2 stub at the VIA12 at (%d, %d)" % (x, y))
        stubs[(x, y)] = (owner, best[1])
        obstacles["M1"].append((owner, moved(M1_PAD, x, y)))
        obstacles["V1"].append((owner, moved(CUT, x, y)))
        obstacles["M2"].append((owner, (min(x, best[1]) - 9, y - 9, max(x, best[1]) + 9, y + 9)))
        log("VIA12 at (%d, %d) of %s stays on %s with an M2 stub to x %d" % (x, y, name, pin_name(iterm),
                                                                           best[1]))

    grid_y = block.findTrackGrid(dbtech.findLayer("M2"))
    grid_up = block.findTrackGrid(dbtech.findLayer("M3"))
    for name, iterm in wanted:
        best = None
        for rect in pin_rects(iterm, "M1"):
            centre = (rect[0] + rect[2]) // 2
            across = tracks(grid_up, "x", rect[0] - M1_PAD[0], rect[2] - M1_PAD[2])
            for x in sorted(set(across + [centre])):
                for y in tracks(grid_y, "y", rect[1] - M1_PAD[1], rect[3] - M1_PAD[3]):
                    if not inside(moved(M1_PAD, x, y), rect):
                        continue
                    score = clearance(name, x, y, obstacles)
                    if score is None:
                        continue
                    on_track = x in tracks(grid_up, "x", x, x)
                    ends = min(y + M1_PAD[1] - rect[1], rect[3] - y - M1_PAD[3])
                    key = (on_track, min(score, 200), ends)
                    if best is None or key > best[0]:
                        best = (key, (x, y))
        if best is None:
            raise Failure("no place for a VIA12 inside the M1 of %s" % pin_name(iterm))
        x, y = best[1]
        landings[(name, pin_name(iterm))] = [(x, y)]
        for layer, pad in (("M1", M1_PAD), ("V1", CUT), ("M2", M2_PAD)):
            obstacles[layer].append((name, moved(pad, x, y)))
        log("new VIA12 at (%d, %d) on %s of %s, %d nm clear along its track" % (x, y, pin_name(iterm), name,
                                                                              best[0][1]))

    return landings, stubs, region


# free length along the track, or None where a spacing or end-of-line rule would break
def clearance(name, x, y, obstacles):
    for layer, pad, space in (("V1", CUT, 18), ("M1", M1_PAD, 18)):
        shape = moved(pad, x, y)
        for owner, other in obstacles[layer]:
            if owner != name:
                dx, dy = gaps(shape, other)
                if max(dx, dy) < space:
                    return None
    return m2_clearance(name, moved(M2_PAD, x, y), obstacles)


# A pad corner within 20 nm of another corner only costs, since the router can still run a wire over that corner.
def m2_clearance(name, pad, obstacles):
    free = 1000
    for owner, other in obstacles["M2"]:
        if owner == name:
            continue
        dx, dy = gaps(pad, other)
        if dy == 0:
            if dx < 40:
                return None
            free = min(free, dx)
        elif dy < 18:
            return None
        elif 0 < dx < 20 and dy < 20:
            free = min(free, 0)
    return free


# The scratch session holds every other net near the change as fixed wiring, with no pins, and gives each touched net
# a terminal on M2 over the cut of each of its VIA12s. The router then accesses no M1 pin at all, so it neither stops on
# pin access (DRT-1231) nor draws a VIA12 of its own. Special wiring would not do: the router checks no corner spacing
# against it.
def make_scratch(block, touched, landings, orphans, region, routes):
    dbtech = block.getTech()
    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    held = 0
    for net in block.getNets():
        net.setDoNotTouch(False)
        if net.isSpecial():
            continue
        name = net.getName()
        wire = net.getWire()
        net.clearGuides()
        net.clearTracks()
        for iterm in signal_pins(net):
            if not (name in touched and len(landings[(name, pin_name(iterm))][0]) == 4):
                iterm.disconnect()
        if wire is None:
            continue
        near = name not in touched and any(overlaps(shape, region) for layer, shape in wire_shapes(wire)[0])
        odb.dbWire.destroy(wire)
        if near:
            replay(block, net, routes.get(name, []), [], block, "FIXED")
            held += 1

    # landing terminals
    m2 = dbtech.findLayer("M2")
    count = 0
    for name in sorted(touched):
        for x, y in landed(landings, name):
            term = odb.dbBTerm.create(block.findNet(name), "eco_landing_%d" % count)
            term.setSigType("SIGNAL")
            term.setIoType("INOUT")
            pin_shape = odb.dbBPin.create(term)
            odb.dbBox.create(pin_shape, m2, *moved(CUT, x, y))
            pin_shape.setPlacementStatus("FIRM")
            count += 1

    # kept A0 vias with their stubs
    for (x, y), (owner, end) in orphans.items():
        replay(block, block.findNet(owner), [["M2", "(", str(x), str(y), ")", "(", str(end), "*", ")"]], [(x, y)],
               block, "FIXED")
    log("scratch: %d nets held, %d landing terminals" % (held, count))


# The routed wiring of the touched nets as DEF statements, each a layer followed by points, vias and patches. The
# Python decoder cannot return a patch rectangle, so the wiring travels through the scratch session's DEF.
def read_routes(path, names):
    routes = {}
    net = None
    words = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                net = ""
                continue
            if net is None:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- ") and not words:
                net = text.split()[1]
            words += text.split()
            if text.endswith(";"):
                if names is None or net in names:
                    routes[net] = statements(words)
                words = []
    return routes


def statements(words):
    found = []
    current = None
    for index, word in enumerate(words):
        if word == "NEW" or (word in ("ROUTED", "FIXED") and words[index - 1] == "+"):
            current = []
            found.append(current)
        elif word == "+" or word == ";":
            current = None
        elif current is not None:
            current.append(word)
    return found


# patch rectangles by net, which the path iterator leaves out
def read_patches(all_routes, block):
    found = {}
    for net, routes in all_routes.items():
        for statement in routes:
            layer = statement[0]
            last = None
            index = 1
            while index < len(statement):
                word = statement[index]
                if word == "(":
                    close = statement.index(")", index)
                    values = statement[index + 1:close]
                    last = (last[0] if values[0] == "*" else int(values[0]),
                            last[1] if values[1] == "*" else int(values[1]))
                    index = close + 1
                elif word == "RECT":
                    close = statement.index(")", index)
                    left, bottom, right, top = [int(value) for value in statement[index + 2:close]]
                    found.setdefault(net, []).append((layer, moved((left, bottom, right, top), *last)))
                    index = close + 1
                else:
                    via = block.getTech().findVia(word) or block.findVia(word)
                    if via is not None:
                        bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                        layer = top if layer == bottom else bottom
                    index += 1
    return found


def replay(block, net, routes, points, via_source, kind="ROUTED"):
    dbtech = block.getTech()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for statement in routes:
        encoder.newPath(dbtech.findLayer(statement[0]), kind)
        last = None
        index = 1
        while index < len(statement):
            word = statement[index]
            if word == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    encoder.addPoint(x, y, int(values[2]), 0)
                else:
                    encoder.addPoint(x, y)
                last = (x, y)
                index = close + 1
            elif word == "RECT":
                close = statement.index(")", index)
                encoder.addRect(*[int(value) for value in statement[index + 2:close]])
                index = close + 1
            elif word == "VIA12" and kind == "ROUTED":
                raise Failure("the router put a VIA12 on %s at %s" % (net.getName(), last))
            elif dbtech.findVia(word) is not None:
                encoder.addTechVia(dbtech.findVia(word))
                index += 1
            else:
                via = block.findVia(word)
                if via is None:
                    source = via_source.findVia(word)
                    if source is None:
                        raise Failure("unknown word %s in the wiring of %s" % (word, net.getName()))
                    via = odb.dbVia.create(block, word)
                    for layer, rect in via_boxes(source):
                        odb.dbBox.create(via, dbtech.findLayer(layer), *rect)
                encoder.addVia(via)
                index += 1
    via12 = dbtech.findVia("VIA12")
    for x, y in points:
        encoder.newPath(dbtech.findLayer("M1"), kind)
        encoder.addPoint(x, y)
        encoder.addTechVia(via12)
    encoder.end()


# pins of a net that its wiring does not join to the others, by shapes that touch on a layer or share a via
def opens(net):
    pieces = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                pieces.append([(layer, moved(rect, item.point.x(), item.point.y())) for layer, rect in via_boxes(via)])
            else:
                pieces.append([(shape.getTechLayer().getName(), box(shape))])
    pins = {}
    for iterm in signal_pins(net):
        pins[pin_name(iterm)] = len(pieces)
        pieces.append([(layer.getName(), box(rect)) for layer, rect in iterm.getGeometries()])
    for bterm in net.getBTerms():
        pins[bterm.getName()] = len(pieces)
        pieces.append([(item.getTechLayer().getName(), box(item)) for pin in bterm.getBPins()
                       for item in pin.getBoxes()])
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if root(first) != root(second) and any(
                    layer == other_layer and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
                    for layer, a in pieces[first] for other_layer, b in pieces[second]):
                parent[root(second)] = root(first)
    groups = {root(index) for index in pins.values()}
    if len(groups) <= 1:
        return []
    main = root(next(iter(pins.values())))
    return sorted(name for name, index in pins.items() if root(index) != main)


# an M2 shape that keeps spacing, end-of-line and corner spacing to every other net's M2
def capped(name, shape, others):
    for owner, other in others:
        if owner == name:
            continue
        dx, dy = gaps(shape, other)
        if (dy == 0 and dx < 40) or 0 < dy < 18 or (0 < dx < 20 and dy < 20):
            return False
    return True


def all_via12(block):
    found = {}
    for net in block.getNets():
        if net.getWire() is not None:
            for via, x, y in wire_shapes(net.getWire())[1]:
                if via == "VIA12":
                    found[(x, y)] = net.getName()
    return found


# VIA12s against A0, and each new one's M1 against its pin
def compare(base, block):
    before = all_via12(base)
    after = all_via12(block)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    renamed = sorted(point for point in set(after) & set(before) if after[point] != before[point])
    outside = []
    for x, y in added:
        net = block.findNet(after[(x, y)])
        pad = moved(M1_PAD, x, y)
        if not any(inside(pad, rect) for iterm in signal_pins(net) for rect in pin_rects(iterm, "M1")):
            outside.append((x, y))
    log("VIA12 against A0: %d added, %d removed, %d now on another net, %d added with M1 outside a pin" % (
        len(added), len(removed), len(renamed), len(outside)))
    for x, y in added:
        log("added VIA12 at (%d, %d) on %s" % (x, y, after[(x, y)]))
    for x, y in removed:
        log("removed VIA12 at (%d, %d) of %s" % (x, y, before[(x, y)]))
    return not removed and not outside


def main():
    tech = openroad.Tech()
    design = openroad.Design(tech)
    if os.environ.get("ECO_STAGE", "route") == "route":
        route(design)
    else:
        repair(design)


def route(design):
    with open(TOUCHED) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    design.readDb(PATCHED)
    block = design.getBlock()
    touched = {name for name in touched if block.findNet(name) is not None}
    patched_def = os.path.join(RESULTS, "6_0_eco.def")
    odb.write_def(block, patched_def)
    all_routes = read_routes(patched_def, None)
    patches = read_patches(all_routes, block)
    log("%d patch rectangles on %d nets" % (sum(len(value) for value in patches.values()), len(patches)))
    landings, orphans, region = plan_landings(block, touched, patches)
    for (name, pin), points in sorted(landings.items()):
        log("%s %s lands on %s" % (name, pin, " ".join(str(point) for point in points)))
    state = {"touched": sorted(touched), "landed": {name: landed(landings, name) for name in touched},
             "orphans": [[x, y, owner, end] for (x, y), (owner, end) in sorted(orphans.items())]}
    with open(STATE, "w") as handle:
        json.dump(state, handle, indent=1)

    # scratch session
    make_scratch(block, touched, landings, orphans, region, all_routes)
    design.evalTclString("set_thread_count %d" % THREADS)
    design.evalTclString("set_global_routing_layer_adjustment %s-%s 0.25" % (MIN_LAYER, MAX_LAYER))
    design.evalTclString("set_routing_layers -signal %s-%s" % (MIN_LAYER, MAX_LAYER))
    design.evalTclString("global_route -congestion_report_file %s/congestion_eco.rpt -verbose" % REPORTS)
    design.evalTclString("detailed_route -droute_end_iter 64 -output_drc %s/eco_route_drc.rpt -verbose 1" % REPORTS)

    # Each VIA12's M2 pad joins the routed wiring for a second run, in a session of its own because the router keeps
    # its first reading of the database. That run repairs what the pads break (corner spacing, minimum area), since
    # the router checks no terminal against held wiring.
    for name in sorted(touched):
        net = block.findNet(name)
        if landed(landings, name) and net.getWire() is not None:
            holder = odb.dbNet.create(block, "eco_pads")
            replay(block, holder, [["M2", "(", str(x - 5), str(y), ")", "(", str(x + 5), "*", ")"]
                                   for x, y in landed(landings, name)], [], block)
            net.getWire().append(holder.getWire())
            odb.dbNet.destroy(holder)
    design.writeDb(SCRATCH)


def repair(design):
    with open(STATE) as handle:
        state = json.load(handle)
    touched = set(state["touched"])
    design.readDb(SCRATCH)
    block = design.getBlock()
    design.evalTclString("set_thread_count %d" % THREADS)
    design.evalTclString("set_routing_layers -signal %s-%s" % (MIN_LAYER, MAX_LAYER))
    design.evalTclString("detailed_route -droute_end_iter 64 -output_drc %s/eco_route_pads_drc.rpt -verbose 1"
                         % REPORTS)
    bare = []
    for name in sorted(touched):
        net = block.findNet(name)
        m2 = [shape for layer, shape in wire_shapes(net.getWire())[0] if layer == "M2"] \
            if net.getWire() is not None else []
        for x, y in state["landed"][name]:
            corners = [(x + dx, y + dy) for dx in (M2_PAD[0], M2_PAD[2]) for dy in (M2_PAD[1], M2_PAD[3])]
            if not all(any(shape[0] <= cx <= shape[2] and shape[1] <= cy <= shape[3] for shape in m2)
                       for cx, cy in corners + [(x, y)]):
                bare.append((name, x, y))
    scratch_def = os.path.join(RESULTS, "6_0_eco_scratch.def")
    odb.write_def(block, scratch_def)
    routes = read_routes(scratch_def, touched)

    # The router takes a pad off where the pad alone breaks a rule, which it then has no other way to mend. Such a pad
    # that comes within a corner spacing of another net gets an M2 cap along its track, past that corner.
    if bare:
        patches = read_patches(read_routes(os.path.join(RESULTS, "6_0_eco.def"), None), block)
        near = None
        for name, x, y in bare:
            spot = grow(moved(M2_PAD, x, y), 1000)
            near = spot if near is None else (min(near[0], spot[0]), min(near[1], spot[1]), max(near[2], spot[2]),
                                              max(near[3], spot[3]))
        others = []
        for net in block.getNets():
            if net.getWire() is not None:
                shapes = wire_shapes(net.getWire())[0] + patches.get(net.getName(), [])
                others += [(net.getName(), shape) for layer, shape in shapes if layer == "M2" and overlaps(shape, near)]
        for name, x, y in bare:
            if capped(name, moved(M2_PAD, x, y), others):
                continue
            for reach in (36, -36, 54, -54, 72, -72):
                cap = (min(x + M2_PAD[0], x + reach - 9), y - 9, max(x + M2_PAD[2], x + reach + 9), y + 9)
                if capped(name, cap, others):
                    routes[name].append(["M2", "(", str(x), str(y), ")", "(", str(x + reach), "*", ")"])
                    log("M2 pad of %s at (%d, %d) capped to x %d" % (name, x, y, x + reach))
                    break
            else:
                log("M2 pad of %s at (%d, %d) left bare" % (name, x, y))
    log("%d nets routed in the scratch session" % len(routes))

    # splice into the patched database
    base = odb.dbDatabase.create()
    odb.read_db(base, PATCHED)
    target = odb.dbDatabase.create()
    odb.read_db(target, PATCHED)
    target_block = target.getChip().getBlock()
    for name in sorted(touched):
        net = target_block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        replay(target_block, net, routes.get(name, []), [tuple(point) for point in state["landed"][name]], block)
    for x, y, owner, end in state["orphans"]:
        replay(target_block, target_block.findNet(owner), [["M2", "(", str(x), str(y), ")", "(", str(end), "*", ")"]],
               [(x, y)], block)
    broken = {name: opens(target_block.findNet(name)) for name in sorted(touched)
              if target_block.findNet(name).getWire() is not None}
    broken = {name: pins for name, pins in broken.items() if pins}
    for name, pins in broken.items():
        log("%s leaves %s unconnected" % (name, " ".join(pins)))
    clean = compare(base.getChip().getBlock(), target_block) and not broken
    odb.write_db(target, OUTPUT)
    log("wrote %s" % OUTPUT)
    if not clean:
        raise Failure("a VIA12 was removed or has M1 outside its pin, or a touched net is open")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("ECO FAIL: %s" % error, flush=True)
        sys.exit(1)
