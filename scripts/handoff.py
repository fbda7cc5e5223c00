#!/usr/bin/env python3
"""Hand-off set for chip integration, and the pin table of the integration notes."""
import argparse
import hashlib
import os
import shutil
import subprocess
import sys

# interfaces in the order of the integration notes, each with the ports that belong to it
GROUPS = (
    ("samples", ("smp_data", "smp_valid")),
    ("replica stream", ("rep_data", "rep_valid", "rep_last", "rep_ready")),
    ("map stream", ("map_data", "map_valid", "map_last", "map_ready")),
    ("clock", ("clk",)),
    ("reset", ("rst_n",)),
    ("test and scan", ("scan_in", "scan_en", "test_mode", "scan_out")),
)
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_lef(path):
    """Outline, pins and obstructed layers of the one macro in an abstract LEF."""
    size = None
    pins = {}
    obstructed = []
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructed.append(layer)
        elif keyword == "RECT" and pin and not in_obstruction:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif keyword == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    if size is None:
        raise ValueError(f"{path} has no SIZE")
    return size, pins, obstructed


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    if y2 == height:
        return "north"
    if y1 == 0:
        return "south"
    if x1 == 0:
        return "west"
    if x2 == width:
        return "east"
    return "inside"


def base_name(name):
    return name.split("[")[0]


def bit_of(name):
    return int(name.split("[")[1].rstrip("]")) if "[" in name else -1


def pin_rows(size, pins):
    """Signal pins grouped by interface, with their edge and place along it from the west or south."""
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for pin in signals.values():
        if len(pin["shapes"]) != 1:
            raise ValueError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, the table expects one")
        pin["layer"], pin["box"] = pin["shapes"][0]
        pin["edge"] = edge_of(pin["box"], size)

    by_edge = {}
    for pin in signals.values():
        along = pin["box"][0] if pin["edge"] in ("north", "south") else pin["box"][1]
        by_edge.setdefault(pin["edge"], []).append((along, pin["name"]))
    for entries in by_edge.values():
        for order, (_, name) in enumerate(sorted(entries), start=1):
            signals[name]["order"] = order

    rows = []
    placed = set()
    for group, bases in GROUPS:
        members = [pin for pin in signals.values() if base_name(pin["name"]) in bases]
        members.sort(key=lambda pin: (bases.index(base_name(pin["name"])), bit_of(pin["name"])))
        for index, pin in enumerate(members):
            rows.append((group if index == 0 else "", pin))
            placed.add(pin["name"])
    left = sorted(set(signals) - placed)
    if left:
        raise ValueError(f"pins in no interface group: {', '.join(left)}")
    return rows


def print_pins(arguments):
    size, pins, obstructed = read_lef(arguments.lef)
    rows = pin_rows(size, pins)
    print(f".. csv-table:: {arguments.caption}")
    print('   :header: "Interface", "Port", "Direction", "Edge", "Order", "Layer", "x1, y1, x2, y2 (µm)"')
    print("   :widths: 14, 14, 8, 8, 7, 9, 30")
    print()
    for group, pin in rows:
        x1, y1, x2, y2 = pin["box"]
        print(f'   "{group}", "``{pin["name"]}``", "{DIRECTIONS[pin["direction"]]}", "{pin["edge"]}", '
              f'"{pin["order"]}", "{pin["layer"]}", "{x1:.2f}, {y1:.2f}, {x2:.2f}, {y2:.2f}"')

    # facts for the text around the table, on stderr so that the table stays clean
    print(f"outline {size[0]:g} x {size[1]:g} um; obstructed layers {' '.join(obstructed)}", file=sys.stderr)
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        xs = sorted(box[0] for _, box in pin["shapes"])
        widths = sorted({round(box[2] - box[0], 3) for _, box in pin["shapes"]})
        pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        spans = sorted({(box[1], box[3]) for _, box in pin["shapes"]})
        print(f"{name}: {len(pin['shapes'])} shapes on {' '.join(layers)}, width {widths}, x {xs[0]:g} to {xs[-1]:g}, "
              f"pitch {pitches}, y {spans}", file=sys.stderr)
    return 0


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git repository)"
    return head.stdout.strip() + (" with local changes" if status.stdout.strip() else "")


def collect(arguments):
    pairs = []
    for item in arguments.files:
        target, separator, source = item.partition("=")
        if not separator or not target or not source:
            print(f"HANDOFF FAIL {item} is not NAME=PATH")
            return 1
        pairs.append((target, source))

    # every file is looked for before anything is copied
    missing = [source for _, source in pairs if not os.path.isfile(source) or os.path.getsize(source) == 0]
    for source in missing:
        print(f"HANDOFF FAIL missing or empty: {source}")
    if missing:
        return 1

    # Only a folder that an earlier hand-off wrote is replaced, so that a wrong --to cannot wipe a tree.
    if os.path.isdir(arguments.to) and os.listdir(arguments.to):
        if not os.path.isfile(os.path.join(arguments.to, "MANIFEST")):
            print(f"HANDOFF FAIL {arguments.to} holds files and no MANIFEST, so it is left as it is")
            return 1
        shutil.rmtree(arguments.to)
    lines = [f"Hand-off set of {arguments.cell} from repository commit {commit()}", "",
             f"{'file':28s} {'bytes':>12s}  sha256{' ' * 60}source"]
    for target, source in pairs:
        path = os.path.join(arguments.to, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        lines.append(f"{target:28s} {os.path.getsize(path):12d}  {digest(path)}  {os.path.relpath(os.path.abspath(source), ROOT)}")
        print(f"handoff: {target} from {source}")

    # The power check judges its own report again, without simulating, for the figures in mW and the ratios.
    if arguments.power_report:
        report = os.path.join(arguments.to, arguments.power_report)
        figures = os.path.join(os.path.dirname(report), "figures.txt")
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "power_figures.py"),
                                 "--reports", report], capture_output=True, text=True)
        if "open service / full load" not in result.stdout:
            print(result.stdout + result.stderr)
            print(f"HANDOFF FAIL the power check found no figures in {report}")
            return 1
        with open(figures, "w") as handle:
            handle.write(result.stdout)
        lines.append(f"{os.path.relpath(figures, arguments.to):28s} {os.path.getsize(figures):12d}  "
                     f"{digest(figures)}  power_figures.py --reports {arguments.power_report}")
        print(f"handoff: {os.path.relpath(figures, arguments.to)} from the power check's report")

    with open(os.path.join(arguments.to, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"HANDOFF PASS {len(pairs)} files in {arguments.to}")
    return 0


def spare_rows(def_path):
    """Spare cells of a placed DEF: name, cell, place in um and the nets on each pin."""
    units = None
    rows = {}
    nets = {}
    section = None
    component = ""
    net = None
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            component += " " + line.strip()
            if not component.rstrip().endswith(";"):
                continue
            fields = component.split()
            component = ""
            if len(fields) > 2 and fields[1].startswith("spare_"):
                if "(" not in fields:
                    raise ValueError(f"spare {fields[1]} has no place in {def_path}")
                at = fields.index("(")
                rows[fields[1]] = [fields[2], float(fields[at + 1]), float(fields[at + 2])]
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
            for index, word in enumerate(words):
                if word == "(" and index + 2 < len(words) and words[index + 1].startswith("spare_"):
                    nets.setdefault(words[index + 1], []).append(f"{words[index + 2]}={net}")
    if units is None:
        raise ValueError(f"{def_path} has no UNITS")
    if not rows:
        raise ValueError(f"no spare_* cells in {def_path}")
    return [(name, cell, x / units, y / units, " ".join(sorted(nets.get(name, []))))
            for name, (cell, x, y) in sorted(rows.items())]


def write_spares(arguments):
    rows = spare_rows(arguments.def_file)
    with open(arguments.output, "w") as handle:
        handle.write(f"# spare cells of {arguments.def_file}, written by scripts/handoff.py spares\n")
        handle.write("name,cell,x_um,y_um,pins\n")
        for name, cell, x, y, pins in rows:
            handle.write(f"{name},{cell},{x:.2f},{y:.2f},{pins}\n")
    flops = sum(1 for row in rows if row[1].startswith("sg13g2_sdf"))
    print(f"spares: {len(rows)} cells ({flops} flops, ties included) in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="print the signal pins of an abstract LEF as an RST table")
    pins.add_argument("lef")
    pins.add_argument("--caption", default="Signal pins")
    pins.set_defaults(run=print_pins)

    files = commands.add_parser("collect", help="copy NAME=PATH files into one folder with a manifest")
    files.add_argument("--to", required=True)
    files.add_argument("--power-report", help="NAME of the collected report_power output of the power check")
    files.add_argument("--cell", default="ddm", help="the hard macro's cell name, for the manifest")
    files.add_argument("files", nargs="+")
    files.set_defaults(run=collect)

    spares = commands.add_parser("spares", help="list the spare cells of a placed DEF as CSV")
    spares.add_argument("def_file")
    spares.add_argument("output")
    spares.set_defaults(run=write_spares)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError) as error:
        print(f"HANDOFF FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
