import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.VERBOSE)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise ValueError(f"unexpected character {match.group()!r}")
        yield kind, match.group()


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        self.drivers = {}
        self.loads = {}

    # NET ALIASES FROM ASSIGN STATEMENTS
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a == b:
            return
        if b.startswith("1'b") or b in self.ports:
            a, b = b, a
        self.parent[b] = a

    def bits(self, name):
        if name.startswith("\\") or name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return [self.find(bit) for bit in self.bits(name)]

    def driver(self, bit):
        return self.drivers.get(self.find(bit))


def parse_expression(stream, netlist):
    kind, text = stream.peek()
    if text == "{":
        stream.next()
        bits = []
        while True:
            bits += parse_expression(stream, netlist)
            kind, text = stream.next()
            if text == "}":
                return bits
            if text != ",":
                raise ValueError(f"bad concatenation near {text}")
    if text == ")":
        return []
    stream.next()
    if kind == "number":
        width, _, value = text.partition("'")
        digits = value[1:].replace("_", "")
        if value[:1] in "bB":
            size = int(width) if width else len(digits)
            digits = digits.zfill(size)[-size:]
            return [f"1'b{digit}" for digit in digits]
        number = int(digits, 16 if value[:1] in "hH" else 10) if value else int(text)
        size = int(width) if width else 32
        return [f"1'b{(number >> i) & 1}" for i in reversed(range(size))]
    if kind == "escaped":
        return [text]
    if stream.peek()[1] == "[":
        stream.next()
        high = int(stream.next()[1])
        low = high
        if stream.peek()[1] == ":":
            stream.next()
            low = int(stream.next()[1])
        stream.next()
        step = -1 if high >= low else 1
        return [f"{text}[{i}]" for i in range(high, low + step, step)]
    return netlist.bits(text)


class Stream:
    def __init__(self, items):
        self.items = list(items)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def next(self):
        item = self.peek()
        self.position += 1
        return item

    def until(self, symbol):
        while self.next()[1] not in (symbol, ""):
            pass


def read(path, top=None):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.split(r"\bendmodule\b", text)
    chosen = None
    for body in modules:
        match = re.search(r"\bmodule\s+(\\\S+|\w+)", body)
        if match and (top is None or match.group(1) == top):
            chosen = body[match.start():]
    if chosen is None:
        raise ValueError(f"module {top} not found in {path}")

    netlist = Netlist()
    stream = Stream(tokens(chosen))
    stream.until(";")
    while stream.peek()[0] != "end":
        kind, word = stream.next()
        if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            width = None
            if stream.peek()[1] == "[":
                stream.next()
                msb = int(stream.next()[1])
                stream.next()
                lsb = int(stream.next()[1])
                stream.next()
                width = (msb, lsb)
            while True:
                kind, name = stream.next()
                if width:
                    netlist.widths[name] = width
                if word in ("input", "output", "inout"):
                    netlist.ports[name] = word
                separator = stream.next()[1]
                if separator == ";":
                    break
        elif word == "assign":
            left = parse_expression(stream, netlist)
            stream.next()
            right = parse_expression(stream, netlist)
            stream.next()
            for a, b in zip(left, right):
                netlist.join(a, b)
        elif kind in ("name", "escaped"):
            cell = word
            if stream.peek()[1] == "#":
                stream.next()
                depth = 0
                while True:
                    text = stream.next()[1]
                    depth += text == "("
                    depth -= text == ")"
                    if depth == 0:
                        break
            name = stream.next()[1]
            instance = Instance(cell, name)
            stream.next()
            while True:
                text = stream.next()[1]
                if text == ")":
                    break
                if text == ",":
                    continue
                if text != ".":
                    raise ValueError(f"{name}: ordered connections are not read")
                pin = stream.next()[1]
                stream.next()
                instance.pins[pin] = parse_expression(stream, netlist)
                stream.next()
            stream.next()
            netlist.instances[name] = instance
        else:
            stream.until(";")

    for name, direction in netlist.ports.items():
        for bit in netlist.bits(name):
            netlist.find(bit)
    for instance in netlist.instances.values():
        for pin, bits in instance.pins.items():
            instance.pins[pin] = [netlist.find(bit) for bit in bits]
            output = pin in OUTPUT_PINS
            for index, bit in enumerate(instance.pins[pin]):
                if output:
                    netlist.drivers[bit] = (instance, pin, index)
                else:
                    netlist.loads.setdefault(bit, []).append((instance, pin, index))
    return netlist
