# Routed V1 cuts kept clear of the V1 cuts that cell pins carry themselves, on a routed layout, as a scripted ECO.
# Some ASAP7 pins hold their own V1 and M2 (the CLK pin of ICGx5p33DC, say), and the detailed router does not space
# its own VIA12 on such a pin from the pin's cut: on lane_r8 it put one on u_front.u_huffman/u_current_gate.u_icg/CLK
# 18 nm corner to corner from the pin's V1, where the deck's V1.S.2 asks 23 nm, which sign-off's DRC found at the
# top in two of the six lanes that it sampled there. Each routed VIA12 whose cut comes nearer than V1_CLEAR nm corner
# to corner to a V1 of a pin that it lands on slides along the M2 wire that ends on it, away from that cut, by
# V1_STEP nm, while its cut stays on the pin's M1; a via that cannot slide so fails the stage. The net's wire is
# written again from its DEF statements, every other wire is kept, and the net must still join its pins.
#   openroad -python -exit flow/common/v1_clear.py   (V1_ODB, V1_DEF in, V1_OUT out, V1_CLEAR 23, V1_STEP 18)
# v1_write_def.tcl then writes the DEF from which the GDS is streamed.
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
from spare_pads import read_routes, wire_shapes  # noqa: E402
from eco_wires import Failure, opens, replay  # noqa: E402

HALF = 9  # half of a V1 cut, in database units (nm)


def corner_gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx <= 0 or dy <= 0:
        return None  # side by side or overlapping in one axis: the projection rules, which the router keeps
    return math.hypot(dx, dy)


def near_cuts(net, x, y, clear):
    cut = (x - HALF, y - HALF, x + HALF, y + HALF)
    found = []
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getName() != "V1":
                continue
            other = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            gap = corner_gap(cut, other)
            if gap is not None and gap < clear:
                found.append((iterm, other, gap))
    return found


def on_m1(net, x, y):
    cut = (x - HALF, y - HALF, x + HALF, y + HALF)
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getName() == "M1" and rect.xMin() <= cut[0] and cut[2] <= rect.xMax() and \
                    rect.yMin() <= cut[1] and cut[1] <= rect.yMax():
                return True
    return False


def slide(statements, x, y, new_x):
    via_moved = m2_moved = 0
    for statement in statements:
        words = statement
        if words[0] == "M1" and words[1:5] == ["(", str(x), str(y), ")"] and words[5:] == ["VIA12"]:
            words[2] = str(new_x)
            via_moved += 1
        elif words[0] == "M2" and len(words) == 9 and words[1] == "(" and words[4] == ")" and words[5] == "(" and \
                words[8] == ")" and words[7] == "*" and words[3] == str(y):
            # a horizontal M2 wire, "M2 ( a y ) ( b * )", one of whose ends is the via
            if words[6] == str(x):
                words[6] = str(new_x)
                m2_moved += 1
            elif words[2] == str(x):
                words[2] = str(new_x)
                m2_moved += 1
    return via_moved == 1 and m2_moved == 1


def main():
    clear = float(os.environ.get("V1_CLEAR", "23"))
    step = int(os.environ.get("V1_STEP", "18"))
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["V1_ODB"])
    block = database.getChip().getBlock()
    moves = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for via, x, y in wire_shapes(net.getWire())[1]:
            if via != "VIA12":
                continue
            for iterm, other, gap in near_cuts(net, x, y, clear):
                direction = 1 if (other[0] + other[2]) / 2 < x else -1
                moves.setdefault(net.getName(), []).append((x, y, x + direction * step, iterm, gap))
    if moves:
        routes = read_routes(os.environ["V1_DEF"], set(moves))
    for name, items in moves.items():
        net = block.findNet(name)
        statements = routes[name]
        for x, y, new_x, iterm, gap in items:
            pin = "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())
            if not slide(statements, x, y, new_x):
                raise Failure("the VIA12 of %s at (%d %d) on %s is not at the end of one horizontal M2 wire" % (
                    name, x, y, pin))
            if not on_m1(net, new_x, y) or near_cuts(net, new_x, y, clear):
                raise Failure("the VIA12 of %s at (%d %d) on %s finds no clear place at x %d" % (name, x, y, pin,
                                                                                              new_x))
            print("v1 clear: %s, VIA12 at (%d %d) %.1f nm from the V1 of %s, moved to x %d" % (name, x, y, gap, pin,
                                                                                            new_x))
        odb.dbWire.destroy(net.getWire())
        replay(block, net, statements, [], block, allow_via12=True)
        if opens(net):
            raise Failure("%s leaves %s open after the move" % (name, " ".join(opens(net))))
    odb.write_db(database, os.environ["V1_OUT"])
    print("v1 clear: %d vias moved on %d nets" % (sum(len(items) for items in moves.values()), len(moves)))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("V1 CLEAR FAIL: %s" % error, flush=True)
        sys.exit(1)
