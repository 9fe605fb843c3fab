# Scan chain tracing

import gzip
import re


class TraceError(Exception):
    pass


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.latch_enable = None

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{")
QUOTED = re.compile(r"\"[^\"]*\"")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, cells):
    """Add the cells of each Liberty file to the dict cells, by name."""
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if not text:
                    continue
                bare = QUOTED.sub("", text)
                opens = bare.count("{")
                closes = bare.count("}")
                group = GROUP.match(text) if opens else None
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip("\"")
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif cell and kind == "pin" and len(stack) == 3:
                        pin = name
                    elif cell and kind in ("ff", "latch") and len(stack) == 3:
                        cell.kind = kind
                    elif cell and kind == "statetable" and len(stack) == 3:
                        cell.kind = "state"
                for _ in range(closes):
                    if stack:
                        stack.pop()
                if len(stack) < 3:
                    pin = None
                if len(stack) < 2:
                    cell = None
                if group or closes or cell is None:
                    continue
                attribute = ATTRIBUTE.match(text)
                if not attribute:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip()
                if pin and len(stack) == 3 and stack[-1] == "pin":
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                elif len(stack) == 3 and stack[-1] == "latch" and key == "enable":
                    cell.latch_enable = value
    return cells


def evaluate(expression, values):
    """Evaluate a Liberty function with the pin values given (0 or 1)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise TraceError("unbalanced function " + expression)
            result = value
        elif token in ("0", "1"):
            result = int(token)
        elif token in values:
            result = values[token]
        else:
            raise TraceError("function %s uses unknown pin %s" % (expression, token))
        while peek() == "'":
            take()
            result = 1 - result
        return result

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    result = disjunction()
    if peek() is not None:
        raise TraceError("cannot parse function " + expression)
    return result


# Verilog netlists as written by OpenROAD

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S))", re.S)
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.alias = {}
        self.drivers = {}

    def net(self, bit):
        """Canonical name of a net bit, through assign statements."""
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def port_bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        comment, escaped, number, word, integer, symbol = match.groups()
        if comment:
            continue
        if escaped:
            body = escaped[1:]
            tokens.append(body if PLAIN.match(body) else escaped)
        elif number:
            tokens.append(("const", number))
        elif word:
            tokens.append(word)
        elif integer:
            tokens.append(("int", int(integer)))
        elif symbol:
            tokens.append(symbol)
    return tokens


def constant_bits(text):
    size, _, digits = text.partition("'")
    base = digits[0].lower()
    if base == "s":
        digits = digits[1:]
        base = digits[0].lower()
    digits = digits[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else 32
    bits = bits[-width:].rjust(width, "0")
    return ["#" + bit for bit in bits]


def read_netlist(path, modules):
    """Add the modules of a structural Verilog file to the dict modules."""
    with open(path) as handle:
        tokens = tokenize(handle.read())
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise TraceError("%s: expected %r, found %r" % (path, value, tokens[position]))
        position += 1

    def integer():
        nonlocal position
        token = tokens[position]
        if not (isinstance(token, tuple) and token[0] == "int"):
            raise TraceError("%s: expected a number, found %r" % (path, token))
        position += 1
        return token[1]

    def bit_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        position += 1
        msb = integer()
        expect(":")
        lsb = integer()
        expect("]")
        return msb, lsb

    def expression(module):
        """Bits of a connection, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if isinstance(token, tuple):
            position += 1
            if token[0] == "const":
                return constant_bits(token[1])
            return constant_bits("32'd%d" % token[1])
        position += 1
        if tokens[position] == "[":
            position += 1
            msb = integer()
            if tokens[position] == ":":
                position += 1
                lsb = integer()
                expect("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (token, index) for index in range(msb, lsb + step, step)]
            expect("]")
            return ["%s[%d]" % (token, msb)]
        return module.port_bits(token)

    while position < len(tokens):
        expect("module")
        module = Module(tokens[position])
        modules[module.name] = module
        position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = bit_range()
                while True:
                    name = tokens[position]
                    position += 1
                    if span:
                        module.vectors[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise TraceError("%s: assign of unequal widths in %s" % (path, module.name))
                for target, source in zip(left, right):
                    module.alias[target] = source
            else:
                position += 1
                if tokens[position] == "#":
                    raise TraceError("%s: parameterized instance in %s" % (path, module.name))
                instance = Instance(tokens[position], keyword)
                position += 1
                expect("(")
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                    instance.pins[pin] = bits
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances[instance.name] = instance
        position += 1
    return modules


# Connectivity

def pin_directions(cell_name, cells, modules):
    if cell_name in cells:
        return cells[cell_name].directions
    if cell_name in modules:
        return modules[cell_name].ports
    return {}


def connect(module, cells, modules):
    """Find the driver of every net bit of a module."""
    module.drivers = {}
    for name, direction in module.ports.items():
        if direction == "input":
            for bit in module.port_bits(name):
                module.drivers[module.net(bit)] = [("port", name, bit)]
    for instance in module.instances.values():
        directions = pin_directions(instance.cell, cells, modules)
        for pin, bits in instance.pins.items():
            if directions.get(pin) != "output":
                continue
            for bit in bits:
                module.drivers.setdefault(module.net(bit), []).append(("pin", instance, pin))


def pin_net(module, instance, pin):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1:
        raise TraceError("%s/%s is not connected" % (instance.name, pin))
    return module.net(bits[0])


def driver_of(module, net):
    if net.startswith("#"):
        return ("const", net[1:])
    entries = module.drivers.get(net, [])
    if len(entries) != 1:
        raise TraceError("net %s in %s has %d drivers" % (net, module.name, len(entries)))
    return entries[0]


def single_input(cell):
    """The only input of a buffer or inverter and whether it inverts, else None."""
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.kind != "logic" or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    function = cell.functions[outputs[0]]
    low = evaluate(function, {inputs[0]: 0})
    high = evaluate(function, {inputs[0]: 1})
    if (low, high) == (0, 1):
        return inputs[0], 0
    if (low, high) == (1, 0):
        return inputs[0], 1
    return None


def shift_value(module, net, cells, depth=0):
    """Value of a net while scan_en is 1 and the chains shift, or None."""
    if depth > 64:
        return None
    source = driver_of(module, net)
    if source[0] == "const":
        return int(source[1]) if source[1] in "01" else None
    if source[0] == "port":
        return 1 if source[1] == "scan_en" else None
    instance = source[1]
    cell = cells.get(instance.cell)
    if cell is None:
        return None
    if cell.kind == "logic" and not cell.inputs() and cell.outputs():
        return evaluate(cell.functions[source[2]], {})
    through = single_input(cell)
    if through is None:
        return None
    value = shift_value(module, pin_net(module, instance, through[0]), cells, depth + 1)
    return None if value is None else value ^ through[1]


class Chain:
    def __init__(self, scan_out):
        self.scan_in = None
        self.scan_out = scan_out
        self.flops = []
        self.latches = []
        self.tiles = []
        self.length = 0
        self.inversions = 0
        self.buffers = 0
        self.inverters = 0
        self.gates = []
        self.order = []

    @property
    def polarity(self):
        return self.inversions % 2


def trace(module, scan_out, cells, modules, tile_chains):
    """Follow one chain back from the output port bit scan_out to an input port.

    tile_chains gives the chain of each hard block by its module name.
    """
    chain = Chain(scan_out)
    net = module.net(scan_out)
    seen = set()
    while True:
        source = driver_of(module, net)
        if source[0] == "const":
            raise TraceError("%s: chain reaches constant %s" % (scan_out, source[1]))
        if source[0] == "port":
            if module.ports.get(source[1]) != "input" or not source[2].startswith("scan_in"):
                raise TraceError("%s: chain starts at port %s, not scan_in" % (scan_out, source[2]))
            chain.scan_in = source[2]
            break
        _, instance, pin = source
        if instance.name in seen:
            raise TraceError("%s: chain loops at %s" % (scan_out, instance.name))
        seen.add(instance.name)

        # Hard block: its own chain, from its scan_out back to its scan_in
        if instance.cell in tile_chains:
            if pin != "scan_out":
                raise TraceError("%s: chain enters %s at %s" % (scan_out, instance.name, pin))
            inner = tile_chains[instance.cell]
            chain.tiles.append(instance.name)
            chain.order.append("tile")
            chain.length += inner.length
            chain.inversions += inner.inversions
            net = pin_net(module, instance, "scan_in")
            continue

        cell = cells.get(instance.cell)
        if cell is None:
            raise TraceError("%s: chain reaches %s (%s), a cell without a model"
                             % (scan_out, instance.name, instance.cell))

        # Scan flop: SI feeds the flop, QN inverts
        if cell.kind == "ff":
            if "SI" not in cell.directions or "SE" not in cell.directions:
                raise TraceError("%s: chain reaches %s (%s), not a scan flop"
                                 % (scan_out, instance.name, instance.cell))
            chain.flops.append(instance.name)
            chain.order.append("flop")
            chain.length += 1
            if pin == "QN":
                chain.inversions += 1
            elif pin != "Q":
                raise TraceError("%s: %s drives the chain from pin %s" % (scan_out, instance.name, pin))
            net = pin_net(module, instance, "SI")
            continue

        # Lockup latch: open while its clock is low, passes D to Q
        if cell.kind == "latch":
            clock = [name for name in cell.inputs() if name != "D"]
            if pin != "Q" or "D" not in cell.directions or len(clock) != 1:
                raise TraceError("%s: %s (%s) is not a lockup latch" % (scan_out, instance.name, instance.cell))
            enable = cell.latch_enable or ""
            if evaluate(enable, {clock[0]: 0}) != 1 or evaluate(enable, {clock[0]: 1}) != 0:
                raise TraceError("%s: lockup latch %s is not open while its clock is low"
                                 % (scan_out, instance.name))
            clock_source = clock_port(module, pin_net(module, instance, clock[0]), cells)
            if clock_source != ("clk", 0):
                raise TraceError("%s: lockup latch %s is not clocked by clk" % (scan_out, instance.name))
            chain.latches.append(instance.name)
            chain.order.append("latch")
            net = pin_net(module, instance, "D")
            continue

        if cell.kind != "logic" or pin not in cell.functions:
            raise TraceError("%s: chain reaches %s (%s) pin %s" % (scan_out, instance.name, instance.cell, pin))

        # Gate: every other input is constant while shifting
        free = []
        values = {}
        for name in cell.inputs():
            value = shift_value(module, pin_net(module, instance, name), cells)
            if value is None:
                free.append(name)
            else:
                values[name] = value
        if len(free) != 1:
            raise TraceError("%s: %s (%s) has inputs %s that are not constant while shifting"
                             % (scan_out, instance.name, instance.cell, ", ".join(free) or "none"))
        low = evaluate(cell.functions[pin], dict(values, **{free[0]: 0}))
        high = evaluate(cell.functions[pin], dict(values, **{free[0]: 1}))
        if low == high:
            raise TraceError("%s: %s (%s) blocks the chain while shifting" % (scan_out, instance.name, instance.cell))
        inverts = 1 if low == 1 else 0
        chain.inversions += inverts
        if len(cell.inputs()) == 1:
            if inverts:
                chain.inverters += 1
            else:
                chain.buffers += 1
        else:
            chain.gates.append(instance.name)
        net = pin_net(module, instance, free[0])

    chain.flops.reverse()
    chain.latches.reverse()
    chain.tiles.reverse()
    chain.gates.reverse()
    chain.order.reverse()
    return chain


def clock_port(module, net, cells):
    """Input port behind a clock net through buffers and inverters, with the inversion count."""
    inversions = 0
    for _ in range(256):
        source = driver_of(module, net)
        if source[0] == "port":
            return source[1], inversions % 2
        if source[0] != "pin":
            return None
        instance = source[1]
        cell = cells.get(instance.cell)
        through = single_input(cell) if cell else None
        if through is None:
            return None
        inversions += through[1]
        net = pin_net(module, instance, through[0])
    return None


def scan_flops(module, cells):
    flops = []
    for instance in module.instances.values():
        cell = cells.get(instance.cell)
        if cell is not None and cell.kind == "ff":
            flops.append(instance.name)
    return flops
