# The clock trunk's M6 and M7 wires at the layer's default width, on the routed layout, with every centre line,
# via and other wire kept. The detailed router spaces other nets from the trunk's 0.16 um wires as from
# minimum-width ones: on top_r16 it left 76 neighbours on M6 0.032 um from them, where the LEF's spacing table asks
# 0.072 um next to any wire wider than 0.032 um, which sign-off's routing check found and the router's own report
# did not. The extraction reads every width of these layers at the minimum width's resistance (12 ohm per um), so
# the narrower wire costs no resistance there, and a neighbour one track off then stands 0.096 um clear. The trunk
# nets keep their rule, whose spacing global routing still reserves.
# A trunk net that the repair round's detailed route left open takes its wiring from TAPER_REFERENCE_DEF, the DEF
# of the layout that the repair round started from, where the route kept the trunk: on top_r17 that route moved a
# jog of clock_trunk_west_net, dropped an M6 piece, and left clock_trunk_west/Y off the net, which no router
# reported. Its wiring is only taken back where no other net's shape on a layer comes nearer to it than the layer's
# minimum spacing, and the net must then join all its pins.
#   openroad -python -exit flow/bzd_top/trunk_taper.py   (TAPER_ODB, TAPER_DEF, TAPER_OUT, TAPER_RULE, TAPER_LAYERS,
#                                                          TAPER_REFERENCE_DEF)
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from spare_pads import read_routes, wire_shapes  # noqa: E402
from eco_wires import Failure, opens, replay  # noqa: E402


# A statement may change layers through its vias (VIA56 from M5 to M6, say), and its rule holds on all of them, so
# any statement that reaches a tapered layer is tapered whole; below M6 the rule's widths are the defaults.
def reaches(statement, layers):
    if statement[0] in layers:
        return True
    for word in statement:
        match = re.match(r"^VIA(\d)(\d)$", word)
        if match and ("M%s" % match.group(1) in layers or "M%s" % match.group(2) in layers):
            return True
    return False


def taper(statement, layers):
    if not reaches(statement, layers) or (len(statement) > 1 and statement[1] in ("TAPER", "TAPERRULE")):
        return statement, False
    words = [statement[0], "TAPER"]
    index = 1
    while index < len(statement):
        word = statement[index]
        if word == "(":
            close = statement.index(")", index)
            # the extension of a wide wire's end goes with its width
            words += ["("] + statement[index + 1:index + 3] + [")"]
            index = close + 1
        elif word == "RECT":
            raise Failure("a patch on the trunk's %s wiring, which a taper cannot keep" % statement[0])
        else:
            words.append(word)
            index += 1
    return words, True


# whether a RECT patch overlaps another shape of its net on its layer
def patch_touches(net, statement):
    x, y = int(statement[statement.index("(") + 1]), int(statement[statement.index("(") + 2])
    rect = [int(value) for value in statement[statement.index("RECT") + 2:statement.index("RECT") + 6]]
    box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
    for layer, (x1, y1, x2, y2) in wire_shapes(net.getWire())[0]:
        if layer == statement[0] and (x1, y1, x2, y2) != box and x1 <= box[2] and box[0] <= x2 and y1 <= box[3] and \
                box[1] <= y2:
            return True
    return False


# other nets' shapes on a layer nearer than its minimum spacing to the mended net's shapes
def crowding(block, mended):
    tech = block.getTech()
    own = {}
    for net in mended:
        for layer, rect in wire_shapes(net.getWire())[0]:
            own.setdefault(layer, []).append((net.getName(), rect))
    found = []
    for other in block.getNets():
        if other in mended:
            continue
        shapes = list(wire_shapes(other.getWire())[0]) if other.getWire() is not None else []
        for swire in other.getSWires():
            for item in swire.getWires():
                if not item.isVia():
                    shapes.append((item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
        for layer, (x1, y1, x2, y2) in shapes:
            if layer not in own:
                continue
            space = tech.findLayer(layer).getSpacing()
            for name, (a1, b1, a2, b2) in own[layer]:
                if x1 < a2 + space and a1 < x2 + space and y1 < b2 + space and b1 < y2 + space:
                    found.append("%s near %s on %s at (%d %d %d %d)" % (other.getName(), name, layer, x1, y1, x2, y2))
    return found


def main():
    rule_name = os.environ.get("TAPER_RULE", "clock_trunk")
    layers = set(os.environ.get("TAPER_LAYERS", "M6 M7").split())
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["TAPER_ODB"])
    block = database.getChip().getBlock()
    nets = [net for net in block.getNets()
            if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == rule_name]
    if not nets:
        raise Failure("no net carries the rule %s" % rule_name)
    routes = read_routes(os.environ["TAPER_DEF"], {net.getName() for net in nets})
    mended = [net for net in nets if net.getWire() is not None and opens(net)]
    if mended:
        if not os.environ.get("TAPER_REFERENCE_DEF"):
            raise Failure("%s open, and no reference wiring" % " ".join(net.getName() for net in mended))
        reference = read_routes(os.environ["TAPER_REFERENCE_DEF"], {net.getName() for net in mended})
        for net in mended:
            if net.getName() not in reference:
                raise Failure("%s is open and has no wiring in %s" % (net.getName(), os.environ["TAPER_REFERENCE_DEF"]))
            print("trunk taper: %s leaves %s open, and takes its wiring from %s" % (
                net.getName(), " ".join(opens(net)), os.environ["TAPER_REFERENCE_DEF"]))
            routes[net.getName()] = reference[net.getName()]
    changed = 0
    for net in nets:
        name = net.getName()
        if name not in routes or net.getWire() is None:
            raise Failure("%s has no routed wiring" % name)
        statements = []
        count = 0
        for statement in routes[name]:
            new, tapered = taper(statement, layers)
            statements.append(new)
            count += tapered
        odb.dbWire.destroy(net.getWire())
        # A0's own wiring, whose VIA12s at the buffer pins stay
        replay(block, net, statements, [], block, allow_via12=True)
        # A router's patch on a tapered layer that lengthened a wide wire's end stands apart from the narrower wire
        # (top_r17: a 5 nm M6 RECT of clock_trunk_west_net, which broke Min_Width and Min_Area), and goes.
        apart = [statement for statement in statements if statement[0] in layers and "RECT" in statement and
                 not patch_touches(net, statement)]
        if apart:
            statements = [statement for statement in statements if statement not in apart]
            odb.dbWire.destroy(net.getWire())
            replay(block, net, statements, [], block, allow_via12=True)
            print("trunk taper: %s, %d patches on %s apart from the tapered wiring dropped" % (
                name, len(apart), " ".join(sorted(layers))))
        changed += count
        print("trunk taper: %s, %d of %d paths to the default width" % (name, count, len(statements)))
    for net in nets:
        if opens(net):
            raise Failure("%s leaves %s open" % (net.getName(), " ".join(opens(net))))
    if mended:
        crowded = crowding(block, mended)
        if crowded:
            raise Failure("the mended trunk wiring is crowded: %s" % "; ".join(crowded[:20]))
        print("trunk taper: %d mended nets clear of every other net" % len(mended))
    odb.write_db(database, os.environ["TAPER_OUT"])
    print("trunk taper: %d nets, %d paths on %s at the default width" % (len(nets), changed,
                                                                        " ".join(sorted(layers))))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("TAPER FAIL: %s" % error, flush=True)
        sys.exit(1)
