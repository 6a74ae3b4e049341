import json
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from spare_pads import (BIN, CUT, M1_PAD, M2_PAD, Obstacles, best_site, bins, box, collect_obstacles, gaps, grow,
                        inside, m2_clearance, moved, overlaps, pin_name, pin_rects, read_patches, read_routes,
                        signal_pins, via_boxes, wire_shapes)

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


class Failure(Exception):
    pass


# Detailed routing in this session. An error of the router, whose text the router writes to its log and not to the
# caught value, fails the stage with that text, and so does any violation left in its report: a Tcl command evaluated
# from Python does not stop the script when it fails.
def detailed_route(design, report):
    if os.path.exists(report):
        os.remove(report)
    transcript = report + ".log"
    design.evalTclString("set ::eco_status [catch {tee -file %s {detailed_route -droute_end_iter 64 -output_drc %s "
                         "-verbose 1}} ::eco_error]" % (transcript, report))
    if design.evalTclString("set ::eco_status") != "0":
        code = design.evalTclString("set ::eco_error")
        lines = [line.strip() for line in open(transcript) if code in line] if os.path.isfile(transcript) else []
        raise Failure("detailed routing stopped: %s" % (lines[-1] if lines else code))
    if not os.path.isfile(report):
        raise Failure("the router wrote no violation report %s" % report)
    with open(report) as handle:
        count = sum(1 for line in handle if line.startswith("violation type:"))
    if count:
        raise Failure("%d routing violations left, in %s" % (count, report))
    log("detailed routing ended with no violations (%s)" % os.path.basename(report))


def log(text):
    print("eco: " + text, flush=True)


def landed(landings, name):
    return [point for (owner, pin), found in sorted(landings.items()) if owner == name for point in found
            if len(point) == 2]


# Each pin of a touched net keeps the VIA12 that A0 has on it, whichever touched net it belonged to. A spare output
# has one on its own pad net, which the plan's connection touches. A pin without one gets a new VIA12 whose M1
# enclosure lies wholly on the pin's M1, so that the M1 mask stays as it is. The touched nets are then routed again
# from V1 up.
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
    wanted = [(name, iterm) for name, iterm in pins if not landings[(name, pin_name(iterm))]]
    obstacles = Obstacles(set())
    if wanted or orphans:
        near = None
        spots = [box(iterm.getBBox()) for name, iterm in wanted] + [moved(CUT, x, y) for x, y in orphans]
        for spot in spots:
            bbox = grow(spot, 1000)
            near = bbox if near is None else (min(near[0], bbox[0]), min(near[1], bbox[1]),
                                              max(near[2], bbox[2]), max(near[3], bbox[3]))
        obstacles = Obstacles(set(bins(grow(near, BIN))))
        collect_obstacles(block, obstacles, touched, patches)
        for (x, y), name in a0_vias.items():
            if (x, y) in orphans:
                continue
            for layer, pad in (("M1", M1_PAD), ("V1", CUT), ("M2", M2_PAD)):
                obstacles.add(layer, name, moved(pad, x, y))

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
        obstacles.add("M1", owner, moved(M1_PAD, x, y))
        obstacles.add("V1", owner, moved(CUT, x, y))
        obstacles.add("M2", owner, (min(x, best[1]) - 9, y - 9, max(x, best[1]) + 9, y + 9))
        log("VIA12 at (%d, %d) of %s stays on %s with an M2 stub to x %d" % (x, y, name, pin_name(iterm),
                                                                           best[1]))

    grid_y = block.findTrackGrid(dbtech.findLayer("M2"))
    grid_up = block.findTrackGrid(dbtech.findLayer("M3"))
    # Only a spare output that A0 left without a pad gets here, and its new VIA12 counts as a change of M1.
    for name, iterm in wanted:
        best = best_site(name, iterm, obstacles, grid_y, grid_up)
        if best is None:
            raise Failure("no place for a VIA12 inside the M1 of %s" % pin_name(iterm))
        x, y = best[1][:2]
        landings[(name, pin_name(iterm))] = [(x, y)]
        for layer, pad in (("M1", M1_PAD), ("V1", CUT), ("M2", M2_PAD)):
            obstacles.add(layer, name, moved(pad, x, y))
        log("new VIA12 at (%d, %d) on %s of %s, %d nm clear along its track, since A0 has none there" % (
            x, y, pin_name(iterm), name, best[0][2]))

    return landings, stubs, region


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
    detailed_route(design, os.path.join(REPORTS, "eco_route_drc.rpt"))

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
    detailed_route(design, os.path.join(REPORTS, "eco_route_pads_drc.rpt"))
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
    # The pad net of a spare output that the patch takes over is left with no pin, and goes.
    for name in sorted(touched):
        net = target_block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        if not net.getITerms() and not net.getBTerms():
            net.setDoNotTouch(False)
            odb.dbNet.destroy(net)
            touched.discard(name)
            log("%s has no pin left and is removed" % name)
            continue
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
