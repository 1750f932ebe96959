import re

TOKEN = re.compile(
    r"""\s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;.:=#])
    )""",
    re.VERBOSE | re.DOTALL,
)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins", "line")

    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.pins = {}  # pin name -> list of bit nets, most significant first
        self.line = line


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # port names in header order
        self.directions = {}  # port name -> input / output / inout
        self.ranges = {}  # bus name -> (msb, lsb)
        self.wires = []
        self.instances = []
        self.assigns = []  # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].lstrip()
            if not rest:
                break
            line += text.count("\n", position, length - len(rest))
            raise NetlistError(f"{path}:{line}: cannot read {rest[:40]!r}")
        line += text.count("\n", position, match.start(match.lastgroup))
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "comment":
            if kind == "escaped":
                value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind == "comment" else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def take_name(self):
        kind, value, _ = self.tokens[self.position] if self.position < len(self.tokens) else (None, None, 0)
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        self.position += 1
        return value

    def take_int(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take_name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take_name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                self.check_names(module)
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif word is None:
                self.fail(f"module {module.name} has no endmodule")
            else:
                self.instance(module)

    def check_names(self, module):
        # Nets and instances share one name space, so a clash is an error in
        # every simulator even where the layout tools accept it.
        nets = set(module.wires) | set(module.directions)
        clashes = sorted(instance.name for instance in module.instances if instance.name in nets)
        if clashes:
            shown = ", ".join(clashes[:5])
            count = len(clashes)
            raise NetlistError(f"{self.path}: module {module.name} has {count} instances named like nets: {shown}")

    def declaration(self, module):
        kind = self.take()
        bus = None
        if self.peek() == "[":
            self.take("[")
            msb = self.take_int()
            self.take(":")
            lsb = self.take_int()
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take_name()
            if kind != "wire":
                module.directions[name] = kind
            elif name not in module.directions:
                module.wires.append(name)
            if bus:
                module.ranges[name] = bus
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """Returns the bits of a connection, most significant first."""
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.tokens[self.position][0]
        if kind == "number":
            return constant_bits(self.take(), self)
        name = self.take_name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.take_int()
        if self.peek() == ":":
            self.take(":")
            low = self.take_int()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)} bits")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        line = self.tokens[self.position][2]
        cell = self.take_name()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell} are not supported")
        instance = Instance(self.take_name(), cell, line)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {instance.name} uses ordered connections")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if pin in instance.pins:
                self.fail(f"pin {pin} of {instance.name} connected twice")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(text, parser):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> index) & 1}" for index in range(31, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base != "b" and any(char in "xz?" for char in digits):
        parser.fail(f"constant {text} is not supported")
    bits = digits if base == "b" else bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        parsed = Parser(tokenize(text, path), path).modules()
        for name in parsed:
            if name in modules:
                raise NetlistError(f"{path}: module {name} is also defined in an earlier file")
        modules.update(parsed)
    return modules


# WRITER
def reference(bits):
    names = [bit + " " if bit.startswith("\\") else bit for bit in bits]
    return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"


def write(modules, path):
    with open(path, "w") as stream:
        for module in modules.values():
            stream.write(f"module {module.name} ({', '.join(module.ports)});\n")
            for name in module.ports:
                stream.write(f" {module.directions[name]} {declared(module, name)};\n")
            for name in module.wires:
                stream.write(f" wire {declared(module, name)};\n")
            for left, right in module.assigns:
                stream.write(f" assign {reference([left])} = {reference([right])};\n")
            for instance in module.instances:
                pins = ", ".join(f".{pin}({reference(bits) if bits else ''})" for pin, bits in instance.pins.items())
                stream.write(f" {instance.cell} {reference([instance.name])} ({pins});\n")
            stream.write("endmodule\n\n")


def declared(module, name):
    text = name + " " if name.startswith("\\") else name
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        return f"[{msb}:{lsb}] {text}"
    return text
