# The clock trunk held as special wiring for route_fix_route.tcl's detailed route. Each net under the trunk's rule
# keeps its own wire and gains, as special wires, the same shapes (its segments and each via's metal and cut boxes),
# and is marked special: the detailed router reads a special net's shapes as fixed, routes none of its pins and does
# not check its connectivity, so it can neither move nor break the trunk. On top_r17 an ECO route without this
# rerouted part of clock_trunk_west_net for two M6 minimum-area violations and left it open (DRT-0206).
# route_fix_route.tcl takes the special wires off again after the route.
#   openroad -python -exit flow/common/hold_trunk.py   (HOLD_ODB in, HOLD_OUT out, HOLD_RULE, default clock_trunk)
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_pads import wire_shapes  # noqa: E402


def main():
    rule_name = os.environ.get("HOLD_RULE", "clock_trunk")
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["HOLD_ODB"])
    block = database.getChip().getBlock()
    tech = database.getTech()
    nets = [net for net in block.getNets()
            if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == rule_name]
    if not nets:
        raise SystemExit("hold trunk: no net carries the rule %s" % rule_name)
    boxes = 0
    for net in nets:
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSWires():
            raise SystemExit("hold trunk: %s is not a routed net with a wire only" % net.getName())
        shapes, vias = wire_shapes(wire)
        swire = odb.dbSWire.create(net, "FIXED")
        for layer_name, (x1, y1, x2, y2) in shapes:
            layer = tech.findLayer(layer_name)
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "STRIPE")
            boxes += 1
        net.setSpecial()
    odb.write_db(database, os.environ["HOLD_OUT"])
    print("hold trunk: %d nets held as special wiring, %d boxes" % (len(nets), boxes))


main()
