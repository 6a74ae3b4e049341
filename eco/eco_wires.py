import json
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from spare_pads import (BIN, CUT, FOLLOW, M1_PAD, M2_PAD, SHORTEST, Obstacles, best_site, bins, box,
                        collect_obstacles, follow_pad, grow, inside, m2_breaks, m2_clearance, m2_conflict, m2_near,
                        moved, overlaps, pin_name, pin_rects, read_patches, read_routes, signal_pins, track_run,
                        via_boxes, wire_shapes)

RESULTS = os.environ.get("RESULTS_DIR", ".")
REPORTS = os.environ.get("REPORTS_DIR", ".")
PATCHED = os.path.join(RESULTS, "6_0_eco.odb")
TOUCHED = os.path.join(RESULTS, "eco_touched.txt")
OUTPUT = os.path.join(RESULTS, "6_1_fill.odb")
SCRATCH = os.path.join(RESULTS, "6_0_eco_scratch.odb")
STATE = os.path.join(RESULTS, "eco_landings.json")
EXTRA = os.path.join(RESULTS, "eco_extra_nets.txt")
THREADS = int(os.environ.get("NUM_CORES", "3"))
MIN_LAYER = os.environ.get("MIN_ROUTING_LAYER", "M2")
MAX_LAYER = os.environ.get("MAX_ROUTING_LAYER", "M5")
ROUTED_LAYERS = ["M%d" % number for number in range(int(MIN_LAYER[1:]), int(MAX_LAYER[1:]) + 1)]

# held wiring beyond this margin around the touched pins is left out of the scratch session
REACH = 20000


class Failure(Exception):
    pass


# A held net that the routed wiring overlaps: the route stage is run again with it among the touched nets.
class Reroute(Exception):
    pass


# A kept VIA12 whose pad breaks a rule against the wiring of held nets: those nets are routed again as well.
class PadBlocked(Exception):
    def __init__(self, nets, where):
        super().__init__("pads blocked at %s by %s" % (where, ", ".join(sorted(nets))))
        self.nets = nets
        self.where = where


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

    return landings, stubs, region, a0_vias


# The M2 pad of each kept VIA12, drawn as the landing terminal so that the router keeps every other net clear of it.
# A pad is the via's enclosure, or where that breaks a rule against the held wiring, the stretch of A0's M2 along the
# track that keeps them all (follow_pad). Pads of different nets never meet: where one would, the plan has parted two
# vias that no pad can keep apart, and the stage fails before routing.
def plan_pads(block, touched, landings, stubs, patches, a0_vias):
    points = {(x, y): name for name in touched for x, y in landed(landings, name)}
    keep = set()
    for x, y in points:
        keep.update(bins(grow(moved(M2_PAD, x, y), FOLLOW + BIN)))
    held = Obstacles(keep)
    collect_obstacles(block, held, touched, patches)
    pads = Obstacles(keep)
    for (x, y), name in points.items():
        pads.add("M2", name, moved(M2_PAD, x, y))
    for (x, y), (owner, end) in stubs.items():
        pads.add("M2", owner, (min(x + M2_PAD[0], end - 9), y - 9, max(x + M2_PAD[2], end + 9), y + 9))

    a0_m2 = {}
    for name in set(a0_vias.values()):
        wire = block.findNet(name).getWire()
        a0_m2[name] = [shape for layer, shape in wire_shapes(wire)[0] + patches.get(name, []) if layer == "M2"]
    spans = {}
    failed = []
    for (x, y), name in sorted(points.items()):
        bare = moved(M2_PAD, x, y)
        run = track_run(a0_m2[a0_vias[(x, y)]], x, y) if (x, y) in a0_vias else (bare[0], bare[2])
        pads.remove("M2", name, bare)
        span = follow_pad(name, x, y, run, held, pads)
        if span is None:
            failed.append((name, x, y))
            span = (bare[0], bare[2])
        elif span[1] - span[0] > SHORTEST:
            log("pad of %s at (%d, %d) runs from x %d to %d, A0's M2 from %d to %d" % (name, x, y, span[0], span[1],
                                                                                   run[0], run[1]))
        pads.add("M2", name, (span[0], bare[1], span[1], bare[3]))
        spans[(x, y)] = span

    for (x, y), name in sorted(points.items()):
        pad = (spans[(x, y)][0], y + M2_PAD[1], spans[(x, y)][1], y + M2_PAD[3])
        for owner, other, rule, distance in sorted(m2_breaks(name, pad, m2_near(pads, grow(pad, 60)))):
            failed.append((name, x, y))
            log("pad of %s at (%d, %d) breaks the %s rule against the pad of %s at %s" % (name, x, y, rule, owner,
                                                                                     other))
    if failed:
        # the signal nets whose M2 stands within reach of a failed pad along its track, if any may be routed again
        blockers = set()
        for name, x, y in set(failed):
            area = (x - FOLLOW - 60, y - 60, x + FOLLOW + 60, y + 60)
            for owner, other, cell in m2_near(held, area):
                net = block.findNet(owner) if not cell else None
                if owner != name and net is not None and not net.isSpecial() and net.getWire() is not None \
                        and net.getSigType() not in ("CLOCK", "POWER", "GROUND") and other[1] < y + 40 \
                        and other[3] > y - 40:
                    blockers.add(owner)
        where = ", ".join("%s at (%d, %d)" % item for item in sorted(set(failed)))
        if blockers:
            raise PadBlocked(blockers, where)
        raise Failure("no legal M2 pad for %s" % where)
    log("%d pads, %d of them longer than the minimum area asks" % (
        len(spans), sum(1 for span in spans.values() if span[1] - span[0] > SHORTEST)))
    return spans

# The scratch session holds every other net near the change as fixed wiring, with no pins, and gives each touched net
# a terminal on M2 in the shape of each of its VIA12s' pads. The router then accesses no M1 pin at all, so it neither
# stops on pin access of an untouched net nor draws a VIA12 of its own, and it keeps every other net clear of the pads
# from the start. Special wiring would not do: the router checks no corner spacing against it.
def make_scratch(block, touched, landings, orphans, region, routes, pads):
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

    # Landing terminals in the shape of the pads. A detailed routing worker that finds a terminal under a truncated end
    # of its net's wire must hold one of the terminal's access points, or the router stops (DRT-1231). Workers are
    # whole gcells, and a worker that cuts a wire leaves such an end on the gcell line, so a terminal that a line
    # crosses can meet it with every access point on the other side. In one session the router's own iterations rarely
    # do that; a second session over the wiring of the first met it at once. A terminal split at the line lost its
    # access points (DRT-0074), so the crossed ones are only counted.
    m2 = dbtech.findLayer("M2")
    lines = sorted(block.getGCellGrid().getGridX())
    count = 0
    crossed = 0
    for name in sorted(touched):
        for low, y, high in joined(landed(landings, name), pads):
            term = odb.dbBTerm.create(block.findNet(name), "eco_landing_%d" % count)
            term.setSigType("SIGNAL")
            term.setIoType("INOUT")
            pin_shape = odb.dbBPin.create(term)
            odb.dbBox.create(pin_shape, m2, low, y + M2_PAD[1], high, y + M2_PAD[3])
            pin_shape.setPlacementStatus("FIRM")
            crossed += any(low <= line <= high for line in lines)
            count += 1

    # kept A0 vias with their stubs
    for (x, y), (owner, end) in orphans.items():
        replay(block, block.findNet(owner), [["M2", "(", str(x), str(y), ")", "(", str(end), "*", ")"]], [(x, y)],
               block, "FIXED")
    log("scratch: %d nets held, %d landing terminals, %d of them across a gcell line" % (held, count, crossed))
    return lines


# The pads of one net, those that overlap along a track joined into one: the global router stops on two terminals
# at one place (GRT-0080).
def joined(points, pads):
    spans = sorted((y, pads[(x, y)][0], pads[(x, y)][1]) for x, y in points)
    found = []
    for y, low, high in spans:
        if found and found[-1][1] == y and low <= found[-1][2]:
            found[-1][2] = max(found[-1][2], high)
        else:
            found.append([low, y, high])
    return [tuple(span) for span in found]


# A net of a non-default rule (the clock trunk) draws each path at its rule's width, but for a path marked TAPER,
# which takes the layer's default width, or TAPERRULE, which names another rule.
def replay(block, net, routes, points, via_source, kind="ROUTED", allow_via12=False):
    dbtech = block.getTech()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    net_rule = net.getNonDefaultRule()
    for statement in routes:
        layer = dbtech.findLayer(statement[0])
        rule = net_rule
        index = 1
        if len(statement) > 1 and statement[1] == "TAPER":
            rule = None
            index = 2
        elif len(statement) > 2 and statement[1] == "TAPERRULE":
            rule = block.findNonDefaultRule(statement[2]) or dbtech.findNonDefaultRule(statement[2])
            if rule is None:
                raise Failure("unknown rule %s in the wiring of %s" % (statement[2], net.getName()))
            index = 3
        layer_rule = rule.getLayerRule(layer) if rule is not None else None
        if rule is not None and layer_rule is None:
            raise Failure("the rule %s of %s has no width on %s" % (rule.getName(), net.getName(), statement[0]))
        if layer_rule is not None:
            encoder.newPath(layer, kind, layer_rule)
        else:
            encoder.newPath(layer, kind)
        last = None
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
            elif word == "VIA12" and kind == "ROUTED" and not allow_via12:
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


# Spare inputs that a revision cannot move to another net alone, for base_dump.tcl, one "instance pin partner" a line.
# Two VIA12s of one tie wire whose enclosures break an M2 rule once on different nets (end of line, corner spacing)
# hold each other: the partner is the other via's pin. A via whose pad cannot follow the tie wire legally, with the
# other vias of the wire parted from it, holds on its own (partner "pad").
def spare_holds(design):
    design.readDb(os.environ["ECO_BASE_ODB"])
    block = design.getBlock()
    output = os.environ["ECO_HOLDS"]
    odb.write_def(block, output + ".def")
    patches = read_patches(read_routes(output + ".def", None), block)
    os.remove(output + ".def")

    ties = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("TIE"):
            for iterm in signal_pins(inst):
                if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getWire() is not None:
                    ties[iterm.getNet().getName()] = iterm.getNet()
    vias = {}
    keep = set()
    for name, net in ties.items():
        points = [(x, y) for via, x, y in wire_shapes(net.getWire())[1] if via == "VIA12"]
        vias[name] = {}
        for iterm in signal_pins(net):
            for x, y in points:
                if any(overlaps(moved(CUT, x, y), rect) for rect in pin_rects(iterm, "M1")):
                    vias[name][(x, y)] = iterm
                    keep.update(bins(grow(moved(M2_PAD, x, y), FOLLOW + BIN)))
    held = Obstacles(keep)
    collect_obstacles(block, held, set(), patches)

    holds = set()
    for name, points in sorted(vias.items()):
        run_shapes = [shape for layer, shape in wire_shapes(ties[name].getWire())[0] + patches.get(name, [])
                      if layer == "M2"]
        for (x, y), iterm in sorted(points.items()):
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("TIE") or not iterm.isInputSignal():
                continue
            bare = moved(M2_PAD, x, y)
            parted = Obstacles()
            for (other_x, other_y), other in points.items():
                if pin_name(other) == pin_name(iterm) or abs(other_x - x) > 2 * FOLLOW or abs(other_y - y) > 2 * FOLLOW:
                    continue
                pad = moved(M2_PAD, other_x, other_y)
                parted.add("M2", pin_name(other), pad)
                if m2_conflict(bare, pad) is not None:
                    holds.add((inst.getName(), iterm.getMTerm().getName(), pin_name(other)))
            if follow_pad(name, x, y, track_run(run_shapes, x, y), held, parted) is None:
                holds.add((inst.getName(), iterm.getMTerm().getName(), "pad"))
    with open(output, "w") as handle:
        for hold in sorted(holds):
            handle.write("%s %s %s\n" % hold)
    log("%d spare inputs on %d tie wires, %d held (%s)" % (
        sum(len(points) for points in vias.values()), len(vias), len(holds), output))


def main():
    tech = openroad.Tech()
    design = openroad.Design(tech)
    stage = os.environ.get("ECO_STAGE", "route")
    if stage == "route":
        route(design)
    elif stage == "holds":
        spare_holds(design)
    else:
        splice(design)


# Held wiring that the routed nets overlap on one layer. The router left such a short on the lane at commit 5ba646d
# and reported no violation, so the routed wiring is checked here before it is spliced.
def held_shorts(block, touched):
    routed = []
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            routed += [(layer, shape, name) for layer, shape in wire_shapes(net.getWire())[0]]
    if not routed:
        return set()
    area = (min(shape[0] for _, shape, _ in routed), min(shape[1] for _, shape, _ in routed),
            max(shape[2] for _, shape, _ in routed), max(shape[3] for _, shape, _ in routed))
    found = {}
    for net in block.getNets():
        name = net.getName()
        if name in touched or net.isSpecial() or net.getWire() is None:
            continue
        for layer, shape in wire_shapes(net.getWire())[0]:
            if not overlaps(grow(shape, 1), area):
                continue
            for other_layer, other, owner in routed:
                if layer == other_layer and overlaps(grow(shape, 1), other) and name not in found:
                    found[name] = (owner, layer, shape)
    for name, (owner, layer, shape) in sorted(found.items()):
        log("%s of %s overlaps held %s at %s" % (layer, owner, name, shape))
    return set(found)


def route(design):
    with open(TOUCHED) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    if os.path.isfile(EXTRA):
        with open(EXTRA) as handle:
            extra = {line.strip() for line in handle if line.strip()}
        log("routed again with %s" % ", ".join(sorted(extra)))
        touched |= extra
    design.readDb(PATCHED)
    block = design.getBlock()
    touched = {name for name in touched if block.findNet(name) is not None}
    patched_def = os.path.join(RESULTS, "6_0_eco.def")
    odb.write_def(block, patched_def)
    all_routes = read_routes(patched_def, None)
    patches = read_patches(all_routes, block)
    log("%d patch rectangles on %d nets" % (sum(len(value) for value in patches.values()), len(patches)))
    # A pad that no rule allows against a held net's M2 takes that net into the routing, a few times at most.
    for attempt in range(4):
        landings, orphans, region, a0_vias = plan_landings(block, touched, patches)
        try:
            pads = plan_pads(block, touched, landings, orphans, patches, a0_vias)
            break
        except PadBlocked as blocked:
            if attempt == 3:
                raise Failure("no legal M2 pad for %s after %d nets were added" % (blocked.where, attempt))
            log("no legal M2 pad for %s: %s routed again as well" % (blocked.where, ", ".join(sorted(blocked.nets))))
            touched |= blocked.nets
    for (name, pin), points in sorted(landings.items()):
        log("%s %s lands on %s" % (name, pin, " ".join(str(point) for point in points)))
    state = {"touched": sorted(touched), "landed": {name: landed(landings, name) for name in touched},
             "orphans": [[x, y, owner, end] for (x, y), (owner, end) in sorted(orphans.items())],
             "pads": [[x, y, low, high] for (x, y), (low, high) in sorted(pads.items())]}
    with open(STATE, "w") as handle:
        json.dump(state, handle, indent=1)

    # scratch session
    lines = make_scratch(block, touched, landings, orphans, region, all_routes, pads)
    design.evalTclString("set_thread_count %d" % THREADS)
    design.evalTclString("set_global_routing_layer_adjustment %s-%s 0.25" % (MIN_LAYER, MAX_LAYER))
    design.evalTclString("set_routing_layers -signal %s-%s" % (MIN_LAYER, MAX_LAYER))
    design.evalTclString("global_route -congestion_report_file %s/congestion_eco.rpt -verbose" % REPORTS)
    grid = block.getGCellGrid()
    if sorted(grid.getGridX()) != lines:
        raise Failure("global routing moved the gcell grid that the landing terminals keep off")
    detailed_route(design, os.path.join(REPORTS, "eco_route_drc.rpt"))
    shorted = held_shorts(block, touched)
    if shorted:
        with open(EXTRA, "a") as handle:
            for name in sorted(shorted):
                handle.write(name + "\n")
        raise Reroute("the routed wiring overlaps %d held nets" % len(shorted))
    log("routed wiring overlaps no held net")
    design.writeDb(SCRATCH)


# The routed wiring of the touched nets, with the pads and the kept VIA12s, replaces theirs in the patched database.
def splice(design):
    with open(STATE) as handle:
        state = json.load(handle)
    touched = set(state["touched"])
    design.readDb(SCRATCH)
    block = design.getBlock()
    scratch_def = os.path.join(RESULTS, "6_0_eco_scratch.def")
    odb.write_def(block, scratch_def)
    routes = read_routes(scratch_def, touched)

    pads = {(x, y): (low, high) for x, y, low, high in state["pads"]}
    for name in sorted(touched):
        for x, y in state["landed"][name]:
            low, high = pads[(x, y)]
            routes.setdefault(name, []).append(["M2", "(", str(low + 9), str(y), ")", "(", str(high - 9), "*", ")"])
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
    except Reroute as error:
        print("ECO REROUTE: %s" % error, flush=True)
        sys.exit(3)
    except Failure as error:
        print("ECO FAIL: %s" % error, flush=True)
        sys.exit(1)
