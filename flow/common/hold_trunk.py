# The clock trunk held as special wiring for route_fix_route.tcl's detailed route, and drawn again after it.
# HOLD_MODE=hold: each net under the trunk's rule gains, as special wires, the shapes of its own wire (its segments
# and each via's metal and cut boxes), loses its global-route guides (the router reads a guide of a net whose pins it
# does not route as a fault, DRT-0218), and is marked special. The detailed router reads a special net's shapes as
# fixed, routes none of its pins and does not check its connectivity, so it can neither move nor break the trunk: on
# top_r17 an ECO route that saw the trunk as an ordinary net rerouted part of clock_trunk_west_net for two M6
# minimum-area violations and left it open (DRT-0206).
# HOLD_MODE=restore: the router drops a special net's own wire when it writes its result, so each held net loses its
# special wires and gets its wiring again, statement by statement, from HOLD_DEF, the DEF written with the held
# database's source. Every trunk net must then join all its pins.
# In both modes the held nets' cell pins lose their preferred access points: the router replaces the database's
# access points when it writes, and leaves a held pin pointing at a stale one. On top_r17 that stale point stopped
# sign-off's routing check and the next detailed route at clock_trunk_spine_1/A (DRT-1011); a pin without one gets
# its access from the router's own pin access.
#   openroad -python -exit flow/common/hold_trunk.py   (HOLD_MODE, HOLD_ODB in, HOLD_OUT out, HOLD_DEF, HOLD_RULE)
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
from spare_pads import read_routes, wire_shapes  # noqa: E402
from eco_wires import Failure, opens, replay  # noqa: E402


def clear_access(nets):
    cleared = 0
    for net in nets:
        for iterm in net.getITerms():
            if not iterm.getInst().getMaster().isBlock() and iterm.getPrefAccessPoints():
                iterm.clearPrefAccessPoints()
                cleared += 1
    return cleared


def hold(block, tech, nets):
    boxes = 0
    held = []
    for net in nets:
        # A trunk net whose own wiring leaves a pin open is not held: it loses its wire, keeps its guides and is routed
        # again under its rule (on top_r17 the repair round left clock_trunk_west/Y off clock_trunk_west_net, which
        # sign-off's LVS found and the router did not report).
        if net.getWire() is not None and not net.isSpecial() and opens(net):
            print("hold trunk: %s leaves %s open, and is routed again" % (net.getName(), " ".join(opens(net))))
            odb.dbWire.destroy(net.getWire())
            continue
        held.append(net)
    for net in held:
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSWires():
            raise Failure("%s is not a routed net with a wire only" % net.getName())
        shapes, vias = wire_shapes(wire)
        swire = odb.dbSWire.create(net, "FIXED")
        for layer_name, (x1, y1, x2, y2) in shapes:
            odb.dbSBox.create(swire, tech.findLayer(layer_name), x1, y1, x2, y2, "STRIPE")
            boxes += 1
        net.clearGuides()
        net.setSpecial()
    cleared = clear_access(held)
    print("hold trunk: %d nets held as special wiring, %d boxes, %d pins without access points" % (len(held), boxes,
                                                                                             cleared))


def restore(block, nets):
    routes = read_routes(os.environ["HOLD_DEF"], {net.getName() for net in nets})
    restored = 0
    for net in nets:
        name = net.getName()
        if not net.isSpecial():
            # a net that was routed again
            if net.getWire() is None or opens(net):
                raise Failure("%s, routed again, is not joined" % name)
            continue
        if name not in routes:
            raise Failure("%s is a held net without wiring in %s" % (name, os.environ["HOLD_DEF"]))
        for swire in list(net.getSWires()):
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        replay(block, net, routes[name], [], block, allow_via12=True)
        if opens(net):
            raise Failure("%s leaves %s open" % (name, " ".join(opens(net))))
        restored += 1
    cleared = clear_access([net for net in nets])
    for net in nets:
        for iterm in net.getITerms():
            if not iterm.getInst().getMaster().isBlock() and iterm.getPrefAccessPoints():
                raise Failure("%s/%s keeps an access point" % (iterm.getInst().getName(), iterm.getMTerm().getName()))
    print("hold trunk: %d nets on their own wiring again, every trunk net joined, %d pins without access points"
          % (restored, cleared))


def main():
    mode = os.environ.get("HOLD_MODE", "hold")
    rule_name = os.environ.get("HOLD_RULE", "clock_trunk")
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["HOLD_ODB"])
    block = database.getChip().getBlock()
    nets = [net for net in block.getNets()
            if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == rule_name]
    if not nets:
        raise Failure("no net carries the rule %s" % rule_name)
    if mode == "hold":
        hold(block, database.getTech(), nets)
    elif mode == "restore":
        restore(block, nets)
    else:
        raise Failure("unknown HOLD_MODE %s" % mode)
    odb.write_db(database, os.environ["HOLD_OUT"])


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("HOLD FAIL: %s" % error, flush=True)
        sys.exit(1)
