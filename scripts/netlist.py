# =============================================================================
# netlist.py : gate-level Verilog reader, flattened to bit nets
# =============================================================================

import re


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`(?:timescale|celldefine|endcelldefine|default_nettype)\b[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<mark>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("name", "escaped", "number", "mark"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append(Token(kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


# -----------------------------------------------------------------------------
# Modules
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("file ends inside a statement")
        return self.tokens[self.index]

    def take(self, text=None):
        token = self.peek()
        if text is not None and token.text != text:
            raise NetlistError(f"line {token.line}: expected {text!r}, found {token.text!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token.kind != "name":
            raise NetlistError(f"line {token.line}: expected a name, found {token.text!r}")
        return token.text

    def integer(self):
        token = self.take()
        if token.kind != "number" or not token.text.isdigit():
            raise NetlistError(f"line {token.line}: expected an index, found {token.text!r}")
        return int(token.text)

    def range(self):
        if self.peek().text != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    # Expressions become lists of bits, most significant first
    def expression(self):
        token = self.peek()
        if token.text == "{":
            self.take("{")
            if self.peek().kind == "number" and self.tokens[self.index + 1].text == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek().text == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if token.kind == "number":
            self.take()
            return ("constant", token.text)
        name = self.name()
        if self.peek().text == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek().text == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            return ("select", name, high, low)
        return ("net", name)

    def declaration(self, module, kind):
        if self.peek().text in ("wire", "reg", "logic"):
            self.take()
        width = self.range()
        while True:
            net = self.name()
            module.ranges[net] = width
            if kind in ("input", "output", "inout") and net not in module.ports:
                module.ports.append(net)
            if self.peek().text != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module, cell):
        if self.peek().text == "#":
            self.take("#")
            self.skip_group()
        while True:
            name = self.name()
            if self.peek().text == "[":
                raise NetlistError(f"line {self.peek().line}: instance arrays are not handled")
            self.take("(")
            pins = {}
            while self.peek().text != ")":
                if self.peek().text != ".":
                    raise NetlistError(f"line {self.peek().line}: {cell} {name} is connected by position")
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = None if self.peek().text == ")" else self.expression()
                self.take(")")
                if self.peek().text == ",":
                    self.take(",")
            self.take(")")
            module.instances.append(Instance(cell, name, pins))
            if self.peek().text != ",":
                break
            self.take(",")
        self.take(";")

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            text = self.take().text
            depth += (text == "(") - (text == ")")

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek().text == "(":
            self.take("(")
            while self.peek().text != ")":
                token = self.peek()
                if token.text in ("input", "output", "inout"):
                    self.take()
                    if self.peek().text in ("wire", "reg", "logic"):
                        self.take()
                    width = self.range()
                    net = self.name()
                    module.ranges[net] = width
                    module.ports.append(net)
                    # Further names in the same list share the direction
                    while self.peek().text == "," and self.tokens[self.index + 1].kind == "name" \
                            and self.tokens[self.index + 1].text not in DECLARATIONS:
                        self.take(",")
                        net = self.name()
                        module.ranges[net] = width
                        module.ports.append(net)
                else:
                    module.ports.append(self.name())
                if self.peek().text == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token.text == "endmodule":
                self.take()
                return module
            if token.kind != "name":
                raise NetlistError(f"line {token.line}: unexpected {token.text!r}")
            if token.text in DECLARATIONS:
                self.take()
                self.declaration(module, token.text)
            elif token.text == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right, token.line))
                    if self.peek().text != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                cell = self.name()
                self.instance(module, cell)

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            token = self.peek()
            if token.text != "module":
                raise NetlistError(f"line {token.line}: expected a module, found {token.text!r}")
            module = self.module()
            if module.name in found:
                raise NetlistError(f"module {module.name} is defined twice")
            found[module.name] = module
        if not found:
            raise NetlistError("no module found")
        return found


# -----------------------------------------------------------------------------
# Flattening
# -----------------------------------------------------------------------------

CONSTANT_BITS = {"0": "'0", "1": "'1"}


def constant_bits(text):
    match = re.fullmatch(r"([0-9]*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if match is None:
        width, base, digits = 32, "d", text
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base, digits = match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            return ["'x"] * width
        bits = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit[0] * per_digit
            else:
                bits += format(int(digit, 16), "b").zfill(per_digit)
    bits = bits[-width:].rjust(width, "0")
    return [CONSTANT_BITS.get(bit, "'x") for bit in bits]


class Design:
    """Flat view: leaf cell instances whose pins name bit nets."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.parent = {}
        self.cells = []
        self.port_bits = {}
        top_module = modules[top]
        for port in top_module.ports:
            self.port_bits[port] = self.bits(top_module, "", ("net", port))
        self.expand(top_module, "")

    # Union-find over bit names
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants stay the root, so that a tied net is seen as one
        if second.startswith("'"):
            first, second = second, first
        self.parent[second] = first

    def bits(self, module, prefix, expression):
        kind = expression[0]
        if kind == "constant":
            return constant_bits(expression[1])
        if kind == "concat":
            result = []
            for part in expression[1]:
                result += self.bits(module, prefix, part)
            return result
        if kind == "repeat":
            return self.bits(module, prefix, expression[2]) * expression[1]
        name = expression[1]
        width = module.ranges.get(name)
        if kind == "net":
            if width is None:
                return [prefix + name]
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{prefix}{name}[{index}]" for index in range(msb, lsb + step, step)]
        high, low = expression[2], expression[3]
        if width is None:
            raise NetlistError(f"{module.name}: {name} is selected but has no range")
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]

    def expand(self, module, prefix):
        for left, right, line in module.assigns:
            left_bits = self.bits(module, prefix, left)
            right_bits = self.bits(module, prefix, right)
            if len(right_bits) < len(left_bits):
                right_bits = ["'0"] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                self.join(source, target)
        for instance in module.instances:
            path = prefix + instance.name
            child = self.modules.get(instance.cell)
            if child is None:
                pins = {}
                for pin, expression in instance.pins.items():
                    pins[pin] = [] if expression is None else self.bits(module, prefix, expression)
                self.cells.append((path, instance.cell, pins))
                continue
            child_prefix = path + "/"
            for pin, expression in instance.pins.items():
                if pin not in child.ports:
                    raise NetlistError(f"{path}: {instance.cell} has no port {pin}")
                if expression is None:
                    continue
                outer = self.bits(module, prefix, expression)
                inner = self.bits(child, child_prefix, ("net", pin))
                if len(outer) != len(inner):
                    raise NetlistError(f"{path}.{pin}: {len(outer)} bits to a {len(inner)}-bit port")
                for first, second in zip(outer, inner):
                    self.join(first, second)
            self.expand(child, child_prefix)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = Parser(tokenize(text)).modules()
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"no single top module: {', '.join(sorted(tops)) or 'none'}")
    return Design(modules, tops[0])
