#!/usr/bin/env python3
"""Repair and hold buffers of a finished build by reason, unit and stage, the hold paths they serve, and its tie cells."""
import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys

STAGES = (
    ("3_1_global", "placement"),
    ("3_place", "placement"),
    ("4_1_tree", "tree stage"),
    ("4_cts", "tree stage"),
    ("5_1_grt", "global route"),
    ("5_route", "detailed route"),
    ("5_eco", "ECO"),
    ("6_final", "finish"),
)
FINAL = "6_final"
PREFIX = re.compile(r"(scan_hold|hold|rebuffer|split|clone|load_slew|max_cap|wire|max_length|fanout|input|output|place)\d+$")
REASONS = (
    "hold, functional",
    "hold, scan only",
    "hold, scan and functional",
    "hold, own cell at a scan input",
    "setup repair",
    "slew or capacitance",
    "wire length",
    "wire length, clock net",
    "fanout",
    "port buffers",
    "global placement repair",
)
CAUSES = (
    "SRAM clock advance",
    "branches of different gates",
    "scan chain crossing gate branches",
    "extra hold margin",
    "passes without it",
    "other",
)
HOLD_MARGIN = 0.05
CLOCK_GATE = "sg13g2_slgcp_1"
RUNS = ("workload", "open_service", "idle")


def fail(message):
    sys.exit(f"REPORT FAIL {message}")


def need(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    return path


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


# Database dumps
# This part runs inside `openroad -python`, whose odb module reads the databases.
def dump_databases():
    import odb

    out = os.environ["REPORT_DUMP_OUT"]
    for path in os.environ["REPORT_DUMP_DBS"].split():
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        block = database.getChip().getBlock()
        micron = block.getDbUnitsPerMicron()
        stage = os.path.basename(path).removesuffix(".odb")
        with open(os.path.join(out, f"{stage}.cells"), "w") as handle:
            for inst in block.getInsts():
                master = inst.getMaster()
                area = master.getWidth() * master.getHeight() / micron ** 2
                handle.write(f"{inst.getName().replace(chr(92), '')} {master.getName()} {area:.4f}\n")
        if stage != FINAL:
            odb.dbDatabase.destroy(database)
            continue

        with open(os.path.join(out, "ties"), "w") as handle:
            for inst in block.getInsts():
                if not inst.getMaster().getName().startswith("sg13g2_tie"):
                    continue
                for iterm in inst.getITerms():
                    if not iterm.isOutputSignal():
                        continue
                    net = iterm.getNet()
                    if net is None:
                        handle.write(f"tie {inst.getName()} {inst.getMaster().getName()} open\n")
                        continue
                    wire = net.getWire()
                    length = f"{wire.getLength() / micron:.3f}" if wire else "none"
                    handle.write(f"tie {inst.getName()} {inst.getMaster().getName()} {length}\n")
                    for load in net.getITerms():
                        if load.getInst() == inst:
                            continue
                        master = load.getInst().getMaster()
                        handle.write(f"load {load.getInst().getName().replace(chr(92), '')} {master.getName()} "
                                     f"{load.getMTerm().getName()} {int(master.isBlock())}\n")
            handle.write("end\n")
        odb.dbDatabase.destroy(database)


def run_dump(databases, out):
    env = dict(os.environ, REPORT_DUMP_DBS=" ".join(databases), REPORT_DUMP_OUT=out)
    log = os.path.join(out, "dump.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__)], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the database dump stopped, see {log}")
    for path in databases:
        stage = os.path.basename(path).removesuffix(".odb")
        if not os.path.exists(os.path.join(out, f"{stage}.cells")):
            fail(f"the database dump wrote nothing for {path}, see {log}")


def read_cells(path):
    cells = {}
    for line in open(need(path)):
        fields = line.split()
        if len(fields) != 3:
            fail(f"unread line in {path}: {line.strip()}")
        cells[fields[0]] = (fields[1], float(fields[2]))
    if not cells:
        fail(f"{path} is empty")
    return cells


# Timing session
def run_timing(args, out):
    path = os.path.join(out, "hold_paths.txt")
    env = dict(os.environ, FLOW_BUILD=args.build, REPORT_DB=args.database, REPORT_SPEF_SLOW=args.spef_slow,
               REPORT_SPEF_FAST=args.spef_fast, REPORT_SDC=args.sdc, REPORT_OUT=path,
               REPORT_FOCUS=" ".join(args.focus), THREADS=str(args.threads))
    log = os.path.join(out, "hold_paths.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "repair_report.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the timing session stopped, see {log}")
    return path


def read_timing(path):
    """(setup checks, {buffer: (endpoints, checks)}, {focus buffer: checks})"""
    text = open(need(path)).read()
    decoder = json.JSONDecoder()
    position = 0
    setup = None
    buffers = {}
    focus = {}
    current = None
    finished = False
    while position < len(text):
        if text[position] in " \n":
            position += 1
            continue
        if text[position] == "{":
            try:
                block, position = decoder.raw_decode(text, position)
                checks = block["checks"]
            except (ValueError, KeyError):
                fail(f"unread JSON at character {position} of {path}")
            if current is None:
                fail(f"JSON without a heading at character {position} of {path}")
            kind, name = current
            if kind == "setup":
                setup = checks
            elif kind == "buffer":
                buffers[name][1].extend(checks)
            else:
                focus[name] = checks
            current = None
            continue
        end = text.find("\n", position)
        end = len(text) if end < 0 else end
        line = text[position:end]
        position = end + 1
        fields = line.split(" ", 1)
        if fields[0] == "setup":
            current = ("setup", None)
        elif fields[0] == "buffer" and len(fields) == 2:
            current = ("buffer", fields[1])
            buffers[fields[1]] = ([], [])
        elif fields[0] == "endpoint" and len(fields) == 2 and current and current[0] == "buffer":
            buffers[current[1]][0].append(fields[1])
        elif fields[0] == "focus" and len(fields) == 2:
            current = ("focus", fields[1])
        elif fields[0] == "end" and len(fields) == 2 and fields[1] == str(len(buffers)):
            finished = True
        else:
            fail(f"unread line in {path}: {line.strip()}")
    if not finished or setup is None:
        fail(f"{path} stops early")
    return setup, buffers, focus


def clock_pin(points):
    """Instance, master and arrival (ns) at the clock pin, the gate above it and the driver of its net."""
    last = points[-1]
    gate = ""
    for point in points:
        if point.get("cell") == CLOCK_GATE:
            gate = point["instance"]
    driver = points[-2]["instance"] if len(points) > 1 else ""
    return {"instance": last.get("instance", last["pin"]), "cell": last.get("cell", "port"),
            "arrival": last["arrival"] * 1e9, "gate": gate, "leaf": driver}


def hold_path(name, check):
    source = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    data = {point["pin"]: point["arrival"] for point in check["source_path"]}
    if f"{name}/A" not in data or f"{name}/X" not in data:
        fail(f"the path through {name} lacks its pins: {check['startpoint']} -> {check['endpoint']}")
    path = {"start": check["startpoint"], "end": check["endpoint"], "slack": check["slack"] * 1e9,
            "hold time": check.get("margin", 0.0) * 1e9,
            "delay": (data[f"{name}/X"] - data[f"{name}/A"]) * 1e9}
    path["launch"] = clock_pin(source) if source else None
    path["capture"] = clock_pin(target) if target else None
    return path


def structure(path):
    launch, capture = path["launch"], path["capture"]
    if launch is None or capture is None:
        return "port"
    if launch["cell"].startswith("RM_") or capture["cell"].startswith("RM_"):
        return "SRAM"
    scan = path["end"].endswith("/SCD")
    if launch["gate"] != capture["gate"]:
        across = "across gates"
    elif launch["leaf"] != capture["leaf"]:
        across = "across leaf nets"
    else:
        across = "same leaf net"
    return f"{'scan' if scan else 'functional'}, {across}"


def cause(path, shape):
    without = path["slack"] - path["delay"]
    if without >= HOLD_MARGIN:
        return "passes without it"
    if without >= 0:
        return "extra hold margin"
    if shape == "SRAM":
        return "SRAM clock advance"
    if shape.endswith("same leaf net") or shape == "port":
        return "other"
    return "scan chain crossing gate branches" if shape.startswith("scan") else "branches of different gates"


def path_line(path):
    launch = f"{path['launch']['arrival']:.3f}" if path["launch"] else "port"
    capture = f"{path['capture']['arrival']:.3f}" if path["capture"] else "port"
    return (f"{path['start']} -> {path['end']}, slack {path['slack']:.3f} ns, buffer {path['delay']:.3f} ns, "
            f"clock at launch {launch} and capture {capture} ns")


# Power of every instance, the way power_breakdown.py gets it
def instance_power(args, out):
    from power_breakdown import Design, instance_power, read_script

    header, netlist, spef, saifs = read_script(need(os.path.join(args.power, "power.tcl")))
    if spef:
        need(spef)
    power = instance_power(out, header, saifs)
    design = Design(need(netlist))
    return power, design


def spread(values):
    if not values:
        return "-"
    return f"{min(values):7.3f} {statistics.median(values):7.3f} {max(values):7.3f}"


def repair(args):
    out = os.path.join(args.out, "repair")
    os.makedirs(out, exist_ok=True)
    databases = [need(os.path.join(args.build, f"{stage}.odb")) for stage, _ in STAGES]
    for path in (args.spef_slow, args.spef_fast, args.sdc):
        need(path)
    # power inputs first, because the sessions below take a while
    from power_breakdown import read_script
    read_script(os.path.join(args.power, "power.tcl"))

    run_dump(databases, out)
    cells = {stage: read_cells(os.path.join(out, f"{stage}.cells")) for stage, _ in STAGES}
    final = cells[FINAL]
    timing = read_timing(run_timing(args, out))
    setup, hold_buffers, focus = timing
    power, design = instance_power(args, out)
    raw = {name.lstrip("\\"): name for name, (cell, _) in design.netlist.instances.items() if cell != "assign"}

    # stage that added each cell, reason from its name and loads
    buffers = {}
    for name, (master, area) in final.items():
        found = PREFIX.match(name)
        if not found:
            continue
        stage = next(label for key, label in STAGES if name in cells[key])
        prefix = found.group(1)
        if name not in raw or any(name not in power[run] for run in RUNS):
            fail(f"{name} of {FINAL} is not in the power netlist")
        kind, unit = design.classify(raw[name])
        if prefix == "scan_hold":
            if name not in hold_buffers:
                fail(f"the timing session has no paths for {name}")
            reason = "hold, own cell at a scan input"
        elif prefix == "hold":
            if name not in hold_buffers:
                fail(f"the timing session has no paths for {name}")
            ends = hold_buffers[name][0]
            scan = sum(end.endswith("/SCD") for end in ends)
            reason = ("hold, scan only" if ends and scan == len(ends)
                      else "hold, scan and functional" if scan else "hold, functional")
        elif prefix in ("rebuffer", "split", "clone"):
            reason = "setup repair"
        elif prefix in ("load_slew", "max_cap"):
            reason = "slew or capacitance"
        elif kind.startswith("clock") and prefix in ("wire", "max_length"):
            reason = "wire length, clock net"
        elif prefix == "wire" and stage == "placement":
            # No length limit is set at placement, so a wire split there is for slew or load
            reason = "slew or capacitance"
        elif prefix in ("wire", "max_length"):
            reason = "wire length"
        elif prefix == "fanout":
            reason = "fanout"
        elif prefix in ("input", "output"):
            reason = "port buffers"
        else:
            reason = "global placement repair"
        buffers[name] = {"master": master, "area": area, "stage": stage, "prefix": prefix, "reason": reason,
                         "unit": unit, "power": [power[run][name][1] for run in RUNS]}

    print(f"layout   {args.database} ({len(final)} instances), stages from {args.build}")
    print(f"power    {os.path.join(args.power, 'power.tcl')} (instance power per workload, typical corner)")
    print(f"buffers  {len(buffers)} repair and hold buffers by name in {FINAL}")

    def summary(title, key, order, rows=None):
        groups = collections.defaultdict(list)
        for buffer in buffers.values():
            groups[key(buffer)].append(buffer)
        order = [group for group in order if group in groups] + sorted(set(groups) - set(order))
        if rows is not None:
            order = sorted(groups, key=lambda group: -sum(buffer["power"][0] for buffer in groups[group]))[:rows]
        order = list(dict.fromkeys(order))
        print(f"\n{title}")
        print(f"{'':34s} {'count':>6s} {'area um2':>9s} {'full mW':>8s} {'open mW':>8s} {'idle mW':>8s}")
        for group in order:
            members = groups[group]
            print(f"{group:34s} {len(members):6d} {sum(buffer['area'] for buffer in members):9.1f} "
                  + " ".join(f"{sum(buffer['power'][index] for buffer in members):8.3f}" for index in range(3)))
        print(f"{'total':34s} {len(buffers):6d} {sum(buffer['area'] for buffer in buffers.values()):9.1f} "
              + " ".join(f"{sum(buffer['power'][index] for buffer in buffers.values()):8.3f}" for index in range(3)))

    summary("By reason", lambda buffer: buffer["reason"], REASONS)
    summary(f"By unit (first {args.rows} at full load)", lambda buffer: buffer["unit"], [], rows=args.rows)
    summary("By stage", lambda buffer: buffer["stage"], [label for _, label in STAGES])

    stages = list(dict.fromkeys(label for _, label in STAGES))
    counts = collections.Counter((buffer["reason"], buffer["stage"]) for buffer in buffers.values())
    used = [stage for stage in stages if any(counts[(reason, stage)] for reason in REASONS)]
    print("\nBy reason and stage (count)")
    print(f"{'':34s} " + " ".join(f"{stage:>14s}" for stage in used))
    for reason in REASONS:
        if any(counts[(reason, stage)] for stage in used):
            print(f"{reason:34s} " + " ".join(f"{counts[(reason, stage)]:14d}" for stage in used))

    # prefixes by stage, added and removed
    print("\nBy name prefix and stage: added (removed)")
    previous = None
    rows = collections.defaultdict(dict)
    for key, label in STAGES:
        now = {name for name in cells[key] if PREFIX.match(name)}
        if previous is not None:
            for name in now - previous:
                prefix = PREFIX.match(name).group(1)
                rows[prefix].setdefault(key, [0, 0])[0] += 1
            for name in previous - now:
                prefix = PREFIX.match(name).group(1)
                rows[prefix].setdefault(key, [0, 0])[1] += 1
        else:
            for name in now:
                rows[PREFIX.match(name).group(1)].setdefault(key, [0, 0])[0] += 1
        previous = now
    print(f"{'':11s} " + " ".join(f"{key:>11s}" for key, _ in STAGES))
    for prefix in sorted(rows):
        print(f"{prefix:11s} " + " ".join(
            f"{(str(rows[prefix][key][0]) + (f' ({rows[prefix][key][1]})' if rows[prefix][key][1] else '')) if key in rows[prefix] else '':>11s}"
            for key, _ in STAGES))

    hold(args, setup, hold_buffers, focus, buffers, design)


def hold(args, setup, hold_buffers, focus, buffers, design):
    paths = {}
    unserved = []
    for name, (_, checks) in hold_buffers.items():
        if not checks:
            unserved.append(name)
            continue
        path = hold_path(name, checks[0])
        path["structure"] = structure(path)
        path["cause"] = cause(path, path["structure"])
        paths[name] = path

    print("\nHold buffers, worst min path through each at the fast corner")
    print(f"         {args.database} with {args.spef_fast}, {args.sdc} with scan_en free as the flow repairs")
    print(f"         {len(hold_buffers)} hold buffers, {len(unserved)} on no constrained path"
          + (f" ({', '.join(unserved[:5])})" if unserved else ""))
    print("         difference is the clock arrival at the capturing pin less that at the launching pin")
    print(f"         without is the slack less the buffer's own delay; margin {HOLD_MARGIN} ns")
    print(f"\n{'cause':36s} {'count':>6s} {'full mW':>8s}   {'difference min/median/max ns':28s} "
          f"{'median delay':>12s} {'median hold time':>16s}")
    for name in CAUSES:
        members = [path for path in paths.values() if path["cause"] == name]
        if not members:
            continue
        differences = [path["capture"]["arrival"] - path["launch"]["arrival"]
                       for path in members if path["launch"] and path["capture"]]
        full = sum(buffers[buffer]["power"][0] for buffer, path in paths.items() if path["cause"] == name)
        print(f"{name:36s} {len(members):6d} {full:8.3f}   {spread(differences):28s} "
              f"{statistics.median(path['delay'] for path in members):12.3f} "
              f"{statistics.median(path['hold time'] for path in members):16.3f}")

    shapes = sorted({path["structure"] for path in paths.values()})
    print(f"\n{'path kind':36s} {'count':>6s}   {'difference min/median/max ns':28s} " + " ".join(
        f"{name[:12]:>12s}" for name in CAUSES))
    for shape in shapes:
        members = [path for path in paths.values() if path["structure"] == shape]
        differences = [path["capture"]["arrival"] - path["launch"]["arrival"]
                       for path in members if path["launch"] and path["capture"]]
        print(f"{shape:36s} {len(members):6d}   {spread(differences):28s} " + " ".join(
            f"{sum(path['cause'] == name for path in members):12d}" for name in CAUSES))

    # worst setup path and the hold buffers on it
    if setup:
        check = setup[0]
        print(f"\nWorst setup path at the slow corner, scan_en held: {check['startpoint']} -> {check['endpoint']}, "
              f"slack {check['slack'] * 1e9:.3f} ns")
        data = check["source_path"]
        for index, point in enumerate(data):
            instance = point.get("instance", "")
            if re.fullmatch(r"(scan_)?hold\d+", instance) and point["pin"].endswith("/X"):
                print(f"  {instance} adds {(point['arrival'] - data[index - 1]['arrival']) * 1e9:.3f} ns")

    for name in args.focus:
        checks = focus.get(name)
        if name not in paths or not checks:
            print(f"\n{name}: no hold path through it")
            continue
        path = paths[name]
        print(f"\n{name}: cause {path['cause']}, path kind {path['structure']}, "
              f"{len(hold_buffers[name][0])} endpoints behind it")
        net = design.netlist.pin(name, "A")
        driver = design.netlist.drivers.get(net, ("?", "?"))
        loads = design.netlist.loads.get(net, [])
        print(f"  input net {net.lstrip(chr(92))} from {driver[0].lstrip(chr(92))}/{driver[1]}, {len(loads)} load(s): "
              + ", ".join(f"{load.lstrip(chr(92))}/{pin}" for load, pin in loads[:4]))
        for check in checks:
            line = path_line(hold_path(name, check))
            print(f"  {line}")

    print(f"\nHold buffers ({len(paths)}), worst path through each")
    print(f"{'buffer':12s} {'cause':34s} {'slack':>6s} {'delay':>6s} {'launch':>6s} {'capture':>7s} {'diff':>6s}  path")
    for name, path in sorted(paths.items(), key=lambda item: (CAUSES.index(item[1]["cause"]), item[0])):
        launch = path["launch"]["arrival"] if path["launch"] else float("nan")
        capture = path["capture"]["arrival"] if path["capture"] else float("nan")
        print(f"{name:12s} {path['cause']:34s} {path['slack']:6.3f} {path['delay']:6.3f} {launch:6.3f} "
              f"{capture:7.3f} {capture - launch:6.3f}  {path['start']} -> {path['end']}")


def ties(args):
    out = os.path.join(args.out, "ties")
    os.makedirs(out, exist_ok=True)
    database = need(args.database)
    run_dump([database], out)
    path = os.path.join(out, "ties")
    entries = []
    finished = False
    for line in open(need(path)):
        fields = line.split()
        if fields and fields[0] == "tie" and len(fields) == 4:
            entries.append({"name": fields[1], "master": fields[2], "length": fields[3], "loads": []})
        elif fields and fields[0] == "load" and len(fields) == 5 and entries:
            entries[-1]["loads"].append((fields[1], fields[2], fields[3], fields[4] == "1"))
        elif fields == ["end"]:
            finished = True
        else:
            fail(f"unread line in {path}: {line.strip()}")
    if not finished or not entries:
        fail(f"{path} stops early or holds no tie cells")

    def kind_of(load):
        instance, master, pin, block = load
        if block:
            pin_class = re.sub(r"\[\d+\]$", "", pin)
            return f"macro {instance.rsplit('.', 1)[0]} {pin_class}"
        if re.match(r"sg13g2_s?df", master):
            if pin == "RESET_B":
                return "flop RESET_B"
            if pin in ("D", "SCD"):
                return "flop data"
            return f"other, flop {pin}"
        return f"other, {master}/{pin}"

    groups = collections.defaultdict(list)
    unrouted = []
    shared = 0
    for entry in entries:
        if not entry["loads"]:
            groups["no load"].append(entry)
            continue
        kinds = sorted({kind_of(load) for load in entry["loads"]})
        shared += len(entry["loads"]) > 1
        groups[kinds[0] if len(kinds) == 1 else "mixed"].append(entry)
        if entry["length"] in ("none", "open"):
            unrouted.append(entry["name"])

    def lengths(members):
        return [float(entry["length"]) for entry in members if entry["length"] not in ("none", "open")]

    print(f"layout   {database}, {len(entries)} tie cells "
          f"({sum(entry['master'] == 'sg13g2_tiehi' for entry in entries)} tiehi, "
          f"{sum(entry['master'] == 'sg13g2_tielo' for entry in entries)} tielo)")
    print(f"nets     routed length from the database's wires; {len(unrouted)} without a wire, "
          f"{shared} ties with more than one load")
    header = f"{'load kind':58s} {'ties':>5s} {'hi':>5s} {'lo':>5s} {'median':>7s} {'p90':>7s} {'max um':>7s}"

    def row(label, members):
        values = lengths(members)
        figures = (f"{statistics.median(values):7.1f} {percentile(values, 0.9):7.1f} {max(values):7.1f}"
                   if values else f"{'-':>7s} {'-':>7s} {'-':>7s}")
        return (f"{label:58s} {len(members):5d} {sum(entry['master'] == 'sg13g2_tiehi' for entry in members):5d} "
                f"{sum(entry['master'] == 'sg13g2_tielo' for entry in members):5d} {figures}")

    classes = collections.defaultdict(list)
    for label, members in groups.items():
        classes[label.split(" ", 1)[0].rstrip(",") if not label.startswith("flop") else label].extend(members)
    print("\nBy load kind")
    print(header)
    for label in ("flop RESET_B", "macro", "flop data", "other", "mixed", "no load"):
        if classes.get(label):
            print(row(label, classes[label]))
    print(row("total", entries))

    macros = {group: members for group, members in groups.items() if group.startswith("macro ")}
    by_class = collections.defaultdict(list)
    by_macro = collections.defaultdict(list)
    for group, members in macros.items():
        _, macro, pin_class = group.split(" ")
        by_class[pin_class].extend(members)
        by_macro[macro].extend(members)
    print("\nMacro constant pins by pin class, all macros")
    print(header)
    for label in sorted(by_class):
        print(row(label, by_class[label]))
    print("\nMacro constant pins by macro")
    print(header)
    for label in sorted(by_macro):
        print(row(label, by_macro[label]))
    others = sorted(group for group in groups if group.startswith("other") or group == "mixed")
    if others:
        print("\nOther loads")
        print(header)
        for label in others:
            print(row(label, groups[label]))
    few = [entry for label in ("flop data", "other", "mixed", "no load") for entry in classes.get(label, [])]
    if 0 < len(few) <= args.rows:
        print("\nFlop data and other loads")
        for entry in few:
            loads = ", ".join(f"{instance}/{pin}" for instance, _, pin, _ in entry["loads"])
            print(f"{entry['name']:12s} {entry['master']:13s} {entry['length']:>7s} um  {loads}")
    longest = sorted((entry for entry in entries if entry["length"] not in ("none", "open")),
                     key=lambda entry: -float(entry["length"]))[:args.rows]
    print(f"\nLongest tie nets (first {args.rows})")
    for entry in longest:
        loads = ", ".join(f"{instance}/{pin}" for instance, _, pin, _ in entry["loads"])
        print(f"{entry['name']:12s} {entry['master']:13s} {float(entry['length']):7.1f} um  {loads}")


def main():
    if "REPORT_DUMP_DBS" in os.environ:
        dump_databases()
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", choices=("repair", "ties"))
    parser.add_argument("--build", default="build/flow", help="flow folder with the stage databases")
    parser.add_argument("--database", help="finished layout, by default 6_final.odb of --build")
    parser.add_argument("--spef-slow", help="parasitics of the slow corner, by default the views' file")
    parser.add_argument("--spef-fast", help="parasitics of the fast corner, by default the views' file")
    parser.add_argument("--sdc", default="constraints/ddm_func.sdc")
    parser.add_argument("--power", default="build/checks/power", help="folder of make power")
    parser.add_argument("--focus", nargs="*", default=[], help="hold buffers to list every endpoint of")
    parser.add_argument("--out", default="build/reports")
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.database = args.database or os.path.join(args.build, f"{FINAL}.odb")
    args.spef_slow = args.spef_slow or os.path.join(args.build, "views", "ddm_slow.spef")
    args.spef_fast = args.spef_fast or os.path.join(args.build, "views", "ddm_fast.spef")
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    sys.setrecursionlimit(10000)
    if args.report == "repair":
        repair(args)
    else:
        ties(args)


if __name__ == "__main__":
    main()
