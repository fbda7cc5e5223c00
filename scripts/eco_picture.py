#!/usr/bin/env python3
"""Close view of the nets that an ECO routed and the spare cells it used, drawn from the DEF."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers of the picture, one per metal, drawn wider than the wires so that they show
LAYERS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5}
COLOURS = {1: 0x808080, 2: 0x0000ff, 3: 0x00a000, 4: 0xff8000, 5: 0xd00000, 101: 0x9000c0}


def read_def(path, wanted):
    """Places of the wanted cells and the routed segments of the wanted nets."""
    units = 1000.0
    cells = []
    segments = []
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith(("COMPONENTS", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    inst, master, x, y = found.groups()
                    if inst in wanted["cells"]:
                        cells.append((inst, int(x) / units, int(y) / units))
            elif section == "NETS":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    name = found.group(1)
                    continue
                if name not in wanted["nets"]:
                    continue
                found = re.search(r"(Metal\d) \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", line)
                if found:
                    layer, x1, y1, x2, y2 = found.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    segments.append((layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return cells, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spares_used", help="the ECO's list of used spares, for the cells to mark")
    parser.add_argument("nets", help="a file with the routed nets, one a line")
    parser.add_argument("picture")
    parser.add_argument("--box", nargs=4, type=float, default=[600, 700, 2000, 1300], help="x1 y1 x2 y2 in um")
    args = parser.parse_args()

    nets = {line.strip() for line in open(args.nets) if line.strip()}
    cells = set()
    for line in open(args.spares_used):
        if line.startswith(("#", "spare,")):
            continue
        cells.add(line.split(",")[1])
    placed, segments = read_def(args.def_file, {"nets": nets, "cells": cells})
    if not segments:
        print(f"eco_picture: no routed segment of the {len(nets)} nets in {args.def_file}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    index = {number: layout.layer(number, 0) for number in COLOURS}
    for layer, x1, y1, x2, y2 in segments:
        half = 1.0
        box = db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        top.shapes(index[LAYERS[layer]]).insert(box)
    for inst, x, y in placed:
        top.shapes(index[101]).insert(db.DBox(x - 4, y - 4, x + 8, y + 8))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for number, colour in COLOURS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    x1, y1, x2, y2 = args.box
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.picture, 1600, int(1600 * (y2 - y1) / (x2 - x1)))
    print(f"eco_picture: {len(segments)} segments of {len(nets)} nets and {len(placed)} used spares in {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
