#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def module_names(paths):
    names = []
    for path in paths:
        with open(path) as handle:
            names += re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    return names


# A flop behind the project's clock gate loads at a clock edge exactly when the gate's enable or scan_en was high before
# it, so each gated clock is written as the gate's clock with that condition, which keeps the model on one clock.
GATE = re.compile(r"bzd_clock_gate\s+\w+\s*\(\s*\.clk\s*\(([^)]*)\),\s*\.enable\s*\((.*?)\),\s*"
                  r"\.scan_en\s*\(([^)]*)\),\s*\.gclk\s*\((\w+)\)\s*\);", re.S)


def ungate(text):
    for clock, enable, scan, gated in GATE.findall(text):
        text = re.sub(r"@\(posedge %s\)" % gated, "@(posedge %s) if ((%s) || (%s))" % (clock, enable, scan), text)
    return GATE.sub("", text)


# An active-low reset that the module only ever sees for two cycles or more, as behind a reset synchronizer and a
# flop, is taken from a renamed port through one more flop, so that a pulse of one cycle cannot reach the module.
def hold_reset(text, top, port, clock):
    match = re.search(r"module\s+%s\b.*?\n\);\n" % re.escape(top), text, re.S)
    if not match or not re.search(r"\b%s\b" % port, match.group(0)):
        raise SystemExit("equivalence: no port %s on module %s" % (port, top))
    header = re.sub(r"\b%s\b" % port, port + "_port", match.group(0))
    held = ("\n  logic %s;\n  logic %s_before;\n\n  always_ff @(posedge %s) begin\n    %s_before <= %s_port;\n  end\n\n"
            "  assign %s = %s_port && %s_before;\n" % (port, port, clock, port, port, port, port, port))
    return text[:match.start()] + header + held + text[match.end():]


def write_copies(paths, work, prefix, names=None, change=None, hold=None):
    copies = []
    pattern = re.compile(r"\b(%s)\b" % "|".join(map(re.escape, names))) if names else None
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        if change and os.path.samefile(path, change[0]):
            target, line, old, new = change
            if lines[line - 1].count(old) != 1:
                raise SystemExit("equivalence: '%s' is not on line %d of %s exactly once" % (old, line, path))
            lines[line - 1] = lines[line - 1].replace(old, new)
        text = ungate("\n".join(lines))
        if hold and re.search(r"^\s*module\s+%s\b" % re.escape(hold[0]), text, re.M):
            text = hold_reset(text, *hold)
        if pattern:
            text = pattern.sub(lambda match: match.group(1) + "_gate", text)
        out = os.path.join(work, prefix + os.path.basename(path))
        with open(out, "w") as handle:
            handle.write(text)
        copies.append(out)
    return copies


def main():
    parser = argparse.ArgumentParser(description="sequential equivalence of one RTL change against the original, "
                                                 "from a start of zeros, for every input sequence")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="the module's sources, packages first")
    parser.add_argument("--change", required=True, help="FILE:LINE")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=1200)
    parser.add_argument("--reset-hold", metavar="PORT", help="an active-low reset that lasts two cycles or more")
    parser.add_argument("--clock", default="clk", help="the clock of --reset-hold")
    parser.add_argument("--conflicts", type=int, default=100, help="SAT conflict limit of each correspondence check")
    options = parser.parse_args()

    os.chdir(ROOT)
    target, line = options.change.rsplit(":", 1)
    if os.path.isdir(options.work):
        shutil.rmtree(options.work)
    os.makedirs(options.work)
    work = os.path.abspath(options.work)

    hold = (options.top, options.reset_hold, options.clock) if options.reset_hold else None
    gold = write_copies(options.files, work, "gold_", hold=hold)
    gate = write_copies(options.files, work, "gate_", module_names(options.files),
                        (target, int(line), options.old, options.new), hold)

    # both copies side by side, each output compared in every cycle
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        handle.write("read_slang --top %s --ignore-assertions %s\n" % (options.top, " ".join(gold)))
        handle.write("read_slang --top %s_gate --ignore-assertions %s\n" % (options.top, " ".join(gate)))
        handle.write("proc\nmemory -nomap\nmemory_map\nopt_clean\n")
        handle.write("miter -equiv -flatten %s %s_gate miter\n" % (options.top, options.top))
        handle.write("hierarchy -top miter\n")
        handle.write("setundef -undriven -zero\nsetundef -zero -init\n")
        handle.write("opt -fast\ntechmap\nopt -fast\ndffunmap\nabc -g AND\nopt_clean\n")
        handle.write("write_aiger -zinit -map %s/miter.map %s/miter.aig\n" % (work, work))
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("EQUIVALENCE ERROR: yosys failed, see %s" % log)
        return 2

    # signal correspondence first, then property-directed reachability on what is left
    abc = ("read_aiger %s/miter.aig; print_stats; strash; &get; &scorr -C %d; &put; print_stats; "
           "write_aiger %s/reduced.aig; pdr -v -T %d" % (work, options.conflicts, work, options.seconds))
    try:
        result = subprocess.run(["yosys-abc", "-c", abc], capture_output=True, text=True,
                                timeout=options.seconds + 120)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "timed out"
    with open(os.path.join(work, "abc.log"), "w") as handle:
        handle.write(abc + "\n" + text)
    # pdr leaves a miter that correspondence has emptied of flops undecided, so a SAT check closes it
    reduced = re.findall(r"lat =\s*(\d+)", text)
    if "Property UNDECIDED" in text and len(reduced) >= 2 and reduced[-1] == "0":
        result = subprocess.run(["yosys-abc", "-c", "read_aiger %s/reduced.aig; print_stats; iprove" % work],
                                capture_output=True, text=True, timeout=options.seconds + 120)
        text += result.stdout + result.stderr
        with open(os.path.join(work, "abc.log"), "a") as handle:
            handle.write(result.stdout + result.stderr)
        if re.search(r"^UNSATISFIABLE", result.stdout, re.M):
            text += "\nProperty proved by the SAT check of the flop-free miter\n"
        elif re.search(r"^SATISFIABLE", result.stdout, re.M):
            text += "\nOutput 0 of miter \"reduced\" was asserted in frame 0\n"
    print(text[-3000:])
    if "Property proved" in text:
        print("EQUIVALENT: %s with %s:%s changed has the outputs of the original in every cycle" % (
            options.top, target, line))
        return 0
    if re.search(r"Output \d+ of miter .* was asserted in frame", text):
        print("DIFFERENT: a counterexample separates the change from the original")
        return 1
    print("UNDECIDED: no proof within %d s" % options.seconds)
    return 3


if __name__ == "__main__":
    sys.exit(main())
