# Structural netlist reader
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>.)
""", re.S | re.X)


SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = []


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
            if SIMPLE_NAME.fullmatch(value[1:]):
                value = value[1:]
        yield kind, value


# Name a net bit as the netlist writes it, keeping escaped names apart from bus bits
def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def display(bit):
    return bit[1:] if bit.startswith("\\") else bit


class Parser:
    def __init__(self, text, path):
        self.tokens = list(tokens_of(text))
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token == (None, None):
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token[1]}' "
                               f"near token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # Expand one connection into bit names, most significant first
    def expression(self, netlist):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            width, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                raise NetlistError(f"{self.path}: constant {value} is not binary")
            size = int(width) if width else len(digits)
            digits = digits.rjust(size, "0")[-size:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if kind != "name":
            raise NetlistError(f"{self.path}: cannot parse connection at '{value}'")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [bit_name(value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [bit_name(value, msb)]
        if value in netlist.buses:
            msb, lsb = netlist.buses[value]
            step = -1 if msb >= lsb else 1
            return [bit_name(value, index) for index in range(msb, lsb + step, step)]
        return [value]

    def parse(self):
        netlist = Netlist()
        while self.peek() != (None, None):
            kind, value = self.take()
            if value == "module":
                if netlist.module is not None:
                    raise NetlistError(f"{self.path}: more than one module")
                netlist.module = self.take()[1]
                self.skip_statement()
            elif value in ("input", "output", "inout", "wire"):
                bus = self.range()
                while True:
                    name = self.take()[1]
                    if bus:
                        netlist.buses[name] = bus
                    if value != "wire":
                        netlist.ports[name] = (value, bus)
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths")
                netlist.aliases += list(zip(left, right))
            elif value == "endmodule":
                continue
            elif kind == "name":
                cell = value
                instance = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(netlist) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances.append((cell, instance, pins))
            else:
                raise NetlistError(f"{self.path}: cannot parse statement at '{value}'")
        if netlist.module is None:
            raise NetlistError(f"{self.path}: no module")
        return netlist


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    return Parser(text, path).parse()
