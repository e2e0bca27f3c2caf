import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S",
                   re.DOTALL)
DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*", "(*")):
            continue
        yield token[1:] if token.startswith("\\") else token


def is_constant(name):
    return "'" in name


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# flat gate-level verilog as the layout tools write it
class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("netlist: unexpected end of file")
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected '{expected}' near token {self.at}, found '{token}'")
        self.at += 1
        return token

    def name(self):
        name = self.take()
        if self.peek() == "[" and self.peek(2) == "]":
            self.take("[")
            name = f"{name}[{self.take()}]"
            self.take("]")
        return name

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # bits of a connection, most significant first
    def expression(self, module):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        first = self.name()
        if is_constant(first):
            width, value = first.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if set(digits.lower()) <= set("0123456789abcdef"):
                number = int(digits, base)
                return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
            return [f"1'b{digits[-1].lower()}"] * int(width)
        if "[" not in first and first in module.widths:
            return module.port_bits(first)
        return [first]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            while self.take() != ";":
                pass
            self.statements(module)
            found[module.name] = module
        return found

    def statements(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in DIRECTIONS or word in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += list(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        msb, lsb = self.range()
        while True:
            name = self.take()
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if word in DIRECTIONS:
                for bit in module.port_bits(name):
                    module.ports[bit] = word
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            raise ValueError(f"netlist: parameters on an instance of {master}")
        instance = Instance(master, self.name())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_modules(path):
    with open(path) as handle:
        return Reader(handle.read()).modules()


OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*(?:;|\)|,\s*(?:input|output|inout)\b)")
MODULE_TEXT = re.compile(r"^\s*module\s+(\w+).*?^\s*endmodule", re.MULTILINE | re.DOTALL)


# the kit models its RVT cells only, and the LVT and SLVT cells have the same pins
def cell_outputs(extra_models=()):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    paths = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    if not paths:
        raise SystemExit(f"netlist: no cell models in {kit}")
    outputs = {}
    for name, pins in output_pins(paths + list(extra_models)).items():
        outputs[name] = pins
        if name.endswith("_ASAP7_75t_R"):
            outputs[name[:-1] + "L"] = pins
            outputs[name[:-1] + "SL"] = pins
    return outputs


# output pins of each module in the model files, without bus indices
def output_pins(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE_TEXT.finditer(text):
            names = set()
            for group in OUTPUT.findall(match.group(0)):
                names.update(name.strip() for name in group.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs
