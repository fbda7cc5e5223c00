#!/usr/bin/env python3
"""Print the RTL file list of a design.json, one path a line, the include folders with --inc, or the top with --top."""
import json
import sys


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    path = args[0] if args else "design.json"
    with open(path) as handle:
        design = json.load(handle)
    if "--top" in sys.argv:
        print(design["top"])
        return
    key = "inc" if "--inc" in sys.argv else "files"
    for name in design.get(key) or []:
        print(name)


if __name__ == "__main__":
    main()
