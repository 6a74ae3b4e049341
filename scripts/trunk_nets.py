#!/usr/bin/env python3
"""Report of the clock trunk's routed nets: wire length by layer and vias from the routed DEF, and total
capacitance and the sum of the resistors from the extraction (SPEF) of the same layout.

    python3 scripts/trunk_nets.py --def 6_final.def --spef 6_final.spef [--rule clock_trunk]

A net is a trunk net when its DEF entry names the non-default rule. The sum of the resistors is the whole tree's,
not the resistance from the driver to one pin. The report fails if no net carries the rule, if a trunk net has no
routed wire or no entry in the SPEF, or if a routing statement cannot be read.
"""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, rule):
    units = None
    nets = {}
    in_nets = False
    lines = []

    # a whole net entry: its header up to the first routing statement, then the statements
    def finish(entry_lines):
        text = " ".join(entry_lines)
        header, _, routes = text.partition("+ ROUTED")
        if ("NONDEFAULTRULE %s" % rule) not in header:
            return
        name = header.split()[1]
        entry = nets[name] = {"length": defaultdict(float), "vias": 0}
        # options after the routing (+ USE and the like) end the statements
        routes = re.split(r"\s\+\s", routes)[0]
        for statement in routes.split(" NEW "):
            read_route(entry, statement)

    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                if text.startswith("- "):
                    lines = [text]
                elif lines:
                    lines.append(text)
                if lines and text.endswith(";"):
                    finish(lines)
                    lines = []
    if units is None:
        raise SystemExit("trunk nets: no UNITS DISTANCE MICRONS in %s" % path)
    for entry in nets.values():
        for layer in entry["length"]:
            entry["length"][layer] /= units
    return nets


def read_route(entry, body):
    body = body.strip().rstrip(";").strip()
    if not body:
        return
    fields = body.split()
    layer = fields[0]
    points = POINT.findall(body)
    if not points:
        raise SystemExit("trunk nets: cannot read the routing statement '%s'" % body)
    rest = body[body.rfind(")") + 1:].split()
    if rest:
        # a via after the last point
        entry["vias"] += 1
    if len(points) < 2:
        return
    x, y = float(points[0][0]), float(points[0][1])
    for px, py in points[1:]:
        nx = x if px == "*" else float(px)
        ny = y if py == "*" else float(py)
        entry["length"][layer] += abs(nx - x) + abs(ny - y)
        x, y = nx, ny


def read_spef(path, wanted):
    names = {}
    found = {}
    c_unit = r_unit = None
    current = None
    section = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, cap = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    found[current] = [float(cap), 0.0]
                section = None
            elif line.startswith("*END"):
                current = None
            elif current:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*"):
                    section = None
                elif section == "res":
                    fields = line.split()
                    if len(fields) >= 4:
                        found[current][1] += float(fields[3])
    if c_unit is None or r_unit is None:
        raise SystemExit("trunk nets: no C_UNIT or R_UNIT in %s" % path)
    return {name: (cap * c_unit, res * r_unit) for name, (cap, res) in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rule", default="clock_trunk")
    options = parser.parse_args()
    nets = read_def(options.def_path, options.rule)
    if not nets:
        print("FAIL trunk_nets no net carries the rule %s" % options.rule)
        return 1
    extracted = read_spef(options.spef, set(nets))
    status = 0
    layers = sorted({layer for entry in nets.values() for layer in entry["length"]},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    print("%-26s %s %6s %9s %9s" % ("net", " ".join("%7s" % layer for layer in layers), "vias", "C (fF)",
                                     "R sum (ohm)"))
    for name in sorted(nets):
        entry = nets[name]
        if not entry["length"]:
            print("FAIL trunk_nets %s has no routed wire" % name)
            status = 1
            continue
        if name not in extracted:
            print("FAIL trunk_nets %s has no entry in %s" % (name, options.spef))
            status = 1
            continue
        cap, res = extracted[name]
        print("%-26s %s %6d %9.2f %9.1f" % (name, " ".join("%7.1f" % entry["length"].get(layer, 0.0)
                                                            for layer in layers), entry["vias"], cap, res))
    total = sum(sum(entry["length"].values()) for entry in nets.values())
    print("%s trunk_nets %d nets, %.1f um of wire" % ("PASS" if status == 0 else "FAIL", len(nets), total))
    return status


if __name__ == "__main__":
    sys.exit(main())
