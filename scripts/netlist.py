# ============================================================================
# netlist.py   Reader for flat structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}
        self.spans = {}


class Netlist:
    """One flat module. Nets are bit names; constants are 1'b0, 1'b1, 1'bx."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self._tokenize()
        self._parse()

    # ------------------------------------------------------------------------
    # Tokens
    # ------------------------------------------------------------------------

    def _tokenize(self):
        kinds = []
        values = []
        starts = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "attribute", "comment"):
                continue
            if kind == "other":
                line = self.text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{self.path}:{line}: unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
                if PLAIN_NAME.match(value) is None:
                    value = "\\" + value
            kinds.append(kind)
            values.append(value)
            starts.append(match.start())
        self.kinds = kinds
        self.values = values
        self.starts = starts
        self.position = 0

    def _line(self, index=None):
        if index is None:
            index = self.position
        index = min(index, len(self.starts) - 1)
        return self.text.count("\n", 0, self.starts[index]) + 1

    def _fail(self, message):
        raise NetlistError(f"{self.path}:{self._line()}: {message}")

    def _peek(self, offset=0):
        index = self.position + offset
        if index >= len(self.values):
            return None
        return self.values[index]

    def _next(self):
        if self.position >= len(self.values):
            self._fail("unexpected end of file")
        value = self.values[self.position]
        self.position += 1
        return value

    def _expect(self, value):
        found = self._next()
        if found != value:
            self.position -= 1
            self._fail(f"expected {value!r}, found {found!r}")

    def _name(self):
        if self.position >= len(self.values) or self.kinds[self.position] != "name":
            self._fail(f"expected a name, found {self._peek()!r}")
        return self._next()

    def _integer(self):
        value = self._next()
        if not value.isdigit():
            self.position -= 1
            self._fail(f"expected an integer, found {value!r}")
        return int(value)

    # ------------------------------------------------------------------------
    # Statements
    # ------------------------------------------------------------------------

    def _parse(self):
        self._expect("module")
        self.module = self._name()
        if self._peek() == "(":
            self._skip_group("(", ")")
        self._expect(";")
        while True:
            word = self._peek()
            if word is None:
                self._fail("missing endmodule")
            if word == "endmodule":
                self._next()
                break
            if word in DECLARATIONS:
                self._declaration()
            elif word == "assign":
                self._assign()
            elif self.kinds[self.position] == "name":
                self._instance()
            else:
                self._fail(f"unparsed statement at {word!r}")
        if self._peek() is not None:
            self._fail("text after endmodule (one flat module expected)")

    def _skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self._next()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def _range(self):
        self._expect("[")
        msb = self._integer()
        self._expect(":")
        lsb = self._integer()
        self._expect("]")
        return msb, lsb

    def _declaration(self):
        kind = self._next()
        if self._peek() == "wire":
            self._next()
        bounds = self._range() if self._peek() == "[" else None
        while True:
            name = self._name()
            if bounds is not None:
                self.widths[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            value = self._next()
            if value == ";":
                return
            if value != ",":
                self.position -= 1
                self._fail(f"unexpected {value!r} in a declaration")

    def _assign(self):
        self._expect("assign")
        left = self._expression()
        self._expect("=")
        right = self._expression()
        self._expect(";")
        if len(left) != len(right):
            self._fail(f"assign of {len(right)} bits to {len(left)} bits")
        self.assigns.extend(zip(left, right))

    def _instance(self):
        start = self.starts[self.position]
        cell = self._name()
        if self._peek() == "#":
            self._fail("parameterized instance")
        name = self._name()
        instance = Instance(cell, name, start, None)
        self._expect("(")
        if self._peek() != ")":
            while True:
                self._expect(".")
                pin = self._name()
                self._expect("(")
                first = self.position
                if self._peek() == ")":
                    bits = []
                else:
                    bits = self._expression()
                instance.spans[pin] = (self.starts[first], self.starts[self.position])
                self._expect(")")
                if pin in instance.pins:
                    self._fail(f"{name}: pin {pin} connected twice")
                instance.pins[pin] = bits
                if self._peek() == ",":
                    self._next()
                    continue
                break
        self._expect(")")
        self._expect(";")
        instance.end = self.starts[self.position - 1] + 1
        self.instances.append(instance)

    # ------------------------------------------------------------------------
    # Expressions, as a list of bits from the most significant
    # ------------------------------------------------------------------------

    def _expression(self):
        if self._peek() == "{":
            self._next()
            bits = []
            while True:
                bits.extend(self._expression())
                value = self._next()
                if value == "}":
                    return bits
                if value != ",":
                    self.position -= 1
                    self._fail(f"unexpected {value!r} in a concatenation")
        if self.kinds[self.position] == "number":
            return self._constant(self._next())
        name = self._name()
        if self._peek() != "[":
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        self._next()
        msb = self._integer()
        if self._peek() == ":":
            self._next()
            lsb = self._integer()
            self._expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self._expect("]")
        return [f"{name}[{msb}]"]

    def _constant(self, text):
        text = text.replace(" ", "").replace("_", "")
        if "'" not in text:
            self._fail(f"unsized constant {text}")
        size, value = text.split("'")
        value = value.lstrip("sS")
        base = value[0].lower()
        digits = value[1:].lower()
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = []
            for digit in digits:
                if digit in "xz?":
                    bits.extend(digit * 4)
                else:
                    bits.extend(format(int(digit, 16), "04b"))
        else:
            self._fail(f"constant base {base} not handled")
        width = int(size) if size else len(bits)
        bits = (["0"] * width + bits)[-width:]
        return ["1'b" + ("x" if bit in "xz?" else bit) for bit in bits]


# ----------------------------------------------------------------------------
# Cell pin directions from Verilog models
# ----------------------------------------------------------------------------

MODULE = re.compile(r"\bmodule\s+(\S+?)\s*[#(;](.*?)\bendmodule\b", re.DOTALL)
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([^;()]*?)\s*(?=;|\)\s*;|,\s*(?:input|output|inout)\b)", re.DOTALL)


def pin_directions(paths):
    """Map of cell to {pin: direction}, read from the port declarations."""
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.DOTALL)
        for match in MODULE.finditer(text):
            pins = {}
            for port in PORT.finditer(match.group(2)):
                for name in port.group(2).split(","):
                    name = name.strip()
                    if name:
                        pins[name] = port.group(1)
            cells[match.group(1)] = pins
    return cells
