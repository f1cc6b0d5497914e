import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

# Output pins of the kit's cells and of the SRAM macro. Every other pin is read
# as an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}          # bit name -> "input" or "output"
        self.instances = {}      # name -> (master, {pin: [bit, ...]})
        self.drivers = {}        # bit -> (instance, pin), or (None, port)
        self.loads = {}          # bit -> [(instance, pin), ...], (None, port) for outputs
        self.aliases = {}

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def connect(self):
        for name, direction in self.ports.items():
            bit = self.net(name)
            if direction == "input":
                self._drive(bit, None, name)
            else:
                self.loads.setdefault(bit, []).append((None, name))
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    bit = self.net(bit)
                    if pin in OUTPUT_PINS:
                        self._drive(bit, name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def _drive(self, bit, instance, pin):
        if bit in self.drivers:
            raise NetlistError(f"net {bit} has two drivers, {self.drivers[bit]} and {(instance, pin)}")
        self.drivers[bit] = (instance, pin)

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits or len(bits) != 1 or bits[0] is None:
            return None
        return self.net(bits[0])


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, match.start()
    if position != len(text):
        yield "unreadable", text[position:position + 40], position


class Reader:
    def __init__(self, text):
        self.text = text
        self.stream = tokens(text)
        self.current = next(self.stream, None)

    def fail(self, message):
        if self.current is None:
            raise NetlistError(f"the netlist ends early ({message})")
        line = self.text.count("\n", 0, self.current[2]) + 1
        raise NetlistError(f"line {line}: {message}")

    def peek(self):
        if self.current is None:
            self.fail("inside a statement")
        if self.current[0] == "unreadable":
            self.fail(f"cannot read {self.current[1]!r}")
        return self.current

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.current = next(self.stream, None)
        return token[1]

    def at(self, value):
        return self.current is not None and self.current[1] == value

    def skip_statement(self):
        while not self.at(";"):
            self.take()
        self.take(value=";")

    def range(self):
        if not self.at("["):
            return None
        self.take(value="[")
        high = int(self.take("number"))
        self.take(value=":")
        low = int(self.take("number"))
        self.take(value="]")
        return high, low

    def bit(self):
        if self.peek()[0] == "constant":
            self.take()
            return [None]
        name = self.take("name")
        if self.at("["):
            self.take(value="[")
            index = self.take("number")
            self.take(value="]")
            return [f"{name}[{index}]"]
        return [name]

    def expression(self):
        if self.at("{"):
            self.take(value="{")
            bits = self.expression()
            while self.at(","):
                self.take(value=",")
                bits += self.expression()
            self.take(value="}")
            return bits
        return self.bit()


def expand(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    netlist = Netlist()
    reader.take(value="module")
    netlist.top = reader.take("name")
    reader.skip_statement()

    while True:
        keyword = reader.take("name")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout"):
            if keyword == "inout":
                reader.fail("inout ports are not handled")
            bounds = reader.range()
            names = [reader.take("name")]
            while reader.at(","):
                reader.take(value=",")
                names.append(reader.take("name"))
            reader.take(value=";")
            for name in names:
                for bit in expand(name, bounds):
                    netlist.ports[bit] = keyword
        elif keyword == "wire":
            reader.skip_statement()
        elif keyword == "assign":
            target = reader.bit()
            reader.take(value="=")
            source = reader.bit()
            reader.take(value=";")
            if target[0] is None:
                reader.fail("assign to a constant")
            if source[0] is not None:
                netlist.aliases[target[0]] = source[0]
        else:
            master = keyword
            name = reader.take("name")
            pins = {}
            reader.take(value="(")
            while not reader.at(")"):
                reader.take(value=".")
                pin = reader.take("name")
                reader.take(value="(")
                pins[pin] = [] if reader.at(")") else reader.expression()
                reader.take(value=")")
                if reader.at(","):
                    reader.take(value=",")
            reader.take(value=")")
            reader.take(value=";")
            if name in netlist.instances:
                reader.fail(f"instance {name} is declared twice")
            netlist.instances[name] = (master, pins)

    netlist.connect()
    return netlist
