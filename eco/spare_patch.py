#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import ChainMap, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|fakeregfile|bzd_lane)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BLOCKS = ("bzd_lane", "fakeram", "fakeregfile")
HELD = {"scan_en": 0, "test_mode": 0}

# Yosys gates and the spare cells that take them, pins in the gate's order
GATES = {
    "$_NOT_": ("INVx4", ["A"]),
    "$_BUF_": ("BUFx4", ["A"]),
    "$_NAND_": ("NAND2x2", ["A", "B"]),
    "$_NOR_": ("NOR2x2", ["A", "B"]),
    "$_XOR_": ("XOR2x2", ["A", "B"]),
    "$_AOI3_": ("AOI21x1", ["A1", "A2", "B"]),
    "$_OAI3_": ("OAI21x1", ["A1", "A2", "B"]),
    "$_AOI4_": ("AOI22x1", ["A1", "A2", "B1", "B2"]),
    "$_OAI4_": ("OAI22x1", ["A1", "A2", "B1", "B2"]),
}
GATE_PINS = {"$_NOT_": "A", "$_BUF_": "A", "$_NAND_": "AB", "$_NOR_": "AB", "$_XOR_": "AB", "$_AOI3_": "ABC",
             "$_OAI3_": "ABC", "$_AOI4_": "ABCD", "$_OAI4_": "ABCD"}
ABC_NAMES = {"NAND2x2": "NAND", "NOR2x2": "NOR", "XOR2x2": "XOR", "AOI21x1": "AOI3", "OAI21x1": "OAI3",
             "AOI22x1": "AOI4", "OAI22x1": "OAI4"}


class Failure(Exception):
    pass


def kind(cell_type):
    return cell_type.split("_ASAP7")[0]


# names as the revision writes them: the database escapes brackets, and registers carry a suffix of their kind
def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_key(name):
    return plain(name).split("$")[0]


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")")[0].strip().strip('"')
            pins = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", chunk):
                body = re.split(r"\bpin\s*\(", chunk[match.end():match.end() + 1500])[0]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if function and re.search(r"direction\s*:\s*output", body):
                    pins[match.group(1)] = function.group(1)
            functions.setdefault(name, pins)
    return functions


def read_dump(path):
    places = {}
    spares = []
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in ("inst", "spare"):
                places[fields[1]] = (float(fields[3]), float(fields[4]))
            if fields[0] == "spare" and fields[5] == "1" and not fields[2].startswith("TIE"):
                spares.append({"name": fields[1], "kind": kind(fields[2]), "x": float(fields[3]),
                               "y": float(fields[4]), "clock": fields[6]})
            elif fields[0] == "port":
                ports[fields[1]] = (float(fields[3]), float(fields[4]))
    return places, spares, ports


class Netlist:
    def __init__(self, path, top, functions, width):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.mask = (1 << width) - 1
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index + port.get("offset", 0))
                self.port_of[bit] = label
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.registers = {register_key(name): name for name, cell in self.cells.items()
                          if REGISTER.match(cell["type"])}
        self._order = None

    def is_state(self, name):
        return SEQUENTIAL.match(self.cells[name]["type"]) is not None

    def outputs(self, name):
        cell = self.cells[name]
        return [(pin, bits) for pin, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(pin) == "output"]

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, bits) for pin, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(pin) == "input"]

    def sinks(self):
        points = {}
        for name, cell in self.cells.items():
            cell_type = cell["type"]
            if REGISTER.match(cell_type) and "D" in cell["connections"]:
                points[("reg", register_key(name))] = cell["connections"]["D"][0]
            elif cell_type.startswith("ICG"):
                points[("gate", register_key(name))] = cell["connections"]["ENA"][0]
            elif cell_type.startswith(BLOCKS):
                for pin, bits in self.inputs(name):
                    if pin not in ("clk", "CLK", "clk0", "clk1"):
                        for index, bit in enumerate(bits):
                            points[("block", plain(name), pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("port", name, index)] = bit
        return points

    def order(self):
        if self._order is not None:
            return self._order
        pending = {}
        ready = []
        for name in self.cells:
            if self.is_state(name) or not self.outputs(name):
                continue
            count = 0
            for pin, bits in self.inputs(name):
                for bit in bits:
                    source = self.driver.get(bit)
                    if isinstance(bit, int) and source and source[0] != "port" and not self.is_state(source[0]):
                        count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for pin, bits in self.outputs(name):
                for bit in bits:
                    for load, _ in self.loads.get(bit, []):
                        if load in pending:
                            pending[load] -= 1
                            if pending[load] == 0:
                                ready.append(load)
        if len(order) != len(pending):
            raise Failure("a combinational loop among %d cells" % (len(pending) - len(order)))
        self._order = order
        return order

    def simulate(self, sources):
        value = {"0": 0, "1": self.mask, "x": 0, "z": 0}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    value[bit] = sources(("port", name, index))
        for name in self.cells:
            if not self.is_state(name):
                continue
            cell_type = self.cells[name]["type"]
            for pin, bits in self.outputs(name):
                for index, bit in enumerate(bits):
                    if REGISTER.match(cell_type):
                        state = sources(("reg", register_key(name)))
                        value[bit] = state ^ self.mask if pin == "QN" else state
                    else:
                        value[bit] = sources(("out", plain(name), pin, index))
        for name in self.order():
            self.evaluate(name, value)
        return value

    def evaluate(self, name, value, forced=None):
        cell = self.cells[name]
        pins = self.functions.get(cell["type"])
        if pins is None:
            raise Failure("no Liberty function for %s" % cell["type"])
        inputs = {pin: value.get(bits[0], 0) for pin, bits in self.inputs(name)}
        for pin, function in pins.items():
            if pin not in cell["connections"]:
                continue
            bit = cell["connections"][pin][0]
            if forced is not None and bit in forced:
                continue
            key = (cell["type"], pin)
            if key not in self.compiled:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                self.compiled[key] = eval("lambda v: " + expression)
            value[bit] = self.compiled[key](inputs) & self.mask

    def fanout(self, bit):
        cells = set()
        nets = {bit}
        work = [bit]
        while work:
            net = work.pop()
            for load, _ in self.loads.get(net, []):
                if load in cells or self.is_state(load):
                    continue
                cells.add(load)
                for pin, bits in self.outputs(load):
                    for out in bits:
                        if isinstance(out, int) and out not in nets:
                            nets.add(out)
                            work.append(out)
        return cells, nets

    def fanin(self, bit, limit):
        seen = set()
        work = [(bit, 0)]
        while work:
            net, depth = work.pop()
            if net in seen or not isinstance(net, int) or depth > limit:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port" or self.is_state(source[0]):
                continue
            for pin, bits in self.inputs(source[0]):
                work.extend((b, depth + 1) for b in bits)
        return seen


# Every register, block output and input is a variable shared by name, so each net of both netlists has a
# signature over the same vectors. A base net is forced to 0 and to 1, and it may take a new function where one value
# in each vector keeps every point that it reaches right and makes differing ones right; a revised net with that
# signature is the function. The net that fixes the most points is taken first, round by round.
def rectify(base, revised, base_value, revised_value, base_sinks, revised_sinks, differing, depth, scope, spares):
    mask = base.mask
    sink_of = defaultdict(list)
    for key, bit in base_sinks.items():
        sink_of[bit].append(key)
    target = {key: revised_value.get(revised_sinks[key], 0) for key in differing}
    revised_by_value = {}
    for bit, value in revised_value.items():
        if isinstance(bit, int):
            revised_by_value.setdefault(value, bit)

    position = {name: index for index, name in enumerate(base.order())}
    changes = []
    remaining = dict(differing)
    while remaining:
        candidates = set()
        for key, bit in remaining.items():
            candidates |= base.fanin(bit, depth)
        best = None
        for net in candidates:
            source = base.driver.get(net)
            if source is None or source[0] == "port" or source[0].startswith(spares):
                continue
            if scope and not any(plain(source[0]).startswith(prefix) for prefix in scope):
                continue
            cells, nets = base.fanout(net)
            reached = [key for out in nets for key in sink_of.get(out, [])]
            if sum(1 for key in reached if key in remaining) < (len(best[1]) if best else 1):
                continue
            order = sorted(cells, key=position.get)
            trials = {}
            for level in (0, mask):
                trial = ChainMap({net: level}, base_value)
                for name in order:
                    base.evaluate(name, trial, {net: level})
                trials[level] = trial

            # points that are right must stay right; wrong ones join while one value per vector still serves all
            ok = {0: mask, mask: mask}
            for key in reached:
                if key not in remaining:
                    for level in (0, mask):
                        ok[level] &= ~(trials[level].get(base_sinks[key], 0) ^ base_value.get(base_sinks[key], 0))
            fixed = []
            for key in reached:
                if key not in remaining:
                    continue
                trial_ok = {level: ok[level] & ~(trials[level].get(base_sinks[key], 0) ^ target[key]) & mask
                            for level in (0, mask)}
                if trial_ok[0] | trial_ok[mask] == mask:
                    ok = trial_ok
                    fixed.append(key)
            if not fixed or best and len(fixed) < len(best[1]):
                continue
            care = ok[0] ^ ok[mask]
            need = ok[mask] & care
            function = None
            for value, bit in revised_by_value.items():
                if (value ^ need) & care == 0:
                    function = bit
                    break
            if function is None:
                continue
            score = (len(fixed), -len(cells))
            if best is None or score > best[0]:
                best = (score, fixed, net, function, cells)
        if best is None:
            raise Failure("no single base net fixes any of %d points, such as %s" % (len(remaining),
                                                                                      next(iter(remaining))))
        score, fixed, net, function, cells = best
        changes.append((net, function))
        base_value[net] = revised_value[function]
        for name in sorted(cells, key=position.get):
            base.evaluate(name, base_value, {net: base_value[net]})
        remaining = {key: bit for key, bit in remaining.items() if base_value.get(bit, 0) != target[key]}
        print("change: base net %s (driven by %s) takes the revision's net %s, which fixes %d points, %d left" % (
            net, base.driver[net][0], function, len(fixed), len(remaining)))
    return changes


def write_cone(revised, roots, leaf_of, path):
    cells = []
    leaves = {}
    seen = set()
    work = list(roots)
    while work:
        bit = work.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if isinstance(bit, str):
            continue
        if bit in leaf_of:
            leaves[bit] = leaf_of[bit]
            continue
        source = revised.driver.get(bit)
        if source is None or source[0] == "port" or revised.is_state(source[0]):
            raise Failure("revised net %s reaches %s, which the base lacks" % (bit, source))
        cells.append(source[0])
        for pin, bits in revised.inputs(source[0]):
            work.extend(bits)
    inputs = {bit: "leaf_%d" % number for number, bit in enumerate(sorted(leaves))}
    outputs = {bit: "root_%d" % number for number, bit in enumerate(dict.fromkeys(roots))}

    def wire(bit):
        if bit in inputs:
            return inputs[bit]
        if isinstance(bit, str):
            return "1'b" + bit
        return "n_%d" % bit

    lines = ["module patch(%s);" % ", ".join(list(inputs.values()) + list(outputs.values()))]
    lines += ["  input %s;" % name for name in inputs.values()]
    lines += ["  output %s;" % name for name in outputs.values()]
    internal = set()
    for name in cells:
        for bits in revised.cells[name]["connections"].values():
            internal.update(bit for bit in bits if isinstance(bit, int) and bit not in inputs)
    lines += ["  wire n_%d;" % bit for bit in sorted(internal)]
    for number, name in enumerate(cells):
        cell = revised.cells[name]
        pins = ", ".join(".%s(%s)" % (pin, wire(bits[0])) for pin, bits in cell["connections"].items())
        lines.append("  %s cone_%d (%s);" % (cell["type"], number, pins))
    for bit, name in outputs.items():
        lines.append("  assign %s = %s;" % (name, wire(bit)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("cone: %d cells of the revision, %d leaves, %d roots" % (len(cells), len(inputs), len(outputs)))
    return inputs, outputs


def remap(cone_path, mapped_path, libraries, kinds, log_path):
    gates = ",".join(sorted({ABC_NAMES[name] for name in kinds if name in ABC_NAMES}))
    reads = " ".join("read_liberty -ignore_miss_func %s;" % library for library in libraries)
    script = ("%s read_verilog %s; hierarchy -top patch; flatten; techmap; opt -full; abc -g %s; opt_clean -purge; "
              "write_json %s" % (reads, cone_path, gates, mapped_path))
    with open(log_path, "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=log, stderr=subprocess.STDOUT)
    with open(mapped_path) as handle:
        return json.load(handle)["modules"]["patch"]


def main():
    parser = argparse.ArgumentParser(description="map a revision's changes onto the spare cells of its base layout")
    parser.add_argument("--base", required=True, help="the base layout's netlist, flattened, as JSON")
    parser.add_argument("--revised", required=True, help="the revision's synthesized netlist, flattened, as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--dump", required=True, help="places, spares and ports of the base, from base_dump.tcl")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--depth", type=int, default=16, help="levels searched back from a differing point")
    parser.add_argument("--scope", action="append", default=[], help="instance prefix of the nets that may change")
    parser.add_argument("--inserted", action="append", default=[], help="ports that scan insertion rewired")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plan", required=True, help="the Tcl plan that eco_route.tcl applies")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    functions = read_functions(options.liberty)
    base = Netlist(options.base, options.top, functions, options.vectors)
    revised = Netlist(options.revised, options.top, functions, options.vectors)
    places, spares, port_places = read_dump(options.dump)

    randomizer = random.Random(1)
    values = {}

    def sources(key):
        if key[0] == "port" and key[1] in HELD:
            return 0
        if key not in values:
            values[key] = randomizer.getrandbits(options.vectors)
        return values[key]

    base_value = base.simulate(sources)
    revised_value = revised.simulate(sources)
    base_sinks = {key: bit for key, bit in base.sinks().items()
                  if not (key[0] == "port" and key[1] in options.inserted)}
    revised_sinks = {key: bit for key, bit in revised.sinks().items()
                     if not (key[0] == "port" and key[1] in options.inserted)}
    new_registers = [key[1] for key in revised_sinks if key not in base_sinks and key[0] == "reg"]
    strange = [key for key in revised_sinks if key not in base_sinks and key[0] != "reg"]
    if strange:
        raise Failure("the revision has points that the base lacks: %s" % strange[:5])
    differing = {key: base_sinks[key] for key, bit in revised_sinks.items()
                 if key in base_sinks and base_value.get(base_sinks[key], 0) != revised_value.get(bit, 0)}
    print("points: %d in the base, %d differ; new registers: %s" % (len(base_sinks), len(differing),
                                                                  ", ".join(new_registers) or "none"))
    for key in sorted(differing, key=str)[:40]:
        print("differs: %s" % " ".join(str(part) for part in key))

    # new registers on the free spare flops nearest their inputs
    used = set()
    flops = {}
    for key in new_registers:
        name = revised.registers[key]
        cone = revised.fanin(revised.cells[name]["connections"]["D"][0], 64)
        points = []
        for bit in cone:
            source = revised.driver.get(bit)
            if source and source[0] != "port" and revised.is_state(source[0]):
                base_name = base.registers.get(register_key(source[0]))
                if base_name in places:
                    points.append(places[base_name])
        where = centre(points) if points else (0.0, 0.0)
        free = [spare for spare in spares if spare["kind"].startswith("SDFH") and spare["name"] not in used]
        if not free:
            raise Failure("no free spare flop for %s" % key)
        flop = min(free, key=lambda spare: distance((spare["x"], spare["y"]), where))
        used.add(flop["name"])
        flops[key] = flop
        print("register %s takes spare flop %s, %.1f um from its inputs" % (
            key, flop["name"], distance((flop["x"], flop["y"]), where)))

    spare_prefix = ("spare_",)
    changes = rectify(base, revised, base_value, revised_value, base_sinks, revised_sinks, differing, options.depth,
                      options.scope, spare_prefix)

    # leaves: revised nets that the final base has, apart from changed nets and what they reach
    changed = set()
    for net, _ in changes:
        changed |= base.fanout(net)[1]
    base_of_value = {}
    for bit, value in base_value.items():
        if not isinstance(bit, int) or bit in changed or value in (0, base.mask):
            continue
        source = base.driver.get(bit)
        if source is None or source[0] != "port" and source[0].startswith(spare_prefix):
            continue
        base_of_value.setdefault(value, bit)

    def reference(bit):
        source = base.driver[bit]
        if source[0] == "port":
            return "port {%s}" % source[1]
        return "pin {%s} %s" % (source[0], source[1])

    leaf_of = {}
    leaf_place = {}
    for bit, value in revised_value.items():
        if not isinstance(bit, int):
            continue
        source = revised.driver.get(bit)
        if source and source[0] != "port" and REGISTER.match(revised.cells[source[0]]["type"]) and \
                register_key(source[0]) in flops:
            flop = flops[register_key(source[0])]
            if source[1] != "QN":
                raise Failure("new register %s is read from %s" % (source[0], source[1]))
            leaf_of[bit] = "pin {%s} QN" % flop["name"]
            leaf_place[bit] = (flop["x"], flop["y"])
        elif value in base_of_value:
            base_bit = base_of_value[value]
            leaf_of[bit] = reference(base_bit)
            owner = base.driver[base_bit][0]
            leaf_place[bit] = port_places.get(base.driver[base_bit][1]) if owner == "port" else places.get(owner)

    roots = [revised.cells[revised.registers[key]]["connections"]["D"][0] for key in new_registers]
    roots += [function for _, function in changes]
    cone_path = os.path.join(options.work, "cone.v")
    inputs, outputs = write_cone(revised, roots, leaf_of, cone_path)
    mapped = remap(cone_path, os.path.join(options.work, "mapped.json"), options.liberty,
                   {spare["kind"] for spare in spares}, os.path.join(options.work, "remap.log"))

    net_of = {}
    fixed = {}
    for bit, name in inputs.items():
        mapped_bit = mapped["ports"][name]["bits"][0]
        net_of[mapped_bit] = leaf_of[bit]
        if leaf_place.get(bit):
            fixed[mapped_bit] = leaf_place[bit]
    gates = []
    for name, cell in mapped["cells"].items():
        if cell["type"] not in GATES:
            raise Failure("the mapped patch holds %s, which no spare takes" % cell["type"])
        gates.append((name, cell))
    for number, (name, cell) in enumerate(gates):
        bit = cell["connections"]["Y"][0]
        net_of.setdefault(bit, "new %d" % number)

    # what each root drives: a new register's data pin, or a changed base net in place of its old driver
    targets = []
    for key in new_registers:
        bit = mapped["ports"][outputs[revised.cells[revised.registers[key]]["connections"]["D"][0]]]["bits"][0]
        flop = flops[key]
        targets.append(("data", flop["name"], bit, (flop["x"], flop["y"])))
    for net, function in changes:
        bit = mapped["ports"][outputs[function]]["bits"][0]
        loads = [places[load] for load, _ in base.loads.get(net, []) if load in places]
        if net in base.port_of:
            loads.append(port_places[base.port_of[net]])
        targets.append(("net", net, bit, centre(loads) if loads else (0.0, 0.0)))
    for target, name, bit, where in targets:
        if isinstance(bit, str):
            raise Failure("the revision drives %s with the constant %s" % (name, bit))
        fixed[("target", bit)] = where

    # gate positions by averaging over their neighbours, then the nearest free spare of each kind
    place = {name: None for name, _ in gates}
    members = defaultdict(list)
    for name, cell in gates:
        for bits in cell["connections"].values():
            members[bits[0]].append(name)
    for _ in range(30):
        for name, cell in gates:
            points = []
            for pin, bits in cell["connections"].items():
                bit = bits[0]
                if bit in fixed:
                    points.append(fixed[bit])
                if ("target", bit) in fixed and pin == "Y":
                    points.append(fixed[("target", bit)])
                points += [place[other] for other in members[bit] if other != name and place[other]]
            if points:
                place[name] = centre(points)
    assignment = {}
    pending = dict(gates)
    while pending:
        best = None
        for name, cell in pending.items():
            for spare in spares:
                if spare["kind"] != GATES[cell["type"]][0] or spare["name"] in used:
                    continue
                gap = distance((spare["x"], spare["y"]), place[name] or (0.0, 0.0))
                if best is None or gap < best[0]:
                    best = (gap, name, spare)
        if best is None:
            raise Failure("no free spare left for %s" % ", ".join(sorted({c["type"] for c in pending.values()})))
        gap, name, spare = best
        assignment[name] = spare
        used.add(spare["name"])
        del pending[name]

    # A changed net behind a buffer keeps the buffer, whose input moves to the new function. Any other changed net
    # loses its driver to the patch, and a second net of the same function hands its loads to the first.
    with open(options.plan, "w") as plan:
        driven = {cell["connections"]["Y"][0] for _, cell in gates}
        placed = set()
        later = []
        for target, name, bit, where in targets:
            if target != "net":
                continue
            source = base.driver[name]
            if re.match(r"^(BUF|HB)", base.cells[source[0]]["type"]):
                later.append("eco_connect {%s} A %s\n" % (source[0], net_of[bit]))
            elif bit in driven and bit not in placed:
                plan.write("eco_redrive {%s} %s %s\n" % (source[0], source[1], net_of[bit].split()[1]))
                placed.add(bit)
            else:
                later.append("eco_move_loads {%s} %s %s\n" % (source[0], source[1], net_of[bit]))
        for name, cell in gates:
            spare = assignment[name]
            plan.write("# %s on %s at (%.1f, %.1f)\n" % (cell["type"], spare["name"], spare["x"], spare["y"]))
            for gate_pin, spare_pin in zip(GATE_PINS[cell["type"]], GATES[cell["type"]][1]):
                plan.write("eco_connect {%s} %s %s\n" % (spare["name"], spare_pin,
                                                        net_of[cell["connections"][gate_pin][0]]))
            plan.write("eco_connect {%s} Y %s\n" % (spare["name"], net_of[cell["connections"]["Y"][0]]))
        for target, name, bit, where in targets:
            if target == "data":
                plan.write("eco_connect {%s} D %s\n" % (name, net_of[bit]))
        plan.writelines(later)
    counts = defaultdict(int)
    for _, cell in gates:
        counts[GATES[cell["type"]][0]] += 1
    print("spares: %s, %d flops" % (", ".join("%d %s" % (n, k) for k, n in sorted(counts.items())), len(flops)))
    print("plan: %s" % options.plan)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, subprocess.CalledProcessError) as error:
        print("ECO FAIL: %s" % error)
        sys.exit(1)
