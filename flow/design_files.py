#!/usr/bin/env python3
"""Print the RTL file list of a design.json, one path a line, or the include folders with --inc."""
import json
import sys


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    path = args[0] if args else "design.json"
    with open(path) as handle:
        design = json.load(handle)
    key = "inc" if "--inc" in sys.argv else "files"
    for name in design.get(key) or []:
        print(name)


if __name__ == "__main__":
    main()
