"""Reader for flat gate-level Verilog and for the port directions of cell models."""
import re

TOKEN = re.compile(
    r"\\(\S+)\s"                      # escaped identifier
    r"|([A-Za-z_][A-Za-z0-9_$]*)"     # identifier
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)"
)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
KEYWORDS = {"logic", "reg", "wire", "signed", "unsigned", "bit", "tri", "var"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def tokenize(text):
    text = COMMENT.sub(" ", text) + "\n"
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def _bits(name, msb_lsb):
    if msb_lsb is None:
        return [name]
    msb, lsb = msb_lsb
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def _expression(tokens, position, widths):
    """Read a net expression up to ',' or ')' at depth 0. Returns bit names, MSB first."""
    kind, value = tokens[position]
    if value == "{":
        bits = []
        position += 1
        while True:
            part, position = _expression(tokens, position, widths)
            bits.extend(part)
            if tokens[position][1] == ",":
                position += 1
            elif tokens[position][1] == "}":
                return bits, position + 1
            else:
                raise NetlistError(f"unexpected '{tokens[position][1]}' in a concatenation")
    if kind == "number":
        match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", value)
        if not match:
            return [f"1'b{int(value) & 1}"], position + 1
        width = int(match.group(1))
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return [f"1'b{digits[-1].lower()}"] * width, position + 1
        number = int(digits, base)
        return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)], position + 1
    if kind != "name":
        raise NetlistError(f"unexpected '{value}' where a net was expected")
    name = value
    position += 1
    if position < len(tokens) and tokens[position][1] == "[":
        first = int(tokens[position + 1][1])
        if tokens[position + 2][1] == ":":
            second = int(tokens[position + 3][1])
            return _bits(name, (first, second)), position + 5
        return [f"{name}[{first}]"], position + 3
    return _bits(name, widths.get(name)), position


def read_modules(paths, ports_only=False):
    """Parse structural Verilog files into modules with ports, instances and assigns."""
    modules = {}
    for path in paths:
        with open(path) as source:
            tokens = list(tokenize(source.read()))
        position = 0
        while position < len(tokens):
            if tokens[position] == ("name", "module"):
                module, position = _read_module(tokens, position + 1, ports_only)
                modules[module.name] = module
            else:
                position += 1
    return modules


def _range(tokens, position):
    if tokens[position][1] != "[":
        return None, position
    end = position
    while tokens[end][1] != "]":
        end += 1
    parts = [value for _, value in tokens[position + 1:end]]
    if ":" in parts:
        split = parts.index(":")
        try:
            return (int("".join(parts[:split])), int("".join(parts[split + 1:]))), end + 1
        except ValueError:
            return (0, 0), end + 1
    return None, end + 1


def _read_module(tokens, position, ports_only=False):
    module = Module(tokens[position][1])
    position += 1
    direction = None

    # Header, plain or with ANSI declarations
    if tokens[position][1] == "#":
        depth = 0
        while True:
            position += 1
            if tokens[position][1] == "(":
                depth += 1
            elif tokens[position][1] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    if tokens[position][1] == "(":
        position += 1
        width = None
        while tokens[position][1] != ")":
            kind, value = tokens[position]
            if value in ("input", "output", "inout"):
                direction = value
                width = None
                position += 1
            elif value in KEYWORDS:
                position += 1
            elif value == "[":
                width, position = _range(tokens, position)
            elif value == ",":
                position += 1
            elif kind == "name":
                module.ports.append(value)
                if direction:
                    module.directions[value] = direction
                    module.widths[value] = width
                position += 1
            else:
                position += 1
        position += 1
    position += 1

    # Body
    while tokens[position] != ("name", "endmodule"):
        kind, value = tokens[position]
        if value in ("input", "output", "inout", "wire", "reg", "logic"):
            statement_kind = value
            position += 1
            width = None
            while tokens[position][1] != ";":
                word_kind, word = tokens[position]
                if word == "[":
                    width, position = _range(tokens, position)
                    continue
                if word_kind == "name" and word not in KEYWORDS:
                    if statement_kind in ("input", "output", "inout"):
                        module.directions[word] = statement_kind
                    if width is not None or word not in module.widths:
                        module.widths[word] = width
                position += 1
            position += 1
        elif ports_only:
            position += 1
        elif value == "assign":
            equal = position + 1
            while tokens[equal][1] != "=":
                equal += 1
            left, _ = _expression(tokens, position + 1, module.widths)
            right, end = _expression(tokens, equal + 1, module.widths)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
            while tokens[end][1] != ";":
                end += 1
            position = end + 1
        elif kind == "name" and tokens[position + 1][0] == "name" and tokens[position + 2][1] == "(":
            master, name = value, tokens[position + 1][1]
            position += 3
            pins = {}
            while tokens[position][1] != ")":
                if tokens[position][1] == ".":
                    pin = tokens[position + 1][1]
                    if tokens[position + 2][1] != "(":
                        raise NetlistError(f"pin {pin} of {name} has no connection list")
                    if tokens[position + 3][1] == ")":
                        pins[pin] = []
                        position += 4
                    else:
                        pins[pin], position = _expression(tokens, position + 3, module.widths)
                        if tokens[position][1] != ")":
                            raise NetlistError(f"pin {pin} of {name}: unexpected '{tokens[position][1]}'")
                        position += 1
                elif tokens[position][1] == ",":
                    position += 1
                else:
                    raise NetlistError(f"instance {name} ({master}) is not connected by name")
            module.instances[name] = (master, pins)
            position += 2
        else:
            position += 1
    return module, position + 1


def pin_directions(paths):
    """Direction of every pin of every cell model, keyed by master then pin."""
    return {name: module.directions for name, module in read_modules(paths, True).items()}


class Connectivity:
    """Driver and readers of every bit net of one flat module."""

    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.driver = {}
        self.readers = {}
        missing = set()
        for name, (master, pins) in module.instances.items():
            cell = directions.get(master)
            if cell is None:
                if not PHYSICAL_ONLY.match(master):
                    missing.add(master)
                continue
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                direction = cell.get(pin)
                if direction == "output":
                    self.driver[bits[0]] = (name, pin)
                elif direction == "input":
                    self.readers.setdefault(bits[0], []).append((name, pin))
        if missing:
            raise NetlistError("no model for " + ", ".join(sorted(missing)))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.resolve(bits[0])

    def source(self, net):
        """The (instance, pin) driving a net, or ('', port) for a top input, or None."""
        net = self.resolve(net)
        if net in self.driver:
            return self.driver[net]
        base = net.split("[")[0]
        if self.module.directions.get(base) == "input":
            return ("", net)
        if net.startswith("1'b"):
            return ("", net)
        return None
