# Gate netlist and cell library reader
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def plain(name):
    """Drop the Verilog escape and the report's bracket escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    """Spell a plain name as a Verilog identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    """Ports, instances and nets of a flat gate netlist, one bit per net name."""

    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self._read()
        self._join_aliases()

    def _read(self):
        text = self.path.read_text()
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.tokens = tokens
        position = 0
        count = len(tokens)
        while position < count:
            word = tokens[position]
            if word == "module":
                if self.module is not None:
                    raise ValueError("%s holds more than one module" % self.path)
                self.module = plain(tokens[position + 1])
                position = self._skip_to(position, ";") + 1
            elif word in ("input", "output", "inout", "wire"):
                position = self._declaration(position)
            elif word == "assign":
                position = self._assign(position)
            elif word == "endmodule":
                position += 1
            else:
                position = self._instance(position)
        del self.tokens

    def _skip_to(self, position, mark):
        while self.tokens[position] != mark:
            position += 1
        return position

    def _range(self, position):
        tokens = self.tokens
        if tokens[position] != "[":
            return None, position
        high = int(tokens[position + 1])
        low = int(tokens[position + 3])
        return (high, low), position + 5

    def _declaration(self, position):
        kind = self.tokens[position]
        width, position = self._range(position + 1)
        while True:
            name = plain(self.tokens[position])
            if kind != "wire":
                self.ports[name] = kind
                self.port_order.append(name)
            if width is not None:
                self.widths[name] = width
            position += 1
            if self.tokens[position] == ";":
                return position + 1
            position += 1

    def _expression(self, position):
        """Expand one connection into bit net names, most significant first."""
        tokens = self.tokens
        word = tokens[position]
        if word == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self._expression(position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if word == ")":
            return [], position
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))], position + 1
        name = plain(word)
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position + 5
            return ["%s[%d]" % (name, high)], position + 3
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position
        return [name], position

    def _assign(self, position):
        left, position = self._expression(position + 1)
        right, position = self._expression(position + 1)
        for target, source in zip(left, right):
            self.aliases.setdefault(target, []).append(source)
        return position + 1

    def _instance(self, position):
        tokens = self.tokens
        cell = tokens[position]
        name = plain(tokens[position + 1])
        position += 2
        if tokens[position] == "#":
            raise ValueError("parameterized instance %s is not supported" % name)
        pins = {}
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            bits, position = self._expression(position + 3)
            pins[pin] = bits
            position += 1
        self.instances[name] = (cell, pins)
        return self._skip_to(position, ";") + 1

    def _join_aliases(self):
        """Merge nets joined by assign statements, keeping the port's name."""
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, sources in self.aliases.items():
            for source in sources:
                first, second = root(target), root(source)
                if first == second:
                    continue
                if self._is_port(second) and not self._is_port(first):
                    first, second = second, first
                parent[second] = first
        self.canonical = {net: root(net) for net in parent}

    def _is_port(self, net):
        return net in self.ports or net.split("[")[0] in self.ports

    def net(self, name):
        return self.canonical.get(name, name)

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]


class CellLibrary:
    """Pin directions and gate-level functions of the kit's cell models."""

    def __init__(self, kit_dir, extra_models=()):
        self.cells = {}
        self.primitives = {}
        self.kinds = {}
        paths = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")) + [Path(kit_dir) / "empty.v"]
        for path in paths:
            self._read_kit(path.read_text())
        for path in extra_models:
            self._read_extra(Path(path).read_text())

    def _read_kit(self, text):
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            self.primitives[match.group(1)] = match.group(0)
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?;(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            ports = ports or ""
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            function = body.split("// Timing")[0]
            function = function.split("specify")[0]
            self.cells[VT_SUFFIX.sub("_ASAP7_75t_R", name)] = {
                "ports": [port.strip() for port in ports.split(",") if port.strip()],
                "directions": directions,
                "function": function,
                "source": "kit",
            }

    def _read_extra(self, text):
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            name, header = match.groups()
            directions = {}
            for kind, port in re.findall(r"(input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
                directions[port] = kind
            self.cells[name] = {
                "ports": list(directions),
                "directions": directions,
                "function": None,
                "source": "model",
            }

    def lookup(self, cell):
        if cell in self.cells:
            return self.cells[cell]
        return self.cells.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell))

    def kind(self, cell):
        """Classify a cell as buffer, inverter, scan flop, flop, clock gate or other."""
        if cell not in self.kinds:
            self.kinds[cell] = self._kind(cell)
        return self.kinds[cell]

    def _kind(self, cell):
        entry = self.lookup(cell)
        if entry is None:
            return None
        function = entry["function"] or ""
        gates = re.findall(r"^\s*(\w+)\s*(?:#\S+\s*)?\(([^;]*)\);", function, re.M)
        inputs = [port for port, kind in entry["directions"].items() if kind == "input"]
        outputs = [port for port, kind in entry["directions"].items() if kind == "output"]
        if "SI" in inputs and "SE" in inputs:
            return "scan_flop"
        if any(gate.startswith("altos_latch") for gate, _ in gates) and "GCLK" in outputs:
            return "clock_gate"
        if any(gate.startswith("altos_") for gate, _ in gates):
            return "flop"
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
            gate, arguments = gates[0]
            arguments = [argument.strip() for argument in arguments.split(",")]
            if arguments == [outputs[0], inputs[0]]:
                if gate == "buf":
                    return "buffer"
                if gate == "not":
                    return "inverter"
        return "other"


def connection(text, instance, pin):
    """Find the text span of one pin's connection in a netlist's text."""
    header = re.compile(re.escape(escaped(instance)) + r"\s*\(")
    match = header.search(text)
    if match is None:
        raise ValueError("%s is not in the netlist" % instance)
    end = text.index(";", match.end())
    pin_match = re.compile(r"\.%s\(\s*(.*?)\s*\)(?=\s*[,)])" % pin, re.S).search(text, match.end(), end)
    if pin_match is None:
        raise ValueError("%s has no %s connection" % (instance, pin))
    return pin_match.start(1), pin_match.end(1)


def reconnect(text, instance, pin, net, cells=""):
    """Connect one pin of an instance to a new net and add cells, declaring the net first."""
    start, end = connection(text, instance, pin)
    old = text[start:end]
    text = text[:start] + net + text[end:]
    last = text.rindex("endmodule")
    text = text[:last] + cells + text[last:]
    header = text.index(");", text.index("module")) + 2
    return text[:header] + "\n wire %s;" % net + text[header:], old
