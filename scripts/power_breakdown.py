#!/usr/bin/env python3
"""Standard-cell power of the last `make power` runs, by kind of cell, by unit and along the clock tree."""
import argparse
import collections
import os
import re
import subprocess
import sys

from netlist import CLOCK_GATE, FLOP, Netlist, plain

RUNS = ("workload", "open_service", "idle")
CLOCK_PORT = "clk"
TARGET_RATIO = 0.695
DEEP_UNITS = ("u_fft", "u_zoom", "u_map", "u_correlate", "u_replica_in")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)|assign$")
REPAIR = re.compile(r"(place|wire|hold|rebuffer|fanout|load_slew|max_length|input|output|split)\d+$")
OTHER_CELL = re.compile(r"sg13g2_(tie|antenna|fill|decap)")
KINDS = ("clock free", "clock gated", "clock gates", "flops", "repair and hold buffers", "logic", "ties, antennas")
FREE_TREE = "(free clock tree)"
OTHER_UNIT = "(ties, antennas)"
PORTS = "(ports)"
UNATTRIBUTED = "(unattributed)"

# A cell without a unit in its name takes the unit of most of its loads, looked for this many cells ahead.
LOAD_DEPTH = 30


def fail(message):
    sys.exit(f"BREAKDOWN FAIL {message}")


def read_script(path):
    """What the power check read: the lines ahead of the activity, the netlist, the SPEF and the SAIF files."""
    if not os.path.exists(path):
        fail(f"no {path}: run make power first")
    header = []
    netlist = spef = None
    saifs = {}
    for line in open(path):
        found = re.match(r"read_saif -scope (\S+) (\S+)", line)
        if found:
            run = os.path.basename(found.group(2)).removesuffix(".saif")
            saifs[run] = (found.group(1), found.group(2))
            continue
        if saifs:
            continue
        header.append(line)
        found = re.match(r"read_verilog (\S+)", line)
        if found:
            netlist = found.group(1)
        found = re.match(r"read_spef (\S+)", line)
        if found:
            spef = found.group(1)
    missing = [run for run in RUNS if run not in saifs or not os.path.exists(saifs[run][1])]
    if missing:
        fail(f"no activity for {', '.join(missing)} in {path}")
    if netlist is None:
        fail(f"{path} reads no netlist")
    return header, netlist, spef, saifs


def instance_power(build, header, saifs):
    """{run: {instance: (master, mW)}} from OpenSTA's instance power, one session for the three runs."""
    script = os.path.join(build, "breakdown.tcl")
    with open(script, "w") as handle:
        handle.writelines(header)
        for run in RUNS:
            scope, saif = saifs[run]
            handle.write(f"read_saif -scope {scope} {saif}\n")
            handle.write(f'set handle [open {build}/{run}.instances w]\n'
                         "foreach inst [get_cells *] {\n"
                         "  set power [sta::instance_power $inst [sta::cmd_scene]]\n"
                         '  puts $handle "[get_full_name $inst] '
                         '[get_property [get_lib_cells -of_objects $inst] name] [lindex $power 3]"\n'
                         "}\nclose $handle\n")
    result = subprocess.run(["sta", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"OpenSTA stopped:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    power = {}
    for run in RUNS:
        path = os.path.join(build, f"{run}.instances")
        if not os.path.exists(path):
            fail(f"OpenSTA wrote no {path}")
        power[run] = {}
        for line in open(path):
            fields = line.split()
            try:
                name, master, watts = fields
                power[run][name] = (master, float(watts) * 1e3)
            except ValueError:
                fail(f"unread line in {path}: {line.strip()}")
        if not power[run]:
            fail(f"{path} is empty")
    return power


def report_totals(path):
    """Cell power (total less macros) per run from the report of the power check, in mW."""
    totals = {}
    run = None
    for line in open(path):
        if line.startswith("RUN "):
            run = line.split()[1]
        found = re.match(r"(Macro|Total)\s+\S+\s+\S+\s+\S+\s+([-\d.e+]+)", line)
        if found and run:
            totals.setdefault(run, {})[found.group(1)] = float(found.group(2)) * 1e3
    return {run: groups["Total"] - groups.get("Macro", 0.0) for run, groups in totals.items() if "Total" in groups}


def read_spef(path):
    """Total capacitance of every net in pF, by its name as the netlist reader gives it."""
    names = {}
    capacitance = {}
    unit = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            fields = line.split()
            scale = {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper()) if len(fields) == 3 else None
            if scale is None or not re.fullmatch(r"[\d.]+", fields[1]):
                fail(f"unread capacitance unit in {path}: {line.strip()}")
            unit = float(fields[1]) * scale
        elif line.startswith("*D_NET"):
            fields = line.split()
            try:
                net = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance[net] = float(fields[2]) * unit
            except (IndexError, TypeError, ValueError):
                fail(f"unread line in {path}: {line.strip()}")
        elif re.match(r"\*\d+ \S+$", line.strip()):
            key, net = line.split()
            names[key] = net
    if not capacitance:
        fail(f"no nets in {path}")
    return capacitance


def read_def(path):
    """Placed origin of every component in um."""
    places = {}
    scale = None
    inside = False
    name = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if not found:
                fail(f"unread line in {path}: {line.strip()}")
            scale = float(found.group(1))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+\S+", line)
            if found:
                name = found.group(1).replace("\\", "")
            found = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and name:
                places[name] = (int(found.group(2)), int(found.group(3)))
    if scale is None or not places:
        fail(f"no units or no placed components in {path}")
    return {name: (x / scale, y / scale) for name, (x, y) in places.items()}


def unit_of(name):
    parts = plain(name).split(".")
    if not parts[0].startswith("u_"):
        return None
    if parts[0] in DEEP_UNITS and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


class Design:
    def __init__(self, path):
        self.netlist = Netlist(path)
        if ("port", CLOCK_PORT) not in self.netlist.drivers.values():
            fail(f"{path} has no input port {CLOCK_PORT}")
        self.outputs = collections.defaultdict(list)
        for net, (driver, _) in self.netlist.drivers.items():
            if driver != "port":
                self.outputs[driver].append(net)
        self.load_units = {}

    def tree_root(self, name):
        """free or gated for a clock-tree buffer, after the port or after a clock gate, else None."""
        cell, pins = self.netlist.instances[name]
        if not TREE_CELL.match(cell) or "A" not in pins:
            return None
        source = self.netlist.source(pins["A"][0])
        if source == ("port", CLOCK_PORT):
            return "free"
        if source and source[0] != "port" and CLOCK_GATE.search(self.netlist.cell(source[0])):
            return "gated"
        return None

    def unit_by_loads(self, name, depth=0, named=True):
        unit = unit_of(name)
        if unit and named:
            return unit
        if name in self.load_units:
            return self.load_units[name]

        # A loop back to this cell votes for nothing
        self.load_units[name] = None
        votes = collections.Counter()
        for net in self.outputs[name]:
            for load, _ in self.netlist.loads.get(net, []):
                if load == "port":
                    votes[PORTS] += 1
                elif depth < LOAD_DEPTH:
                    vote = self.unit_by_loads(load, depth + 1)
                    if vote:
                        votes[vote] += 1
        self.load_units[name] = votes.most_common(1)[0][0] if votes else None
        return self.load_units[name]

    def unit_by_driver(self, name):
        """Unit of what drives the first input, for the tree's dummy loads, whose outputs are open."""
        for net in self.netlist.instances[name][1].get("A", []):
            driver = self.netlist.drivers.get(net)
            if driver and driver[0] != "port":
                return self.unit_by_loads(driver[0])
        return None

    def classify(self, name):
        """(kind, unit) of one instance."""
        cell = self.netlist.cell(name)
        root = self.tree_root(name)
        if root == "free":
            return "clock free", FREE_TREE
        if OTHER_CELL.match(cell):
            return "ties, antennas", OTHER_UNIT
        if root == "gated":
            kind = "clock gated"
        elif CLOCK_GATE.search(cell):
            # A gate is named after its own small module, so it goes with the flops it clocks
            return "clock gates", self.unit_by_loads(name, named=False) or UNATTRIBUTED
        elif FLOP.search(cell):
            kind = "flops"
        elif REPAIR.match(plain(name)):
            kind = "repair and hold buffers"
        else:
            kind = "logic"
        return kind, self.unit_by_loads(name) or self.unit_by_driver(name) or UNATTRIBUTED

    def gate_tree(self, gate):
        """Buffers, flops and nested gates that hang from a clock gate's output."""
        tree = {"inner": [], "leaf": [], "flops": [], "gates": 0, "inner_nets": []}
        nets = [self.netlist.pin(gate, "GCLK")]
        while nets:
            net = nets.pop()
            loads = [load for load, _ in self.netlist.loads.get(net, []) if load != "port"]
            buffers = [load for load in loads if TREE_CELL.match(self.netlist.cell(load))]
            if buffers:
                tree["inner_nets"].append(net)
            for load in loads:
                cell = self.netlist.cell(load)
                if load in buffers:
                    below = [child for out in self.outputs[load] for child, _ in self.netlist.loads.get(out, [])
                             if child != "port" and TREE_CELL.match(self.netlist.cell(child))]
                    if cell != "assign":
                        tree["inner" if below else "leaf"].append(load)
                    nets += self.outputs[load]
                elif FLOP.search(cell):
                    tree["flops"].append(load)
                elif CLOCK_GATE.search(cell):
                    tree["gates"] += 1
        return tree


def table(title, header, rows):
    print(f"\n{title}")
    print(header)
    for row in rows:
        print(row)


def figures(label, width, values):
    full, open_service, idle = values
    ratio = f"{open_service / full:6.3f}" if full > 0 else f"{'n/a':>6s}"
    return (f"{label:{width}s} {full:8.3f} {open_service:8.3f} {idle:8.3f} {full - open_service:9.3f} "
            f"{open_service - TARGET_RATIO * full:8.3f} {ratio}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/checks/power", help="folder of make power")
    parser.add_argument("--rows", type=int, default=30)
    parser.add_argument("--netlist", help="netlist to classify; by default the one the power check read")
    parser.add_argument("--def", dest="def_path", default="build/flow/6_final.def",
                        help="placement for the flop boxes of the clock gates")
    args = parser.parse_args()

    header, power_netlist, spef, saifs = read_script(os.path.join(args.build, "power.tcl"))
    netlist_path = args.netlist or power_netlist
    if not os.path.exists(netlist_path):
        fail(f"no netlist at {netlist_path}")
    if spef and not os.path.exists(spef):
        fail(f"no SPEF at {spef}, which the power check read")
    power = instance_power(args.build, header, saifs)
    design = Design(netlist_path)

    # every cell of the netlist has power in every run
    cells = {plain(name): name for name, (cell, _) in design.netlist.instances.items()
             if cell != "assign" and not cell.startswith("RM_")}
    for run in RUNS:
        measured = {name for name, (master, _) in power[run].items() if not master.startswith("RM_")}
        if measured != set(cells):
            extra, missing = sorted(measured - set(cells)), sorted(set(cells) - measured)
            fail(f"{run}: {len(missing)} netlist cells without power (first {missing[:3]}), "
                 f"{len(extra)} powered cells not in {netlist_path} (first {extra[:3]})")

    sys.setrecursionlimit(10000)
    shares = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    classes = {}
    for name, raw in cells.items():
        classes[name] = design.classify(raw)
        for index, run in enumerate(RUNS):
            shares[classes[name]][index] += power[run][name][1]
    totals = [sum(values[index] for values in shares.values()) for index in range(3)]

    print(f"netlist  {netlist_path}, {len(cells)} cells (SRAMs left out)")
    print(f"activity {', '.join(saifs[run][1] for run in RUNS)}")
    report = os.path.join(args.build, "power.rpt")
    if os.path.exists(report):
        reported = report_totals(report)
        if any(run not in reported for run in RUNS):
            fail(f"{report} lacks the total of a run")
        print("cells    " + ", ".join(f"{run} {totals[index]:.4f} mW (report_power {reported[run]:.4f})"
                                      for index, run in enumerate(RUNS)))
    else:
        print(f"cells    no {report} to compare with")
    print(f"ratio    open service / full load {100 * totals[1] / totals[0]:.1f}%, "
          f"idle / full load {100 * totals[2] / totals[0]:.1f}%")
    print(f"columns  open/full is the item's own open-service to full-load ratio")
    print(f"excess   open - {TARGET_RATIO} x full; a cell without a unit in its name is given the unit "
          "of most of its loads, which is a guess")

    # by kind, by unit
    columns = f"{'full':>8s} {'open':>8s} {'idle':>8s} {'full-open':>9s} {'excess':>8s} {'open/full':>6s}"
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for (kind, unit), values in shares.items():
        for index in range(3):
            by_kind[kind][index] += values[index]
            by_unit[unit][index] += values[index]
    table("By kind (mW)", f"{'kind':24s} {columns}",
          [figures(kind, 24, by_kind[kind]) for kind in KINDS if kind in by_kind] + [figures("total", 24, totals)])
    order = sorted(by_unit, key=lambda unit: -by_unit[unit][0])
    small = [unit for unit in order if max(by_unit[unit]) < 0.0005]
    rest = [sum(by_unit[unit][index] for unit in small) for index in range(3)]
    table("By unit (mW)", f"{'unit':32s} {columns}",
          [figures(unit, 32, by_unit[unit]) for unit in order if unit not in small]
          + ([figures(f"{len(small)} under 0.5 uW each", 32, rest)] if small else [])
          + [figures("total", 32, totals)])
    order = sorted(shares, key=lambda key: -shares[key][0])[:args.rows]
    table(f"Largest unit and kind (mW, first {args.rows})", f"{'unit':28s} {'kind':24s} {columns}",
          [figures(f"{unit:28s} {kind}", 53, shares[(kind, unit)]) for kind, unit in order])

    # free tree
    census = collections.defaultdict(lambda: [0, 0.0, 0.0])
    sinks = collections.Counter()
    for name, (kind, _) in classes.items():
        if kind != "clock free":
            continue
        raw = cells[name]
        entry = census[design.netlist.cell(raw)]
        entry[0] += 1
        entry[1] += power["workload"][name][1]
        entry[2] += power["idle"][name][1]
        for net in design.outputs[raw]:
            for load, _ in design.netlist.loads.get(net, []):
                cell = "port" if load == "port" else design.netlist.cell(load)
                if not TREE_CELL.match(cell):
                    sinks["clock gates" if CLOCK_GATE.search(cell) else "flops" if FLOP.search(cell)
                          else "SRAM clock pins" if cell.startswith("RM_") else cell] += 1
    order = sorted(census, key=lambda cell: -census[cell][2])
    table("Free clock tree (mW)", f"{'master':24s} {'cells':>6s} {'full':>8s} {'idle':>8s}",
          [f"{cell:24s} {census[cell][0]:6d} {census[cell][1]:8.3f} {census[cell][2]:8.3f}" for cell in order]
          + [f"{'total':24s} {sum(entry[0] for entry in census.values()):6d} "
             f"{sum(entry[1] for entry in census.values()):8.3f} {sum(entry[2] for entry in census.values()):8.3f}"])
    print("sinks    " + ", ".join(f"{count} {sink}" for sink, count in sinks.most_common()))

    # gated trees
    capacitance = read_spef(spef) if spef else None
    places = read_def(args.def_path) if os.path.exists(args.def_path) else None
    if capacitance is None:
        print("\nnote: the power check read no SPEF, so the gates have no net capacitance")
    if places is None:
        print(f"\nnote: no DEF at {args.def_path}, so the gates have no flop box")
    gates = []
    for name, (kind, _) in classes.items():
        if kind != "clock gates":
            continue
        tree = design.gate_tree(cells[name])
        buffers = [plain(buffer) for buffer in tree["inner"] + tree["leaf"]]
        gate = {"name": name, "flops": len(tree["flops"]), "gates": tree["gates"], "inner": len(tree["inner"]),
                "leaf": len(tree["leaf"]), "cap": "n/a", "box": "n/a", "span": 0.0,
                "full": sum(power["workload"][buffer][1] for buffer in buffers),
                "open": sum(power["open_service"][buffer][1] for buffer in buffers)}
        if capacitance is not None:
            lost = [net for net in tree["inner_nets"] if plain(net) not in capacitance]
            if lost:
                fail(f"{len(lost)} clock nets under {name} not in {spef} (first {plain(lost[0])})")
            gate["cap"] = f"{sum(capacitance[plain(net)] for net in tree['inner_nets']):.3f}"
        if places is not None:
            lost = [flop for flop in tree["flops"] if plain(flop) not in places]
            if lost:
                fail(f"{len(lost)} flops under {name} not placed in {args.def_path} (first {plain(lost[0])})")
            gate["box"] = "no flops"
            if tree["flops"]:
                xs = [places[plain(flop)][0] for flop in tree["flops"]]
                ys = [places[plain(flop)][1] for flop in tree["flops"]]
                gate["span"] = max(xs) - min(xs) + max(ys) - min(ys)
                gate["box"] = f"{max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f}"
        gates.append(gate)

    columns = (f"{'gate':56s} {'flops':>5s} {'gates':>5s} {'inner':>5s} {'leaf':>5s} {'C (pF)':>7s} "
               f"{'full':>7s} {'open':>7s}  flop box (um)")

    def gate_line(gate):
        return (f"{gate['name'].removesuffix('.u_cell'):56s} {gate['flops']:5d} {gate['gates']:5d} "
                f"{gate['inner']:5d} {gate['leaf']:5d} {gate['cap']:>7s} {gate['full']:7.3f} {gate['open']:7.3f}  "
                f"{gate['box']}")

    print(f"\nGated trees: {len(gates)} gates, {sum(gate['full'] for gate in gates):.3f} mW full, "
          f"{sum(gate['open'] for gate in gates):.3f} mW open (C is the wire capacitance of the nets "
          "that feed buffers, gates are the gates nested below)")
    order = sorted(gates, key=lambda gate: -gate["full"])[:args.rows]
    table(f"Clock gates by the power of their tree (mW, first {args.rows})", columns, map(gate_line, order))
    if places is not None:
        order = sorted(gates, key=lambda gate: -gate["span"])[:args.rows]
        table(f"Clock gates by the spread of their flops (first {args.rows})", columns, map(gate_line, order))


if __name__ == "__main__":
    main()
