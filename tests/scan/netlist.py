# Reader for the flat gate-level Verilog that OpenROAD writes, and scan chain tracing

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# The top gates each scan output with test_mode, which the bench holds at 1.
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def finish(self):
        # Nets joined by assign statements share one representative
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in self.aliases:
            if is_constant(left) or is_constant(right):
                continue
            parent[find(left)] = find(right)
        self.find = find

        self.loads = {}
        self.drivers = {}
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if is_constant(net):
                    continue
                self.loads.setdefault(find(net), []).append((inst, pin))
        self.output_ports = {}
        for bit in self.outputs:
            self.output_ports.setdefault(find(bit), []).append(bit)


def is_constant(net):
    return net[0].isdigit()


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        self.skip_statement()
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module)
        module.finish()
        return module

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            bounds = self.range()
        names = [self.take()]
        while self.peek() == ",":
            self.take()
            names.append(self.take())
        self.take(";")
        for name in names:
            bits = [name]
            if bounds:
                module.ranges[name] = bounds
                bits = [f"{name}[{bit}]" for bit in span(*bounds)]
            if kind == "input":
                module.inputs.extend(bits)
            elif kind == "output":
                module.outputs.extend(bits)

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # A net reference as bit names, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        word = self.take()
        if word[0].isdigit():
            match = re.match(r"(\d+)'[sS]?([bB])([01xXzZ_]+)$", word)
            if not match:
                raise NetlistError(f"{module.name}: constant {word} not in binary")
            digits = match.group(3).replace("_", "")
            width = int(match.group(1))
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            return [f"{word}[{bit}]" for bit in span(high, low)]
        if word in module.ranges:
            return [f"{word}[{bit}]" for bit in span(*module.ranges[word])]
        return [word]

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters on {cell} are not expected")
        inst = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                inst.pins[pin] = bits[0]
            else:
                for position, net in enumerate(bits):
                    inst.pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if inst.name in module.instances:
            raise NetlistError(f"{module.name}: instance {inst.name} twice")
        module.instances[inst.name] = inst


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text)).modules()


# Scan path successors of a net, through buffers, inverters and the scan
# output gates: the scan flops whose SCD it reaches, the pins of
# hierarchical instances and the output ports, each with the number of
# inversions on the way.
def successors(module, net, port_names, block_pins):
    found = []
    pending = [(module.find(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in module.output_ports.get(net, []):
            if port_names.match(port):
                found.append(("port", port, inversions))
        for inst, pin in module.loads.get(net, []):
            if pin == "SCD" and SCAN_FLOP.match(inst.cell):
                found.append(("flop", inst, inversions))
            elif (inst.cell, pin.split("[")[0]) in block_pins:
                found.append(("block", (inst, pin), inversions))
            elif pin == "A" and BUFFER.match(inst.cell) and "X" in inst.pins:
                pending.append((module.find(inst.pins["X"]), inversions))
            elif pin == "A" and SCAN_OUT_GATE.match(inst.name) and "X" in inst.pins:
                pending.append((module.find(inst.pins["X"]), inversions))
            elif pin == "A" and INVERTER.match(inst.cell) and "Y" in inst.pins:
                pending.append((module.find(inst.pins["Y"]), inversions + 1))
    return found


def flops(module):
    return [inst for inst in module.instances.values() if FLOP.match(inst.cell)]


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)
