#!/usr/bin/env python3
"""Hold a placed ddm database to the floorplan and scan rules of the flow settings."""
import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

SPARE = "spare_"
FLOP = re.compile(r"sg13g2_s?df")
TIE_FANOUT = 8
SPARE_FLOP_TIES = {"CLK": "sg13g2_tielo", "SCE": "sg13g2_tielo", "SCD": "sg13g2_tielo", "D": "sg13g2_tielo",
                   "RESET_B": "sg13g2_tiehi"}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow")


def read_settings(*paths):
    """The 'set name value' and 'set name {list}' lines of settings.tcl, a later file overriding."""
    text = "\n".join(open(path).read() for path in paths)
    settings = {"macro_masters": []}
    for name, value in re.findall(r"^set (\w+) ([^\s{]+)\s*$", text, re.M):
        settings[name] = value
    for name, value in re.findall(r"^set (\w+) \{([^}]*)\}", text, re.M):
        settings[name] = value.split()
    return settings


def read_table(path):
    rows = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            rows.append(line.split())
    return rows


def expand_pins(rows):
    pins = {}
    for row in rows:
        edge = row[0]
        for item in row[1:]:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                pins.setdefault(edge, []).extend(
                    "%s[%d]" % (bus.group(1), bit) for bit in range(first, last + step, step))
            else:
                pins.setdefault(edge, []).append(item)
    return pins


class Report:
    def __init__(self, pending=None, prefix=""):
        self.lines = []
        self.failed = 0
        self.open = []
        self.pending = pending or {}
        self.prefix = prefix
        self.used = set()

    def item(self, ok, name, detail=""):
        key = self.prefix + "-" + name.replace(" ", "-")
        if not ok and key in self.pending:
            self.lines.append("OPEN %s: %s (signoff/pending %s: %s)" % (name, detail, key, self.pending[key]))
            self.open.append(name)
            self.used.add(key)
            return
        self.lines.append("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))
        if not ok:
            self.failed += 1

    def stale(self):
        """A pending row of this check under which nothing fails must go."""
        for key in sorted(self.pending):
            if key.startswith(self.prefix + "-") and key not in self.used:
                self.item(False, "pending row", "%s matches no failing item, so it must be removed" % key)

    def note(self, name, detail):
        self.lines.append("OPEN %s: %s" % (name, detail))
        self.open.append(name)


def load(path, settings):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        odb.read_lef(db, os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
        odb.read_lef(db, os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
        for master in settings["macro_masters"]:
            odb.read_lef(db, os.path.join(pdk, "sg13g2_sram", "lef", master + ".lef"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def is_scan_tie(inst):
    """A tie whose only load is a scan input, which stitching removes."""
    if inst.getMaster().getName() != "sg13g2_tielo":
        return False
    output = inst.findITerm("L_LO")
    net = output.getNet() if output else None
    if net is None:
        return False
    loads = [iterm for iterm in net.getITerms() if iterm.getInst().getName() != inst.getName()]
    return len(loads) == 1 and loads[0].getMTerm().getName() == "SCD"


def check_frozen(name, box, dbu, settings, report):
    frozen = settings.get(name + "_area")
    placed = box_um(box, dbu)
    detail = "%.2f x %.2f um at (%.2f %.2f)" % (placed[2] - placed[0], placed[3] - placed[1], placed[0], placed[1])
    if not frozen or len(frozen) != 4:
        report.item(False, "frozen " + name, detail + ", no %s_area in the flow settings" % name)
        return
    frozen = [float(value) for value in frozen]
    same = [box.xMin(), box.yMin(), box.xMax(), box.yMax()] == [round(value * dbu) for value in frozen]
    report.item(same, "frozen " + name, detail + ", frozen at %.2f x %.2f um at (%.2f %.2f)"
                % (frozen[2] - frozen[0], frozen[3] - frozen[1], frozen[0], frozen[1]))


def check_outline(block, dbu, settings, report):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    check_frozen("die", block.getDieArea(), dbu, settings, report)
    check_frozen("core", block.getCoreArea(), dbu, settings, report)
    width, height = core[2] - core[0], core[3] - core[1]
    target = 1.0 / float(settings["aspect_ratio"])
    ratio = width / height
    report.item(abs(ratio - target) <= 0.02 * target and width > height, "outline",
                "core %.2f x %.2f um, %.3f:1 with the long edge north (target %.0f:1)" % (width, height, ratio, target))

    cells = macros = buffers = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getName().startswith("sg13g2_buf_") or is_scan_tie(inst):
            buffers += area
        elif not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += area
    target_util = float(settings["target_utilization"])
    start = (cells + macros) / (width * height)
    report.item(abs(start - target_util) <= 0.015, "starting utilization",
                "%.1f%% of the core without buffers and scan ties (target %.0f%% +- 1.5), %.1f%% with them"
                % (100 * start, 100 * target_util, 100 * (cells + macros + buffers) / (width * height)))
    return die, core


def pins_face_north(inst, dbu):
    """Fraction of the macro's signal pin shapes that lie along its north edge."""
    box = box_um(inst.getBBox(), dbu)
    north = total = 0
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        pin = box_um(iterm.getBBox(), dbu)
        total += 1
        if box[3] - pin[3] < 1.0:
            north += 1
    return north, total


def check_macros(block, dbu, settings, core, report):
    rows = read_table(os.path.join(FLOW, "macros.cfg"))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.item(len(macros) == len(rows), "macro count", "%d placed, %d planned" % (len(macros), len(rows)))
    tiers = {}
    for tier, master, pattern in rows:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [inst for inst in macros if inst.getMaster().getName() == master and regex.match(inst.getName())]
        report.item(len(found) == 1, "macro %s" % pattern.strip("*"), "%d instance(s) of %s" % (len(found), master))
        if len(found) == 1:
            tiers.setdefault(tier, []).append(found[0])

    halo = float(settings["macro_halo"])
    blockages = [(box_um(blockage.getBBox(), dbu), blockage.isSoft()) for blockage in block.getBlockages()]
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        name = inst.getName()
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report.item(inside, "macro in core %s" % name, "(%.2f %.2f) (%.2f %.2f)" % box)
        north, total = pins_face_north(inst, dbu)
        report.item(total > 0 and north == total, "orientation %s" % name,
                    "%s, %d of %d signal pins on the north edge" % (inst.getOrient(), north, total))
        strip = (box[0], box[3], box[2], box[3] + halo)
        covered = sum(overlap_area(strip, area) for area, soft in blockages if not soft)
        report.item(covered >= 0.99 * (strip[2] - strip[0]) * halo, "pin halo %s" % name,
                    "%.0f%% of the %.0f um strip above the pins kept out" % (100 * covered / ((strip[2] - strip[0]) * halo), halo))
        intruders = 0
        for cell in block.getInsts():
            if cell.getMaster().isBlock() or not cell.isPlaced():
                continue
            if overlap_area(strip, box_um(cell.getBBox(), dbu)) > 0:
                intruders += 1
        report.item(intruders == 0, "pin halo clear %s" % name, "%d cells inside" % intruders)
        for other in macros:
            if other.getName() > name and overlap_area(box, box_um(other.getBBox(), dbu)) > 0:
                report.item(False, "macro overlap", "%s and %s" % (name, other.getName()))
    return tiers, blockages


def check_tiers(tiers, blockages, dbu, settings, core, report):
    if set(tiers) != {"north", "middle", "south"}:
        report.item(False, "tiers", "found %s" % sorted(tiers))
        return
    boxes = {tier: [box_um(inst.getBBox(), dbu) for inst in insts] for tier, insts in tiers.items()}
    for tier, insts in tiers.items():
        order = [box[0] for box in boxes[tier]]
        report.item(order == sorted(order), "tier order %s" % tier,
                    " ".join(inst.getName().replace(".u_macro", "") for inst in insts) + " west to east")

    gap_min = float(settings["min_macro_gap"])
    for tier in ("north", "middle"):
        for west, east in zip(boxes[tier], boxes[tier][1:]):
            gap = east[0] - west[2]
            region = (west[2], min(west[1], east[1]), east[0], max(west[3], east[3]))
            soft = sum(overlap_area(region, area) for area, is_soft in blockages if is_soft)
            full = (region[2] - region[0]) * (region[3] - region[1])
            report.item(gap >= gap_min and soft >= 0.99 * full, "gap %s at x %.0f" % (tier, west[2]),
                        "%.2f um (at least %.0f), %.0f%% under a soft blockage" % (gap, gap_min, 100 * soft / full if full else 0))

    channel_min = float(settings["min_channel"])
    halo = float(settings["macro_halo"])
    bands = [
        ("north band", core[3], max(box[3] for box in boxes["north"]), halo),
        ("north-middle channel", min(box[1] for box in boxes["north"]), max(box[3] for box in boxes["middle"]), halo),
        ("middle-south channel", min(box[1] for box in boxes["middle"]), max(box[3] for box in boxes["south"]), halo),
    ]
    for name, top, bottom, pin_halo in bands:
        height = top - bottom
        report.item(height >= channel_min + pin_halo, name,
                    "%.2f um high, at least %.0f of logic above a %.0f um pin halo" % (height, channel_min, pin_halo))
    south = min(box[1] for box in boxes["south"])
    report.item(abs(south - core[1]) < 0.5 and all(abs(box[1] - core[1]) < 0.5 for box in boxes["south"]),
                "south tier flush", "south edges at y %.2f, core at %.2f" % (south, core[1]))
    return boxes


def check_pins(block, dbu, settings, die, boxes, report):
    planned = expand_pins(read_table(os.path.join(FLOW, settings["pin_file"])))
    placed = {}
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                placed[bterm.getName()] = box_um(box, dbu)
                layers.add(box.getTechLayer().getName())
    names = [name for edge in planned.values() for name in edge]
    ports = set(b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND"))
    unplanned = sorted(ports - set(names))
    absent = sorted(set(names) - ports)
    detail = "%d ports, %d planned" % (len(ports), len(names))
    if unplanned:
        detail += ", not planned: " + " ".join(unplanned[:6])
    if absent:
        detail += ", not in the netlist: " + " ".join(absent[:6])
    report.item(not unplanned and not absent and len(names) == len(set(names)), "pin list", detail)
    allowed = {"Metal2", "Metal3"}
    report.item(layers <= allowed, "pin layers", " ".join(sorted(layers)))
    for edge, y_edge in (("north", die[3]), ("south", die[1])):
        pins = planned.get(edge, [])
        where = [placed.get(name) for name in pins]
        on_edge = [name for name, box in zip(pins, where) if box and abs((box[3] if edge == "north" else box[1]) - y_edge) < 0.01]
        report.item(len(on_edge) == len(pins), "%s pins on edge" % edge, "%d of %d" % (len(on_edge), len(pins)))
        present = [(box[0], name) for name, box in zip(pins, where) if box]
        swapped = [(a[1], b[1]) for a, b in zip(present, present[1:]) if a[0] >= b[0]]
        if swapped:
            detail = "%s is not west of %s" % swapped[0]
        elif len(present) < len(pins):
            detail = "%d of %d placed" % (len(present), len(pins))
        else:
            detail = "%s ... %s west to east" % (pins[0], pins[-1]) if pins else "none"
        report.item(pins and not swapped and len(present) == len(pins), "%s pin order" % edge, detail)
    if boxes and "south" in boxes and len(boxes["south"]) == 2:
        left = min(box[2] for box in boxes["south"])
        right = max(box[0] for box in boxes["south"])
        south = [placed[name] for name in planned.get("south", []) if name in placed]
        report.item(all(left < box[0] and box[2] < right for box in south), "south pins free stretch",
                    "between x %.2f and %.2f" % (left, right))
    if boxes:
        top = min(box[3] for box in boxes["north"])
        report.item(die[3] - top >= float(settings["min_channel"]), "no macro under north pins",
                    "%.2f um from the north edge to the highest macro" % (die[3] - top))


def check_layers(block, settings, report):
    report.item(settings.get("max_signal_layer") == "Metal5", "max signal layer", settings.get("max_signal_layer", "unset"))
    upper = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer and layer.getName() == "TopMetal2":
                    upper.add(net.getName())
    report.item(not upper, "nothing on TopMetal2", " ".join(sorted(upper)) or "no supply shapes there")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


TRANSPARENT = ("sg13g2_buf_", "sg13g2_dlygate")


def through_buffers(iterm):
    """Follow a pin's net back through buffers and delay cells to the port or cell that drives it.

    The delay cells are the hold cells that the routed layout adds on the scan paths."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return inputs[0].getName() if inputs else None
        master = driver.getInst().getMaster().getName()
        if not master.startswith(TRANSPARENT):
            return driver
        iterm = driver.getInst().findITerm("A")
    return None


def tie_of(iterm):
    """The tie cell that drives a pin straight, or None."""
    net = iterm.getNet()
    driver = driver_of(net) if net else None
    if driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_tie"):
        return None
    return driver.getInst().getMaster().getName()


def describe_source(source):
    """A pin's source from through_buffers, as the report names it."""
    if source is None:
        return "nothing"
    if isinstance(source, str):
        return "port " + source
    return "%s %s" % (source.getInst().getMaster().getName(), source.getInst().getName())


def clock_fault(inst):
    """Why a working flop's clock is dead, its clock pin on a tie cell or on nothing, or None."""
    iterm = inst.findITerm("CLK")
    source = through_buffers(iterm) if iterm is not None else None
    if source is None or (not isinstance(source, str)
                          and source.getInst().getMaster().getName().startswith("sg13g2_tie")):
        return "%s/CLK on %s" % (inst.getName(), describe_source(source))
    return None


def check_clocks(block, report):
    """Every flop that is not a spare, a spare taken into use and renamed by an ECO among them,
    is a working flop and must be clocked. The unused spares are held to their ties in check_spares."""
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())
             and not inst.getName().startswith(SPARE)]
    dead = [fault for fault in map(clock_fault, flops) if fault]
    if dead:
        detail = "%d of %d flops clocked from a tie or from nothing: %s" % (len(dead), len(flops), ", ".join(dead[:4]))
    else:
        detail = "%d flops, none clocked from a tie or from nothing" % len(flops)
    report.item(not dead, "flop clocks", detail)


def check_ties(block, report):
    ties = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_tie")]
    loads = []
    for inst in ties:
        net = driver_net = None
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                driver_net = iterm.getNet()
        if driver_net is not None:
            net = [iterm for iterm in driver_net.getITerms() if iterm.getInst().getName() != inst.getName()]
        loads.append((len(net or []), inst.getName()))
    worst = max(loads) if loads else (0, "-")
    report.item(worst[0] <= TIE_FANOUT, "tie fanout", "%d ties, at most %d loads (%s), limit %d"
                % (len(ties), worst[0], worst[1], TIE_FANOUT))


def check_spares(block, report, database):
    spares = [inst for inst in block.getInsts() if inst.getName().startswith(SPARE)]
    cells = [inst for inst in spares if not inst.getMaster().getName().startswith("sg13g2_tie")]
    flops = [inst for inst in cells if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    flop_names = {inst.getName() for inst in flops}
    clusters = {inst.getName().split("_")[1] for inst in cells}
    report.item(len(cells) > 0, "spare cells", "%d cells (%d flops) and %d ties in %d clusters"
                % (len(cells), len(flops), len(spares) - len(cells), len(clusters)))

    wrong = []
    for inst in flops:
        for pin, tie in SPARE_FLOP_TIES.items():
            iterm = inst.findITerm(pin)
            if iterm is None or tie_of(iterm) != tie:
                wrong.append("%s/%s not on an %s" % (inst.getName(), pin, tie))
    report.item(not wrong, "spare flops", "%d flops, clock, scan and data pins tied low, reset high%s"
                % (len(flops), ": " + ", ".join(wrong[:4]) if wrong else ""))

    loose = []
    for inst in cells:
        if inst.getName() in flop_names:
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isInputSignal() and tie_of(iterm) is None:
                loose.append("%s/%s untied" % (inst.getName(), iterm.getMTerm().getName()))
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                loose.append("%s/%s connected" % (inst.getName(), iterm.getMTerm().getName()))
    for inst in flops:
        output = inst.findITerm("Q")
        if output is not None and output.getNet() is not None:
            loose.append("%s/Q connected" % inst.getName())
    report.item(not loose, "spare pins", "inputs tied, outputs open%s" % (": " + ", ".join(loose[:4]) if loose else ""))

    # DEF carries no dont-touch flag
    if database.endswith(".odb"):
        untouchable = [inst.getName() for inst in cells if inst.isDoNotTouch() == (inst.getName() in flop_names)]
        report.item(not untouchable, "spare dont_touch", "on the %d logic spares, off the flops%s"
                    % (len(cells) - len(flops), ": wrong on " + " ".join(untouchable[:4]) if untouchable else ""))


def check_scan(block, report, require):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbpq")
             and not inst.getName().startswith(SPARE)]
    others = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
              and not inst.getMaster().getName().startswith(("sg13g2_sdfrbpq", "sg13g2_slgcp"))]
    report.item(flops and not others, "scan flops", "%d scan flops, %d other registers" % (len(flops), len(others)))
    if not flops:
        return
    # The first few flops off scan_en are named, such as a used spare still on its tie
    enable_sources = [(inst, through_buffers(inst.findITerm("SCE"))) for inst in flops]
    off_enable = ["%s/SCE on %s" % (inst.getName(), describe_source(source))
                  for inst, source in enable_sources if source != "scan_en"]
    enables = len(flops) - len(off_enable)
    report.item(enables == len(flops), "scan enable", "%d of %d SCE pins on scan_en%s"
                % (enables, len(flops), ", not: " + ", ".join(off_enable[:4]) if off_enable else ""))

    tied = 0
    successor = {}
    for inst in flops:
        source = through_buffers(inst.findITerm("SCD"))
        if isinstance(source, str):
            successor.setdefault(source, []).append(inst)
        elif source is not None and source.getInst().getMaster().getName().startswith("sg13g2_tie"):
            tied += 1
        elif source is not None:
            successor.setdefault(source.getInst().getName(), []).append(inst)
    if tied == len(flops):
        message = "scan chains are not stitched yet: all %d SCD pins are tied" % tied
        if require:
            report.item(False, "scan chains", message)
        else:
            report.note("scan chains", message)
        return
    lengths = []
    ends = 0
    on_chains = set()
    for index in range(8):
        length = 0
        heads = successor.get("scan_in[%d]" % index, [])
        current = heads[0] if len(heads) == 1 else None
        last = None
        seen = set()
        while current is not None and current.getName() not in seen:
            seen.add(current.getName())
            on_chains.add(current.getName())
            length += 1
            last = current
            nexts = successor.get(current.getName(), [])
            current = nexts[0] if len(nexts) == 1 else None
        lengths.append(length)
        port = block.findBTerm("scan_out[%d]" % index)
        net = port.getNet() if port else None
        driver = driver_of(net) if net else None
        source = through_buffers(driver.getInst().findITerm("A")) if driver and driver.getInst().getMaster().getName().startswith(TRANSPARENT) else driver
        if last is not None and source is not None and not isinstance(source, str) and source.getInst().getName() == last.getName():
            ends += 1
    report.item(ends == 8, "scan outputs", "%d of 8 chains end on their scan_out" % ends)
    # A flop left off the chains, a used spare still on its ties among them, is named, and a chain
    # flop whose clock is dead (see check_clocks) shifts nothing, so it is not covered either.
    detail = "%d of %d flops on chains, %d SCD pins tied" % (sum(lengths), len(flops), tied)
    off = [inst for inst in flops if inst.getName() not in on_chains]
    dead = [fault for fault in (clock_fault(inst) for inst in flops if inst.getName() in on_chains) if fault]
    if off:
        detail += ", off the chains: " + ", ".join("%s (SCD on %s)" % (inst.getName(), describe_source(
            through_buffers(inst.findITerm("SCD")))) for inst in off[:4])
    if dead:
        detail += ", %d on chains but not clocked: %s" % (len(dead), ", ".join(dead[:4]))
    report.item(sum(lengths) == len(flops) and not off and not dead, "scan coverage", detail)
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.item(min(lengths) > 0 and spread <= 0.10, "scan balance",
                "chains of %s flops, spread %.1f%% (at most 10%%)" % (" ".join(map(str, lengths)), 100 * spread))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed .odb, or a .def read with the kit's LEFs")
    parser.add_argument("--require-scan", action="store_true", help="fail, rather than report, unstitched chains")
    parser.add_argument("--level", default="ddm", help="a derivative whose settings file follows ddm's")
    parser.add_argument("--pending", help="the project's pending list; a row keyed floorplan-LEVEL-DATABASE-ITEM "
                        "(DATABASE the file name without its extension) keeps that item open")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    files = [os.path.join(FLOW, "settings.tcl")]
    if args.level != "ddm":
        files.append(os.path.join(FLOW, args.level + ".tcl"))
    settings = read_settings(*files)
    block = load(args.database, settings)
    dbu = block.getDbUnitsPerMicron()
    pending = {}
    if args.pending:
        with open(args.pending) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                    pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    stem = os.path.splitext(os.path.basename(args.database))[0]
    report = Report(pending, "floorplan-%s-%s" % (args.level, stem))
    die, core = check_outline(block, dbu, settings, report)
    tiers, blockages = check_macros(block, dbu, settings, core, report)
    boxes = check_tiers(tiers, blockages, dbu, settings, core, report)
    check_pins(block, dbu, settings, die, boxes, report)
    check_layers(block, settings, report)
    check_scan(block, report, args.require_scan)
    check_clocks(block, report)
    check_ties(block, report)
    check_spares(block, report, args.database)
    report.stale()

    print("\n".join(report.lines))
    if report.failed:
        print("FLOORPLAN FAIL: %d of %d items failed" % (report.failed, len(report.lines)))
        sys.exit(1)
    if report.open:
        print("FLOORPLAN PASS, %s still open" % ", ".join(report.open))
    else:
        print("FLOORPLAN PASS")


if __name__ == "__main__":
    main()
