"""Gate netlist reader."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size)
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(character * 4 if character in "xz?" else format(int(character, 16), "04b")
                       for character in digits)
    elif base == "o":
        text = "".join(character * 3 if character in "xz?" else format(int(character, 8), "03b")
                       for character in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + ("x" if character in "xz?" else character) for character in text]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("unexpected end of the netlist")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise ValueError(f"expected '{expected}' but found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.name())
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token[1:] if token.startswith("\\") else token)
                self.take(")")
            self.take(";")
            self.items(module)
            found[module.name] = module
        return found

    def items(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise ValueError(f"{module.name}: '{token}' is not expected in a gate netlist")
            else:
                instance = Instance(token[1:] if token.startswith("\\") else token, None)
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        step = self.take()
                        depth += {"(": 1, ")": -1}.get(step, 0)
                instance.name = self.name()
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.name()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            found = Parser(netlist.read()).modules()
        for name, module in found.items():
            if name in modules:
                raise ValueError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


class Design:
    """A hierarchy flattened to leaf cells on nets joined across ports and assigns."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.leaves = []
        self.boxes = []
        self.walk(self.top, "")
        self.pins_on = {}
        for path, instance in self.leaves:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    key = (instance, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    self.pins_on.setdefault(self.root(bit), []).append(key)

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def root(self, net):
        return self.find(net)

    def walk(self, module, prefix):
        def flat(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for target, source in module.assigns:
            if len(target) != len(source):
                raise ValueError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                self.join(flat(left), flat(right))
        for instance in module.instances:
            inner = self.modules.get(instance.cell)
            if inner is None:
                pins = {pin: [flat(bit) for bit in bits] for pin, bits in instance.pins.items()}
                leaf = Instance(instance.cell, prefix + instance.name)
                leaf.pins = pins
                self.leaves.append((prefix, leaf))
                continue
            inner_prefix = f"{prefix}{instance.name}/"
            for pin, bits in instance.pins.items():
                ports = inner.bits(pin)
                if len(ports) != len(bits):
                    raise ValueError(f"{instance.name}.{pin}: {len(bits)} bits on a port of {len(ports)}")
                for outer, port in zip(bits, ports):
                    self.join(flat(outer), inner_prefix + port)
            self.boxes.append(prefix + instance.name)
            self.walk(inner, inner_prefix)
