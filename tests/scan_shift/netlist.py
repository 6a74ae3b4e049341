import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
STDCELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("cannot read %r at offset %d" % (text[position:position + 40], position))
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value, position
        position = match.end()


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.stream = list(tokens(self.text))
        self.index = 0

    def peek(self):
        if self.index < len(self.stream):
            return self.stream[self.index]
        return ("end", "", len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("%s: unexpected end of file" % self.path)
        if expected is not None and token[1] != expected:
            raise NetlistError("%s: expected %r, found %r at offset %d" % (self.path, expected, token[1], token[2]))
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1], self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value, _ = self.take()
                if kind == "name":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, word, start = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
                module.aliases.extend(zip(left, right))
            elif kind == "name":
                self.instance(module, word)
            else:
                raise NetlistError("%s: unexpected %r at offset %d" % (self.path, word, start))

    def declaration(self, module, word):
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if word != "wire":
                module.directions[name] = word
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, value, _ = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError("%s: unexpected %r in a connection" % (self.path, value))
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        return module.bits(value)

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()[1]
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))


def constant_bits(value):
    if "'" not in value:
        number = int(value)
        return ["1'b%d" % (number >> shift & 1) for shift in range(31, -1, -1)]
    width, digits = value.split("'")
    width = int(width)
    base = digits[0].lower()
    if base == "s":
        digits = digits[1:]
        base = digits[0].lower()
    digits = digits[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        number = int(digits)
        return ["1'b%d" % (number >> shift & 1) for shift in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["1'bx"] * per_digit)
        else:
            bits.extend("1'b%d" % (int(digit, 16) >> shift & 1) for shift in range(per_digit - 1, -1, -1))
    bits = bits[-width:]
    return ["1'b0"] * (width - len(bits)) + bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise NetlistError("module %s is defined in %s and in %s" % (name, modules[name].path, path))
            modules[name] = module
    return modules


# pin directions of every kit cell, read from the kit's own models
def cell_pins():
    directions = {}
    for file_name in STDCELL_FILES:
        path = os.path.join(STDCELL_DIR, file_name)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for statement in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for pin in statement.group(2).split(","):
                    pins[pin.strip()] = statement.group(1)
            directions[CELL_SUFFIX.sub("", match.group(1))] = pins
    return directions


# the kit ships RVT models only, so each threshold that the netlist uses gets a
# renamed copy. Flops and latches switch 50 ps after the edge in the copy: the
# clock tree has no delay in simulation, and a flop behind more clock buffers
# would otherwise take its neighbour's new value in the same step. Clock gates
# keep no delay, since their output is a clock.
def write_cell_library(folder, masters, flop_delay="0.05"):
    os.makedirs(folder, exist_ok=True)
    thresholds = sorted({CELL_SUFFIX.search(master).group(1) for master in masters if CELL_SUFFIX.search(master)})
    files = []
    known = set()
    for threshold in thresholds:
        for file_name in STDCELL_FILES:
            with open(os.path.join(STDCELL_DIR, file_name)) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + threshold, text)
            if "SEQ" in file_name:
                text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(%s) (\1, \2);" % flop_delay, text)
            path = os.path.join(folder, "%s_%s" % (threshold, file_name))
            with open(path, "w") as handle:
                handle.write(text)
            files.append(path)
            known.update(re.findall(r"^module\s+(\w+)", text, re.M))
    empty = sorted(master for master in masters if master not in known and PHYSICAL_ONLY.match(master))
    path = os.path.join(folder, "physical_only.v")
    with open(path, "w") as handle:
        for master in empty:
            handle.write("module %s;\nendmodule\n" % master)
    files.append(path)
    known.update(empty)
    return files, known
