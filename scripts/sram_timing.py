#!/usr/bin/env python3
"""SRAM interface timing of the four macros against the scan flops, read from the kit's Liberty files."""
import argparse
import os
import re

MACROS = ["1P_256x32", "2P_256x32", "2P_512x32", "1P_512x64"]
# The kit has no SRAM Liberty at -40 C, so the fast corner pairs -55 C macros with -40 C cells
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m55C", "fast_1p32V_m40C"),
}
FLOPS = ["sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1"]

PERIOD = 8.145
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05
LATE = 1.05
EARLY = 0.95

# Operating point, one pin and a short wire on every output
CLOCK_SLEW = 0.1
DATA_SLEW = 0.1
MACRO_LOAD = 0.010
FLOP_LOAD = 0.010

# The bit mask is tied high in every wrapper and is listed for reference only
PIN_KINDS = ["ADDR", "DIN", "MEN", "WEN", "REN", "BM"]


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def split_args(text):
    return [part.strip().strip('"').strip() for part in re.findall(r'"[^"]*"|[^,]+', text)]


class Parser:
    name_pattern = re.compile(r"[A-Za-z_][\w.]*")
    space_pattern = re.compile(r"(?:\s+|/\*.*?\*/|//[^\n]*|\\\n)+", re.S)

    def __init__(self, text):
        self.text = text
        self.pos = 0

    def skip(self):
        match = self.space_pattern.match(self.text, self.pos)
        if match:
            self.pos = match.end()

    def until(self, stops):
        start = self.pos
        quoted = False
        depth = 0
        while self.pos < len(self.text):
            char = self.text[self.pos]
            if char == '"':
                quoted = not quoted
            elif not quoted:
                if char == "(":
                    depth += 1
                elif char == ")" and depth > 0:
                    depth -= 1
                elif depth == 0 and char in stops:
                    break
            self.pos += 1
        return self.text[start:self.pos]

    def body(self, group):
        while True:
            self.skip()
            if self.pos >= len(self.text) or self.text[self.pos] == "}":
                self.pos += 1
                return group
            match = self.name_pattern.match(self.text, self.pos)
            if not match:
                raise ValueError(f"Liberty syntax at offset {self.pos}")
            name = match.group()
            self.pos = match.end()
            self.skip()
            if self.text[self.pos] == ":":
                self.pos += 1
                value = self.until(";\n}").strip().strip('"')
                if self.pos < len(self.text) and self.text[self.pos] == ";":
                    self.pos += 1
                group.attrs[name] = value
                continue
            self.pos += 1
            args = self.until(")").replace("\\\n", " ")
            self.pos += 1
            self.skip()
            if self.text[self.pos] == "{":
                self.pos += 1
                group.groups.append(self.body(Group(name, split_args(args))))
            else:
                if self.text[self.pos] == ";":
                    self.pos += 1
                group.complex[name] = split_args(args)


def read_library(path, cells=None):
    with open(path) as handle:
        text = handle.read()
    original = text
    if cells:
        pieces = []
        for cell in cells:
            start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text).start()
            pieces.append(text[start:matching_brace(text, text.index("{", start)) + 1])
        text = "library (part) {\n" + "\n".join(pieces) + "\n}\n"
    head = re.search(r"library\s*\(", text).start()
    parser = Parser(text[head:])
    parser.skip()
    parser.pos = parser.text.index("(") + 1
    args = parser.until(")")
    parser.pos = parser.text.index("{", parser.pos) + 1
    return parser.body(Group("library", split_args(args))), original


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def templates(library_text):
    result = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", library_text):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", match.group(2))
        result[match.group(1)] = [name for _, name in sorted(variables)]
    return result


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    weight = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, weight


def lookup(table, variables, point):
    axes = [[float(v) for v in ",".join(table.complex[key]).split(",")]
            for key in ("index_1", "index_2") if key in table.complex]
    values = [float(v) for v in ",".join(table.complex["values"]).split(",")]
    if len(axes) == 1:
        low, high, weight = interpolate(axes[0], point[variables[0]])
        return values[low] * (1 - weight) + values[high] * weight
    row_low, row_high, row_weight = interpolate(axes[0], point[variables[0]])
    column_low, column_high, column_weight = interpolate(axes[1], point[variables[1]])
    width = len(axes[1])

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
    high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


def timing_groups(cell):
    for container in cell.groups:
        if container.kind not in ("pin", "bus"):
            continue
        name = container.args[0]
        for timing in container.find("timing"):
            yield name, timing
        for pin in container.find("pin"):
            for timing in pin.find("timing"):
                yield name, timing


def arc_values(cell, template_variables, pin_filter, timing_type, related, point, tables, when_filter=None):
    results = []
    for name, timing in timing_groups(cell):
        if not pin_filter(name) or timing.attrs.get("timing_type") != timing_type:
            continue
        if timing.attrs.get("related_pin") != related:
            continue
        when = timing.attrs.get("when", "")
        if when_filter and not when_filter(when):
            continue
        for table in timing.groups:
            if table.kind in tables:
                results.append(lookup(table, template_variables[table.args[0]], point))
    return results


def base_name(pin):
    return re.sub(r"\[.*\]$", "", pin)


def macro_figures(path):
    library, text = read_library(path)
    variables = templates(text)
    cell = library.find("cell")[0]
    ports = sorted({name[0] for name, _ in timing_groups(cell) if re.match(r"[AB]_ADDR", name)})
    constraint_point = {"related_pin_transition": CLOCK_SLEW, "constrained_pin_transition": DATA_SLEW}
    delay_point = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": MACRO_LOAD}
    figures = {}
    for kind in PIN_KINDS:
        setups, holds = [], []
        for port in ports:
            pin = f"{port}_{kind}"
            setups += arc_values(cell, variables, lambda n: base_name(n) == pin, "setup_rising", f"{port}_CLK",
                                 constraint_point, ("rise_constraint", "fall_constraint"))
            holds += arc_values(cell, variables, lambda n: base_name(n) == pin, "hold_rising", f"{port}_CLK",
                                constraint_point, ("rise_constraint", "fall_constraint"))
        figures[kind] = (max(setups), max(holds))
    access = []
    for port in ports:
        access += arc_values(cell, variables, lambda n: base_name(n) == f"{port}_DOUT", "rising_edge", f"{port}_CLK",
                             delay_point, ("cell_rise", "cell_fall"))
    figures["access"] = (max(access), min(access))
    return figures


def flop_figures(path):
    library, text = read_library(path, FLOPS)
    variables = templates(text)
    delay_point = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": FLOP_LOAD}
    constraint_point = {"related_pin_transition": CLOCK_SLEW, "constrained_pin_transition": DATA_SLEW}
    figures = {}
    for cell in library.find("cell"):
        # functional arcs only
        functional = (lambda when: "!SCE" in when.replace(" ", "")) if "sdf" in cell.args[0] else None
        delays = arc_values(cell, variables, lambda n: n == "Q", "rising_edge", "CLK", delay_point,
                            ("cell_rise", "cell_fall"), functional)
        setups = arc_values(cell, variables, lambda n: n == "D", "setup_rising", "CLK", constraint_point,
                            ("rise_constraint", "fall_constraint"))
        holds = arc_values(cell, variables, lambda n: n == "D", "hold_rising", "CLK", constraint_point,
                           ("rise_constraint", "fall_constraint"))
        figures[cell.args[0]] = {"clock_to_q": (max(delays), min(delays)), "setup": max(setups), "hold": max(holds)}
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--advance", type=float, default=1.0, help="macro clock advance in ns")
    options = parser.parse_args()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    advance = options.advance

    flops = {}
    macros = {}
    for corner, (sram_corner, cell_corner) in CORNERS.items():
        flops[corner] = flop_figures(os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{cell_corner}.lib"))
        for macro in MACROS:
            path = os.path.join(kit, "sg13g2_sram", "lib", f"RM_IHPSG13_{macro}_c2_bm_bist_{sram_corner}.lib")
            macros[macro, corner] = macro_figures(path)

    print(f"slews {CLOCK_SLEW} ns, loads {MACRO_LOAD * 1000:.0f} fF on macro outputs"
          f" and {FLOP_LOAD * 1000:.0f} fF on flop outputs")
    print()
    print("flop                corner  clk-to-Q max  clk-to-Q min  setup   hold")
    for flop in FLOPS:
        for corner in CORNERS:
            figure = flops[corner][flop]
            print(f"{flop:19s} {corner:6s} {figure['clock_to_q'][0]:13.3f} {figure['clock_to_q'][1]:13.3f}"
                  f" {figure['setup']:6.3f} {figure['hold']:6.3f}")
    print()
    print("macro      corner  " + "  ".join(f"{kind:>13s}" for kind in PIN_KINDS) + "  access max/min")
    for macro in MACROS:
        for corner in CORNERS:
            figure = macros[macro, corner]
            pins = "  ".join(f"{figure[kind][0]:+6.3f}/{figure[kind][1]:6.3f}" for kind in PIN_KINDS)
            print(f"{macro:10s} {corner:6s}  {pins}  {figure['access'][0]:.3f}/{figure['access'][1]:.3f}")
    print()

    # Worst of the two flops at each corner
    worst = {}
    for corner in CORNERS:
        worst[corner] = {
            "clock_to_q_max": max(flops[corner][f]["clock_to_q"][0] for f in FLOPS),
            "clock_to_q_min": min(flops[corner][f]["clock_to_q"][1] for f in FLOPS),
            "setup": max(flops[corner][f]["setup"] for f in FLOPS),
            "hold": max(flops[corner][f]["hold"] for f in FLOPS),
        }

    print(f"macro      corner  read slack at 0  at {advance:.2f}  read hold at {advance:.2f}"
          f"  input budget at {advance:.2f}  least advance")
    least = []
    most = []
    for macro in MACROS:
        for corner in CORNERS:
            figure = macros[macro, corner]
            flop = worst[corner]
            access_max, access_min = figure["access"]

            read_slack = PERIOD - SETUP_UNCERTAINTY - flop["setup"] - LATE * access_max
            read_hold = EARLY * access_min - flop["hold"] - HOLD_UNCERTAINTY
            most.append(read_hold)

            input_setup = max(figure[kind][0] for kind in ("ADDR", "DIN", "MEN", "WEN", "REN"))
            input_budget = PERIOD - SETUP_UNCERTAINTY - input_setup - LATE * flop["clock_to_q_max"]
            needed = {kind: figure[kind][1] + HOLD_UNCERTAINTY - EARLY * flop["clock_to_q_min"]
                      for kind in ("ADDR", "DIN", "MEN", "WEN", "REN")}
            pin = max(needed, key=needed.get)
            least.append(needed[pin])

            print(f"{macro:10s} {corner:6s} {read_slack:16.3f} {read_slack + advance:8.3f}"
                  f" {read_hold - advance:16.3f} {input_budget - advance:19.3f} {needed[pin]:12.3f} {pin}")
    print()
    print(f"advance window {max(least):.3f} to {min(most):.3f} ns")


if __name__ == "__main__":
    main()
