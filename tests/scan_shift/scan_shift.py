#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

import netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
RESULTS = {
    "bzd_lane": "build/bzd_lane/results/asap7/bzd_lane/base/6_final.v",
    "bzd_top": "build/bzd_top/results/asap7/bzd_top/base/6_final.v",
}
MEMORY_MODELS = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv"]

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])Lx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^(N?)AND2x\w+_ASAP7_75t_\w+$")
TEST_PORTS = ("scan_en", "test_mode")
# the top's chain 0 ends 600 um from its scan_out pin, behind 15 repeaters
SEARCH_DEPTH = 40


class CheckFailed(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.cells = []
        self.inverters = 0
        self.sections = []

    def flops(self):
        return sum(1 for kind, _, _ in self.cells if kind in "HL")

    def latches(self):
        return sum(1 for kind, _, _ in self.cells if kind in "hl")

    def parity(self):
        return (self.flops() + self.inverters) % 2

    # times in half cycles: rising edges at even times, scan_in set just after
    # a rising edge and scan_out sampled just before the next one
    def shift(self):
        time_now = 0.4
        for kind, _, _ in self.cells:
            if kind == "H":
                time_now = 2 * (int(time_now // 2) + 1)
            elif kind == "L":
                time_now = 2 * int((time_now - 1) // 2 + 1) + 1
            elif kind == "l" and time_now % 2 < 1:
                time_now = 2 * int(time_now // 2) + 1
            elif kind == "h" and time_now % 2 >= 1:
                time_now = 2 * int(time_now // 2) + 2
        cycles = 0
        while 2 * cycles + 1.6 <= time_now:
            cycles += 1
        return cycles


class Design:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.views = {}
        self.chain_cache = {}
        self.instances = {}

    def direction(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].directions.get(pin)
        return self.cell_pins.get(netlist.CELL_SUFFIX.sub("", instance.master), {}).get(pin)

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = {}
        outputs = {}
        drivers = {}
        for instance in module.instances:
            submodule = self.modules.get(instance.master)
            for pin, bits in instance.pins.items():
                direction = self.direction(instance, pin)
                names = submodule.bits(pin) if submodule else [pin] * len(bits)
                if submodule and len(names) != len(bits):
                    raise CheckFailed("%s pin %s has %d bits, the module %d" % (instance.name, pin, len(bits), len(names)))
                for bit, pin_bit in zip(bits, names):
                    if direction == "input":
                        loads.setdefault(find(bit), []).append((instance, pin_bit))
                    elif direction == "output":
                        outputs[(instance.name, pin_bit)] = find(bit)
                        drivers.setdefault(find(bit), []).append("%s/%s" % (instance.name, pin_bit))
        ports = {}
        for port in module.port_order:
            for bit in module.bits(port):
                ports.setdefault(find(bit), []).append(bit)
                if module.directions[port] == "input":
                    drivers.setdefault(find(bit), []).append(bit)
        for left, right in module.aliases:
            if right.startswith("1'b"):
                drivers.setdefault(find(left), []).append(right)
        self.views[name] = (find, loads, outputs, ports, drivers)
        return self.views[name]

    # a net that a test port drives, directly or through buffers
    def test_held(self, name, net):
        find, loads, outputs, ports, drivers = self.view(name)
        if name not in self.instances:
            self.instances[name] = {instance.name: instance for instance in self.modules[name].instances}
        for depth in range(SEARCH_DEPTH):
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return False
            if sources[0] in TEST_PORTS:
                return True
            instance = self.instances[name].get(sources[0].rpartition("/")[0])
            if instance is None or not BUFFER.match(instance.master):
                return False
            net = find(instance.pins["A"][0])
        return False

    # a name that write_verilog gives both to a port and to another net joins
    # them in Verilog, so each net on a chain must have one driver
    def next_steps(self, name, net):
        find, loads, outputs, ports, drivers = self.view(name)
        found = []
        queue = [(net, 0, 0)]
        seen = {net}
        while queue:
            current, inverted, depth = queue.pop(0)
            if len(drivers.get(current, [])) > 1:
                raise CheckFailed("%s: net %s has %d drivers (%s)" % (
                    name, current, len(drivers[current]), ", ".join(drivers[current][:4])))
            for port in ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("end", port, None, inverted))
            for instance, pin in loads.get(current, []):
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, None, inverted))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, None, inverted))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("section", instance, pin, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and depth < SEARCH_DEPTH:
                    following = outputs.get((instance.name, "Y"))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inverted ^ bool(INVERTER.match(master)), depth + 1))
                elif pin in ("A", "B") and GATE.match(master) and depth < SEARCH_DEPTH:
                    other = find(instance.pins["B" if pin == "A" else "A"][0])
                    following = outputs.get((instance.name, "Y"))
                    if self.test_held(name, other) and following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inverted ^ bool(GATE.match(master).group(1)), depth + 1))
        return found

    def chains(self, name):
        if name in self.chain_cache:
            return self.chain_cache[name]
        module = self.modules[name]
        find, loads, outputs, ports, drivers = self.view(name)
        scan_in = module.bits("scan_in")
        chains = []
        on_chain = set()
        sections_used = set()
        for index, port in enumerate(reversed(scan_in)):
            chain = Chain(index)
            net = find(port)
            last = "scan_in[%d]" % index
            while True:
                steps = self.next_steps(name, net)
                if not steps:
                    raise CheckFailed("%s chain %d breaks after %s (net %s)" % (name, index, last, net))
                if len(steps) > 1:
                    described = ", ".join(describe(step) for step in steps[:4])
                    raise CheckFailed("%s chain %d forks after %s: %s" % (name, index, last, described))
                kind, target, pin, inverted = steps[0]
                chain.inverters += inverted
                if kind == "end":
                    if target != "scan_out[%d]" % index:
                        raise CheckFailed("%s chain %d from scan_in[%d] ends at %s" % (name, index, index, target))
                    break
                if kind == "section":
                    sub_index = int(pin[len("scan_in["):-1])
                    key = (target.name, sub_index)
                    if key in sections_used:
                        raise CheckFailed("%s chain %d enters %s twice" % (name, index, pin))
                    sections_used.add(key)
                    section = self.chains(target.master)[sub_index]
                    chain.cells.extend((cell_kind, cell, (target.name,) + path) for cell_kind, cell, path in section.cells)
                    chain.inverters += section.inverters
                    chain.sections.append("%s:%d" % (target.name, sub_index))
                    net = outputs.get((target.name, "scan_out[%d]" % sub_index))
                    last = "%s/scan_out[%d]" % (target.name, sub_index)
                else:
                    if target.name in on_chain:
                        raise CheckFailed("%s chain %d comes back to %s" % (name, index, target.name))
                    on_chain.add(target.name)
                    match = SCAN_FLOP.match(target.master) or LATCH.match(target.master)
                    edge = match.group(1)
                    chain.cells.append((edge if kind == "flop" else edge.lower(), target.name, ()))
                    net = outputs.get((target.name, "QN" if kind == "flop" else "Q"))
                    last = target.name
                if net is None:
                    raise CheckFailed("%s chain %d: output of %s drives nothing" % (name, index, last))
            chains.append(chain)
        left_out = [instance.name for instance in module.instances
                    if SCAN_FLOP.match(instance.master) and instance.name not in on_chain]
        if left_out:
            raise CheckFailed("%s: %d scan flops on no chain, such as %s" % (name, len(left_out), left_out[0]))
        for instance in module.instances:
            if instance.master in self.modules:
                for sub_index in range(len(self.chains(instance.master))):
                    if (instance.name, sub_index) not in sections_used:
                        raise CheckFailed("%s: chain %d of %s is on no chain" % (name, sub_index, instance.name))
        self.chain_cache[name] = chains
        return chains


def describe(step):
    kind, target, pin, _ = step
    if kind == "end":
        return target
    if kind == "section":
        return "%s/%s" % (target.name, pin)
    return target.name


def write_testbench(path, module, cycles, width):
    connections = []
    for name in module.port_order:
        direction = module.directions[name]
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif name.endswith("clk"):
            value = "clock"
        elif name.endswith("rst_n") or name in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append("    .%s (%s)" % (name, value))
    text = """`timescale 1ns/1ps
module scan_shift_tb;

  reg clock = 1'b0;
  reg [%(msb)d:0] scan_in = '0;
  wire [%(msb)d:0] scan_out;
  reg [%(msb)d:0] pattern [0:%(last)d];
  integer cycle;
  integer observed;

  %(name)s dut (
%(connections)s
  );

  // every clock port gets the same 100 MHz shift clock
  initial begin
    $readmemb("pattern.mem", pattern);
    observed = $fopen("observed.txt", "w");
    #5;
    for (cycle = 0; cycle < %(cycles)d; cycle = cycle + 1) begin
      clock = 1'b1;
      #2 scan_in = pattern[cycle];
      #3 clock = 1'b0;
      #3 $fdisplay(observed, "%%b", scan_out);
      #2;
    end
    $fclose(observed);
    $finish;
  end

endmodule
""" % {"msb": width - 1, "last": cycles - 1, "name": module.name, "connections": ",\n".join(connections),
       "cycles": cycles}
    with open(path, "w") as handle:
        handle.write(text)


def run(command, log_path, cwd):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().strip().splitlines()[-5:]
        raise CheckFailed("%s exited with %d: %s" % (command[0], result.returncode, " | ".join(tail)))


def simulate(design, top, chains, netlists, work, options):
    module = design.modules[top]
    width = len(module.bits("scan_in"))
    shifts = [chain.shift() for chain in chains]
    cycles = max(shifts) + options.extra
    generator = random.Random(options.seed)
    pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(row[bit]) for bit in range(width - 1, -1, -1)) + "\n")

    masters = {instance.master for each in design.modules.values() for instance in each.instances}
    library, known = netlist.write_cell_library(os.path.join(work, "cells"), masters)
    memories = [os.path.join(ROOT, path) for path in MEMORY_MODELS]
    known.update(os.path.basename(path)[:-3] for path in memories)
    missing = sorted(master for master in masters if master not in known and master not in design.modules)
    if missing:
        raise CheckFailed("no simulation model for %s" % ", ".join(missing[:5]))
    write_testbench(os.path.join(work, "scan_shift_tb.v"), module, cycles, width)

    started = time.time()
    run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v"]
        + netlists + library + memories, os.path.join(work, "compile.log"), work)
    compiled = time.time()
    run(["vvp", "-n", "scan_shift.vvp"], os.path.join(work, "simulate.log"), work)
    finished = time.time()
    print("scan: compiled in %.0f s, simulated %d cycles in %.0f s" % (compiled - started, cycles, finished - compiled))

    with open(os.path.join(work, "observed.txt")) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != cycles:
        raise CheckFailed("simulation gave %d of %d cycles" % (len(observed), cycles))
    misses = []
    for chain, shift in zip(chains, shifts):
        column = width - 1 - chain.index
        seen = [row[column] for row in observed]
        sent = [row[chain.index] for row in pattern]
        expected = [str(bit ^ chain.parity()) for bit in sent]
        wrong = [cycle for cycle in range(shift, cycles) if seen[cycle] != expected[cycle - shift]]
        unknown = [cycle for cycle in range(shift, cycles) if seen[cycle] not in "01"]
        if wrong:
            found = fit_shift(seen, sent)
            misses.append("chain %d: %d of %d cycles wrong from cycle %d (%s), %s, traced shift %d" % (
                chain.index, len(wrong), cycles - shift, wrong[0], "X or Z at scan_out" if unknown else "0 or 1",
                found, shift))
        else:
            print("scan: chain %d shifts %d cycles %s as traced" % (
                chain.index, shift, "inverted" if chain.parity() else "true"))
    return misses


def fit_shift(seen, sent):
    for shift in range(len(seen) - 16):
        for parity in (0, 1):
            if all(seen[cycle] == str(sent[cycle - shift] ^ parity) for cycle in range(shift, len(seen))):
                return "simulated shift %d %s" % (shift, "inverted" if parity else "true")
    return "no shift fits"


def trace(top, netlists):
    for path in netlists:
        if not os.path.isfile(path):
            raise CheckFailed("cannot read %s" % path)
    modules = netlist.read_netlists(netlists)
    if top not in modules:
        raise CheckFailed("no module %s in %s" % (top, " ".join(netlists)))
    design = Design(modules, netlist.cell_pins())
    chains = design.chains(top)
    if not chains:
        raise CheckFailed("%s has no scan_in port" % top)
    return design, chains


def check(top, netlists, work, options):
    design, chains = trace(top, netlists)
    for name, module in sorted(design.modules.items()):
        plain = [instance.name for instance in module.instances if PLAIN_FLOP.match(instance.master)]
        print("scan: %s holds %d scan flops and %d flops without scan%s" % (
            name, sum(1 for instance in module.instances if SCAN_FLOP.match(instance.master)), len(plain),
            " (%s)" % ", ".join(plain[:4]) if plain else ""))
    for chain in chains:
        sections = " through " + " ".join(chain.sections) if chain.sections else ""
        print("scan: chain %d has %d flops and %d lockup latches%s, %s, shift %d cycles" % (
            chain.index, chain.flops(), chain.latches(), sections, "inverting" if chain.parity() else "true",
            chain.shift()))
    os.makedirs(work, exist_ok=True)
    misses = simulate(design, top, chains, netlists, work, options)
    if misses:
        raise CheckFailed("; ".join(misses))
    return chains


# copies of the netlists with one pin of one instance connected elsewhere
def broken_copy(netlists, work, instance, pin, value):
    os.makedirs(work, exist_ok=True)
    declaration = re.compile(r"^\s+\w+\s+%s\s*\(" % re.escape(escaped(instance)), re.M)
    copies = []
    edited = 0
    for position, path in enumerate(netlists):
        with open(path) as handle:
            text = handle.read()
        match = declaration.search(text)
        if match:
            end = text.index(";", match.end())
            body, count = re.subn(r"\.%s\(([^()]*)\)" % pin, lambda _: ".%s(%s)" % (pin, value), text[match.start():end])
            if count != 1:
                raise CheckFailed("cannot find pin %s of %s" % (pin, instance))
            text = text[:match.start()] + body + text[end:]
            edited += 1
        copy = os.path.join(work, "%d_%s" % (position, os.path.basename(path)))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if edited != 1:
        raise CheckFailed("instance %s found in %d netlists" % (instance, edited))
    return copies


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


# a flop of the level itself if the chain has one, else one inside a section
def middle_flop(chain):
    flops = [(path, name) for kind, name, path in chain.cells if kind in "HL"]
    local = [entry for entry in flops if not entry[0]] or flops
    return local[len(local) // 2][1]


def negative(top, netlists, work, options):
    design, chains = trace(top, netlists)
    outcomes = []

    # a flop in the middle of chain 0 with its scan enable tied low
    flop = middle_flop(chains[0])
    folder = os.path.join(work, "tied_enable")
    copies = broken_copy(netlists, folder, flop, "SE", "1'b0")
    outcomes.append(expect_failure("scan enable of %s tied low" % flop, top, copies, folder, options))

    # the scan inputs of two flops on chains 0 and 1 swapped
    first = middle_flop(chains[0])
    second = middle_flop(chains[1])
    inputs = {}
    for module in design.modules.values():
        for instance in module.instances:
            if instance.name in (first, second):
                inputs[instance.name] = instance.pins["SI"][0]
    folder = os.path.join(work, "swapped_inputs")
    copies = broken_copy(netlists, folder + "_first", first, "SI", escaped(inputs[second]))
    copies = broken_copy(copies, folder, second, "SI", escaped(inputs[first]))
    outcomes.append(expect_failure("scan inputs of %s and %s swapped" % (first, second), top, copies, folder,
                                   options))
    return all(outcomes)


def expect_failure(what, top, copies, work, options):
    try:
        check(top, copies, work, options)
    except (CheckFailed, netlist.NetlistError) as error:
        print("scan: negative, %s: caught: %s" % (what, str(error)[:400]))
        return True
    print("FAIL scan_shift negative: %s passed" % what)
    return False


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a final netlist")
    parser.add_argument("--top", choices=sorted(RESULTS), default="bzd_lane")
    parser.add_argument("--netlist", help="netlist of the top module, by default its final netlist")
    parser.add_argument("--lane-netlist", help="lane netlist read with the top, by default the lane's final netlist")
    parser.add_argument("--work", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=128, help="pattern bits beyond the longest chain")
    parser.add_argument("--negative", action="store_true", help="break copies of the netlist and expect failures")
    args = parser.parse_args()

    netlists = [os.path.abspath(args.netlist or os.path.join(ROOT, RESULTS[args.top]))]
    if args.top == "bzd_top":
        netlists.append(os.path.abspath(args.lane_netlist or os.path.join(ROOT, RESULTS["bzd_lane"])))
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan_shift", args.top))
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    started = time.time()
    try:
        if args.negative:
            if not negative(args.top, netlists, work, args):
                return 1
            print("PASS scan_shift negative %s: every broken netlist failed (%.0f s)" % (args.top, time.time() - started))
        else:
            chains = check(args.top, netlists, work, args)
            print("PASS scan_shift %s: %d chains, %d flops (%.0f s)" % (
                args.top, len(chains), sum(chain.flops() for chain in chains), time.time() - started))
    except (CheckFailed, netlist.NetlistError, OSError) as error:
        print("FAIL scan_shift %s: %s" % (args.top, error))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
