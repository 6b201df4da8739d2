import re
from collections import defaultdict
from pathlib import Path


class NetlistError(Exception):
    pass


# VERILOG

TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])",
    re.S,
)

CONSTANT_BITS = {"0": "'0", "1": "'1", "x": "'x", "z": "'z", "?": "'z"}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    # Bits of a Verilog number, most significant first.
    if "'" not in text:
        value = int(text)
        return [CONSTANT_BITS[bit] for bit in format(value, "032b")]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].strip().replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit] * width
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b"))
    size = int(size) if size else max(len(bits), 32)
    fill = bits[0] if bits and bits[0] in "xz?" else "0"
    bits = ([fill] * size + bits)[-size:]
    return [CONSTANT_BITS[bit] for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> direction
        self.ranges = {}        # name -> (msb, lsb) for vectors
        self.instances = []     # (cell, name, {pin: [bits, msb first]})
        self.assigns = []       # (left bits, right bits)

    def bits(self, name, select=None):
        if select is not None:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [(name, None)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("the netlist ends inside a statement")
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}' but found '{token[1]}' near token {self.index}")
        self.index += 1
        return token[1]

    def number(self):
        return int(self.take())

    def select(self):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                return module.bits(name, self.select())
            return module.bits(name)
        raise NetlistError(f"unexpected '{value}' in an expression near token {self.index}")

    def declaration(self, module, keyword):
        select = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            select = self.select()
        while True:
            name = self.take()
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if select is not None:
                module.ranges[name] = select
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' in the declaration of {name}")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            while self.take() != ";":
                pass
        else:
            self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module, self.take())
            else:
                raise NetlistError(f"unexpected '{value}' in module {module.name}")


def read_verilog(path, top=None):
    tokens = tokenize(Path(path).read_text())
    parser = Parser(tokens)
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] != "module":
            raise NetlistError(f"unexpected '{parser.peek()[1]}' outside a module")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    if top is None:
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules; name the top")
        top = next(iter(modules))
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return Netlist(modules[top])


class Netlist:
    """Flat connectivity: every bit is a net, and assigns join nets."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.cells = {}
        self.loads = defaultdict(list)      # net -> [(instance, pin)]
        self.drivers = defaultdict(list)    # net -> [(instance, pin)]
        self.pins = {}                      # instance -> {pin: net}
        for cell, name, pins in module.instances:
            if name in self.cells:
                raise NetlistError(f"two instances named {name}")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    self.pins[name][pin_name] = self.find(bit)
        self.port_nets = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.port_nets[bit] = (self.find(bit), direction)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Constants and ports stay the representative of their net.
        if b[0].startswith("'") or b[0] in self.module.ports:
            a, b = b, a
        self.parent[b] = a

    def connect(self, library):
        """Sort pins into drivers and loads by the library's directions."""
        unknown = sorted({cell for cell in self.cells.values() if cell not in library})
        if unknown:
            raise NetlistError(f"cells missing from the Liberty files: {', '.join(unknown[:8])}")
        for name, pins in self.pins.items():
            info = library[self.cells[name]]
            for pin, net in pins.items():
                direction = info.direction(pin)
                if direction is None:
                    raise NetlistError(f"{name} ({self.cells[name]}) has no pin {pin} in Liberty")
                (self.drivers if direction == "output" else self.loads)[net].append((name, pin))

    def port_of(self, net):
        for bit, (port_net, direction) in self.port_nets.items():
            if port_net == net:
                return bit, direction
        return None

    def bit_name(self, bit):
        name, index = bit
        return name if index is None else f"{name}[{index}]"


# LIBERTY

GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
BRACE = re.compile(r"[{}]")

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}              # pin or bus bit -> attributes
        self.buses = {}             # bus -> direction
        self.clock_pins = []        # pins named in an ff group's clocked_on
        self.latch_enables = []
        self.latch_data = []
        self.clock_gate = False
        self.gate_clock = None      # clock input of an integrated clock gate
        self.gate_output = None
        self.scan_in = None
        self.scan_enable = None

    def direction(self, pin):
        direction = self.pins.get(pin, {}).get("direction")
        return direction or self.buses.get(pin.split("[")[0])

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]

    def follower(self):
        """(input, inverting) for a buffer or an inverter, else None."""
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.clock_pins or self.latch_enables:
            return None
        function = self.pins[outputs[0]].get("function", "").replace(" ", "")
        source = inputs[0]
        if function in (source, f"({source})"):
            return source, False
        if function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
            return source, True
        return None


def liberty_groups(text, start, end):
    """(keyword, argument, body start, body end) of each group directly inside text[start:end]."""
    position = start
    while True:
        match = GROUP.search(text, position, end)
        if not match:
            return
        depth, cursor = 1, match.end()
        while depth:
            brace = BRACE.search(text, cursor, end)
            if not brace:
                raise NetlistError(f"unbalanced braces in the group {match.group(1)} ({match.group(2)})")
            depth += 1 if brace.group() == "{" else -1
            cursor = brace.end()
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), cursor - 1
        position = cursor


def liberty_attributes(text, start, end):
    """Simple attributes of a group body, with nested groups left out."""
    flat, depth, piece = [], 0, start
    for match in BRACE.finditer(text, start, end):
        if match.group() == "{":
            if depth == 0:
                flat.append(text[piece:match.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                piece = match.end()
    flat.append(text[piece:end])
    attributes = {}
    for key, value in re.findall(r'(\w+)\s*:\s*("[^"]*"|[^;\n]+)\s*;', "".join(flat)):
        attributes[key] = value.strip().strip('"')
    return attributes


def read_liberty(paths):
    library = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        found = 0
        for _, _, library_start, library_end in liberty_groups(text, 0, len(text)):
            for keyword, argument, start, end in liberty_groups(text, library_start, library_end):
                if keyword != "cell":
                    continue
                found += 1
                library[argument] = read_cell(text, argument, start, end)
        if not found:
            raise NetlistError(f"{path} holds no cell")
    return library


def read_cell(text, name, start, end):
    cell = Cell(name)
    cell.clock_gate = "clock_gating_integrated_cell" in liberty_attributes(text, start, end)
    for keyword, argument, body_start, body_end in liberty_groups(text, start, end):
        attributes = liberty_attributes(text, body_start, body_end)
        if keyword == "pin":
            cell.pins[argument] = attributes
            if attributes.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = argument
            if attributes.get("clock_gate_out_pin") == "true":
                cell.gate_output = argument
        elif keyword == "bus":
            cell.buses[argument] = attributes.get("direction")
            for _, bit, bit_start, bit_end in liberty_groups(text, body_start, body_end):
                if ":" not in bit:
                    cell.pins[bit] = {"direction": cell.buses[argument],
                                      **liberty_attributes(text, bit_start, bit_end)}
        elif keyword == "ff" and "clocked_on" in attributes:
            cell.clock_pins += re.findall(r"\w+", attributes["clocked_on"])
        elif keyword == "latch" and "enable" in attributes:
            cell.latch_enables += re.findall(r"\w+", attributes["enable"])
            cell.latch_data += re.findall(r"\w+", attributes.get("data_in", ""))
        elif keyword == "test_cell":
            for _, pin, pin_start, pin_end in liberty_groups(text, body_start, body_end):
                signal = liberty_attributes(text, pin_start, pin_end).get("signal_type")
                if signal == "test_scan_in":
                    cell.scan_in = pin
                elif signal == "test_scan_enable":
                    cell.scan_enable = pin
    return cell
