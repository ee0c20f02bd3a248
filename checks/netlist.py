"""Structural Verilog reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Reader:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ValueError("netlist ends early")
        value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", word):
            width, value = word.split("'")
            radix, digits = value[0].lower(), value[1:].replace("_", "")
            if radix != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[radix]))[2:]
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit.lower()}" for digit in digits]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    def instance(self, module):
        kind = self.take()
        if self.peek() == "#":
            depth = 0
            self.take()
            while True:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.take() != ".":
                continue
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((kind, name, connections))


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            modules.update(Reader(stream.read()).modules())
    return modules


class Flat:
    """Leaf instances of a hierarchy with their pins on merged nets"""

    def __init__(self, modules, top):
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.visit(modules, self.top, "", {})
        self.leaves = [(path, kind, {pin: self.find(net) for pin, net in pins.items()})
                       for path, kind, pins in self.leaves]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def visit(self, modules, module, prefix, binding):
        def net(bit):
            return bit if bit.startswith("1'b") else binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            if len(left) != len(right):
                raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                self.join(net(first), net(second))
        for kind, name, connections in module.instances:
            if kind in modules:
                inner = modules[kind]
                inner_binding = {}
                for pin, bits in connections.items():
                    formal = inner.bits(pin)
                    if bits and len(formal) != len(bits):
                        raise ValueError(f"{prefix}{name}.{pin}: {len(bits)} bits on a {len(formal)}-bit port")
                    for inner_bit, bit in zip(formal, bits):
                        inner_binding[inner_bit] = net(bit)
                self.visit(modules, inner, f"{prefix}{name}/", inner_binding)
            else:
                pins = {pin: net(bits[0]) for pin, bits in connections.items() if bits}
                self.leaves.append((prefix + name, kind, pins))
