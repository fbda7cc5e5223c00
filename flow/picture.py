"""Layout picture, cells coloured by unit: openroad -python flow/picture.py LAYOUT.odb OUT.png"""
import struct
import sys
import zlib

import odb

UNIT_COLOURS = [
    ("u_fft", (214, 96, 77)),
    ("u_correlate", (244, 165, 130)),
    ("u_sample_in", (253, 219, 199)),
    ("u_replica_in", (146, 197, 222)),
    ("u_lag_buffer", (67, 147, 195)),
    ("u_zoom", (33, 102, 172)),
    ("u_map", (90, 174, 97)),
    ("u_sequencer", (153, 112, 171)),
]
OTHER = (170, 170, 170)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
PIN = (200, 0, 0)


def unit_colour(name):
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix) or ("\\" + prefix) in name or name.startswith("\\" + prefix):
            return colour
    return OTHER


def instance_box(instance):
    box = instance.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                     + chunk(b"IEND", b""))


def main():
    layout, image = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, layout)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    width = 1600
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            start = (y * width + max(0, x0)) * 3
            stop = (y * width + min(width, x1)) * 3
            pixels[start:stop] = bytes(colour) * ((stop - start) // 3)

    # cells, then macros on top
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getName().startswith("sg13g2_fill"):
            continue
        fill(instance_box(instance), unit_colour(instance.getName()))
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            fill(instance_box(instance), MACRO)

    # pins and outline
    for terminal in block.getBTerms():
        if terminal.getSigType() != "SIGNAL":
            continue
        for pin in terminal.getBPins():
            box = pin.getBBox()
            grown = odb.Rect(box.xMin() - 4000, box.yMin() - 4000, box.xMax() + 4000, box.yMax() + 4000)
            fill(grown, PIN)
    for edge in (odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + int(2 / scale)),
                 odb.Rect(die.xMin(), die.yMax() - int(2 / scale), die.xMax(), die.yMax()),
                 odb.Rect(die.xMin(), die.yMin(), die.xMin() + int(2 / scale), die.yMax()),
                 odb.Rect(die.xMax() - int(2 / scale), die.yMin(), die.xMax(), die.yMax())):
        fill(edge, OUTLINE)
    write_png(image, width, height, pixels)


if __name__ == "__main__":
    main()
