import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # name -> (direction, msb, lsb), msb None for a scalar
        self.nets = {}        # name -> (msb, lsb)
        self.assigns = []     # (lhs, rhs) expressions
        self.instances = []   # (master, name, {pin: expression})

    def width(self, name):
        msb, lsb = self.nets.get(name, (None, None))
        return 1 if msb is None else abs(msb - lsb) + 1

    def bits(self, expression):
        kind = expression[0]
        if kind == "net":
            name = expression[1]
            msb, lsb = self.nets.get(name, (None, None))
            if msb is None:
                return [name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        if kind == "bit":
            return ["%s[%d]" % (expression[1], expression[2])]
        if kind == "range":
            _, name, msb, lsb = expression
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        if kind == "const":
            return ["'" + bit for bit in expression[1]]
        if kind == "concat":
            bits = []
            for part in expression[1]:
                bits += self.bits(part)
            return bits
        return []


def constant_bits(text):
    if "'" not in text:
        return list(format(int(text), "032b"))
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    width = int(size) if size else 32
    bits = [bit.replace("?", "z") for bit in bits]
    pad = bits[0] if bits[0] in "xz" else "0"
    return ([pad] * (width - len(bits)) + bits)[-width:]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = [match.group() for match in TOKEN.finditer(text)
                       if match.lastgroup != "space"]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError("%s: expected %r, found %r near token %d"
                               % (self.path, expected, token, self.position))
        self.position += 1
        return token

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = []
            while self.peek() != "}":
                parts.append(self.expression())
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return ("concat", parts)
        if token in (")", ","):
            return ("none",)
        if token[0].isdigit() or token[0] == "'":
            return ("const", constant_bits(self.take()))
        name = self.plain(self.take())
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return ("range", name, msb, lsb)
            self.take("]")
            return ("bit", name, msb)
        return ("net", name)

    def declaration(self, module, direction):
        while self.peek() in ("wire", "reg", "signed", "logic"):
            self.take()
        msb, lsb = self.range()
        while True:
            name = self.plain(self.take())
            if direction in DIRECTIONS:
                module.ports[name] = (direction, msb, lsb)
                if name not in module.port_order:
                    module.port_order.append(name)
            module.nets[name] = (msb, lsb)
            if self.peek() == "=":
                self.take("=")
                module.assigns.append((("net", name), self.expression()))
            if self.peek() != ",":
                break
            self.take(",")
            if self.peek() in DIRECTIONS:
                return

    def module(self):
        module = Module(self.plain(self.take()))
        if self.peek() == "#":
            raise NetlistError("%s: parameterized module %s" % (self.path, module.name))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.peek()
                if token in DIRECTIONS:
                    self.take()
                    self.declaration(module, token)
                else:
                    module.port_order.append(self.plain(self.take()))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
                self.take(";")
            elif token == "assign":
                lhs = self.expression()
                self.take("=")
                module.assigns.append((lhs, self.expression()))
                self.take(";")
            elif token in ("timeunit", "timeprecision", "parameter", "localparam"):
                while self.take() != ";":
                    pass
            else:
                self.instance(module, self.plain(token))

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError("%s: parameterized instance of %s in %s"
                               % (self.path, master, module.name))
        name = self.plain(self.take())
        self.take("(")
        pins = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = self.plain(self.take())
                self.take("(")
                pins[pin] = self.expression()
                self.take(")")
            else:
                pins[position] = self.expression()
                position += 1
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token.startswith("`"):
                # compiler directives, such as `timescale 1ns/1ps
                line = self.position
                while self.peek() is not None and self.peek() not in ("module", "`timescale") \
                        and self.position - line < 4:
                    self.take()
            else:
                raise NetlistError("%s: unexpected %r outside a module" % (self.path, token))
        return found


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


# FLAT DESIGN
# Every net bit is keyed by its hierarchical name. Bits joined by an assign or a port are merged,
# and net() gives the key that stands for them. Constants are keyed '0, '1, 'x and 'z.

class Design:

    def __init__(self, modules, top, keep=lambda master: True):
        if top not in modules:
            raise NetlistError("module %s not found in the netlist" % top)
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = []   # (path, master, {pin: [keys, most significant first]})
        self.keep = keep
        self.expand(self.top, "", None)

    def find(self, key):
        parent = self.parent
        root = key
        while root in parent:
            root = parent[root]
        while key in parent and parent[key] != root:
            parent[key], key = root, parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay representatives
        if second.startswith("'"):
            first, second = second, first
        self.parent[second] = first

    def net(self, key):
        return self.find(key)

    def expand(self, module, prefix, binding):
        def key(bit):
            if bit.startswith("'"):
                return bit
            if binding is not None and bit in binding:
                return binding[bit]
            return prefix + bit

        for lhs, rhs in module.assigns:
            for left, right in zip(reversed(module.bits(lhs)), reversed(module.bits(rhs))):
                self.join(key(left), key(right))

        for master, name, pins in module.instances:
            path = prefix + name
            child = self.modules.get(master)
            if child is None:
                if self.keep(master):
                    self.cells.append((path, master,
                                       {pin: [key(bit) for bit in module.bits(expression)]
                                        for pin, expression in pins.items()}))
                continue
            child_binding = {}
            for pin, expression in pins.items():
                if pin not in child.ports:
                    raise NetlistError("%s has no port %s (instance %s)" % (master, pin, path))
                child_bits = child.bits(("net", pin))
                parent_bits = [key(bit) for bit in module.bits(expression)]
                for child_bit, parent_bit in zip(reversed(child_bits), reversed(parent_bits)):
                    child_binding[child_bit] = parent_bit
            self.expand(child, path + "/", child_binding)


def ports(module):
    return [(name,) + module.ports[name] for name in module.port_order]


def outputs_of_models(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=;|\)|\binput\b|\binout\b|\boutput\b)",
                                           match.group(2), re.S):
                body = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", declaration.group(1))
                names.update(name.strip() for name in body.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs
