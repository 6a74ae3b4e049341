# The clock trunk's M6 and M7 wires at the layer's default width, on the routed layout, with every centre line,
# via and other wire kept. The detailed router spaces other nets from the trunk's 0.16 um wires as from
# minimum-width ones: on top_r16 it left 76 neighbours on M6 0.032 um from them, where the LEF's spacing table asks
# 0.072 um next to any wire wider than 0.032 um, which sign-off's routing check found and the router's own report
# did not. The extraction reads every width of these layers at the minimum width's resistance (12 ohm per um), so
# the narrower wire costs no resistance there, and a neighbour one track off then stands 0.096 um clear. The trunk
# nets keep their rule, whose spacing global routing still reserves.
#   openroad -python -exit flow/bzd_top/trunk_taper.py   (TAPER_ODB, TAPER_DEF, TAPER_OUT, TAPER_RULE, TAPER_LAYERS)
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from spare_pads import read_routes  # noqa: E402
from eco_wires import Failure, replay  # noqa: E402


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
        changed += count
        print("trunk taper: %s, %d of %d paths to the default width" % (name, count, len(statements)))
    odb.write_db(database, os.environ["TAPER_OUT"])
    print("trunk taper: %d nets, %d paths on %s at the default width" % (len(nets), changed,
                                                                        " ".join(sorted(layers))))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("TAPER FAIL: %s" % error, flush=True)
        sys.exit(1)
