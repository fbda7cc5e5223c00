#!/usr/bin/env python3
"""Set the library and structure dates of a GDS stream to one fixed date, in place."""
import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# 2000-01-01 00:00:00, written as both the modification and the access time
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    with open(args.gds, "rb") as handle:
        data = bytearray(handle.read())

    position = 0
    dates = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            print(f"gds_fixed_date: bad record of {length} bytes at offset {position} in {args.gds}")
            return 1
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + len(FIXED):
                print(f"gds_fixed_date: date record of {length} bytes at offset {position} in {args.gds}")
                return 1
            data[position + 4:position + length] = FIXED
            dates += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended or dates == 0:
        print(f"gds_fixed_date: {args.gds} has no ENDLIB or no date records")
        return 1

    with open(args.gds, "wb") as handle:
        handle.write(data)
    print(f"gds_fixed_date: {dates} library and structure dates set to 2000-01-01 in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
