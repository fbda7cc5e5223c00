"""Reader for the flat gate-level netlists that OpenROAD writes, with the kit's pin directions."""
import glob
import os
import re

from gate_sim import CELL_LIBERTY, SRAM_LIBERTY

FINAL_NETLIST = "build/flow/views/ddm.v"

FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
TRANSPARENT = re.compile(r"sg13g2_(buf|inv|dlygate)|assign$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def plain(name):
    """A name as reports print it, without the escape of the netlist."""
    return name.lstrip("\\")


def bits(name, msb, lsb):
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def pin_directions():
    """Direction of every pin of every kit cell and SRAM macro, from the typical Liberty files."""
    paths = [CELL_LIBERTY] + glob.glob(os.path.join(SRAM_LIBERTY, "*_typ_1p20V_25C.lib"))
    directions = {}
    for path in paths:
        cell = None
        pins = []
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell = directions.setdefault(found.group(1), {})
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found and cell is not None:
                    pins = [found.group(2)]
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and cell is not None and pins:
                    for pin in pins:
                        cell.setdefault(pin, found.group(1))
                    pins = []
    return directions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self._parse(open(path).read())
        self._connect()

    def _parse(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        position = 0

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                items = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    items += expression()
                position += 1
                return items
            if token == ")":
                return []
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                msb = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    lsb = int(tokens[position + 3])
                    position += 5
                    return bits(name, msb, lsb)
                position += 3
                return [f"{name}[{msb}]"]
            if name in self.widths:
                return bits(name, *self.widths[name])
            return [name]

        self.widths = {}
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                self.module = tokens[position + 1]
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    name = tokens[position]
                    if name != ",":
                        if span:
                            self.widths[name] = span
                        if token != "wire":
                            self.ports[name] = (token, span)
                    position += 1
                position += 1
            elif token == "assign":
                # An assignment joins two nets, so it is kept as a buffer.
                position += 1
                target = expression()
                position += 1
                value = expression()
                position += 1
                for net, source in zip(target, value):
                    self.instances[f"assign {net}"] = ("assign", {"A": [source], "X": [net]})
            elif token == "endmodule":
                position += 1
            else:
                cell = token
                name = tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    pins[pin] = expression()
                    position += 1
                position += 2
                self.instances[name] = (cell, pins)

    def _connect(self):
        directions = pin_directions()
        directions["assign"] = {"A": "input", "X": "output"}
        self.drivers = {}
        self.loads = {}
        unknown = set()
        for name, (direction, span) in self.ports.items():
            for net in [name] if span is None else bits(name, *span):
                if direction == "input":
                    self.drivers[net] = ("port", name)
                else:
                    self.loads.setdefault(net, []).append(("port", name))
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                unknown.add(cell)
                continue
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if cell_pins.get(pin) == "output":
                        self.drivers[net] = (name, label)
                    else:
                        self.loads.setdefault(net, []).append((name, label))
        if unknown:
            raise ValueError(f"{self.path}: no Liberty for {', '.join(sorted(unknown))}")

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1][pin][0]

    def source(self, net):
        """What drives a net once buffers and inverters are looked through: an (instance, pin) pair,
        ("port", name), or None for an undriven net or a loop of buffers."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port" or not TRANSPARENT.match(self.cell(driver[0])):
                return driver
            net = self.pin(driver[0], "A")
        return None
