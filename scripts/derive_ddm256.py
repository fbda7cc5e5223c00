#!/usr/bin/env python3
"""Turn a copy of the sources into the 256-point derivative ddm256.

The copy is edited in place. Every edit must match exactly the number of times given, so that
a change of the released sources stops here instead of giving a derivative that differs silently.
"""
import argparse
import json
import os
import sys

REVISION = 2

# file, old text, new text, expected count
EDITS = [
    ("rtl/ddm_map.sv",
     "localparam logic [1:0] LAYOUT_REVISION = 2'd1;",
     f"localparam logic [1:0] LAYOUT_REVISION = 2'd{REVISION};", 1),
    ("model/ddm_model.py",
     "\nLAYOUT_REVISION = 1\n",
     f"\nLAYOUT_REVISION = {REVISION}\n", 1),
    ("tb/ddm_tb.sv", "  ddm dut (", "  ddm256 dut (", 1),
    ("tb/checks/scan_shift_tb.sv", "  ddm dut (", "  ddm256 dut (", 1),
    ("tb/checks/xstate_tb.sv", "  ddm dut (", "  ddm256 dut (", 1),
]

TOP_OLD = "module ddm #(\n  parameter int FFT_POINTS = 128\n)"
TOP_NEW = "module ddm256 #(\n  parameter int FFT_POINTS = {}\n)"


def replace(folder, name, old, new, count):
    path = os.path.join(folder, name)
    with open(path) as handle:
        text = handle.read()
    found = text.count(old)
    if found != count:
        sys.exit(f"derive_ddm256: {name}: {old!r} found {found} times, expected {count}")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def check_cases(folder, points):
    """Each case of the copy is written for the design's points, and every frame has the revision in header 2."""
    cases = os.path.join(folder, "tests", "cases")
    names = sorted(name for name in os.listdir(cases) if os.path.exists(os.path.join(cases, name, "frames.hex")))
    if not names:
        return f"no cases in {cases}"
    frames = 0
    length = 3 + 4 * points
    for name in names:
        params = [int(line, 16) for line in open(os.path.join(cases, name, "params.hex"))]
        if params[10] != points:
            return f"{name} is written for {params[10]} points"
        words = [int(line, 16) for line in open(os.path.join(cases, name, "frames.hex"))]
        for start in range(0, len(words), length):
            if words[start + 2] & 0x7 != REVISION:
                return (f"{name} frame {start // length} has {words[start + 2] & 0x7} in header 2 bits 2:0, "
                        f"not the revision {REVISION}")
            frames += 1
    print(f"CASES PASS {len(names)} cases at {points} points, revision {REVISION} in all {frames} frames")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the copy of the sources")
    parser.add_argument("--points", type=int, required=True, help="FFT points of the derivative's top")
    parser.add_argument("--cases", action="store_true", help="check the copy's cases instead of deriving")
    args = parser.parse_args()
    folder = args.folder
    if args.cases:
        failure = check_cases(folder, args.points)
        if failure:
            sys.exit(f"CASES FAIL {failure}")
        return
    for name, old, new, count in EDITS:
        replace(folder, name, old, new, count)
    replace(folder, "tb/ddm_tb.sv", '{"tests/cases/", ', f'{{"{folder}/tests/cases/", ', 1)

    # top: the same module under its own name, at 256 points by default
    replace(folder, "rtl/ddm.sv", TOP_OLD, TOP_NEW.format(args.points), 1)
    os.rename(os.path.join(folder, "rtl/ddm.sv"), os.path.join(folder, "rtl/ddm256.sv"))

    # design file: the copy's sources, bench, cases and model
    path = os.path.join(folder, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    moved = design["files"] + bench["files"] + bench["data"] + [design["model"]]
    if not all(name.startswith(("rtl/", "tb/", "tests/cases", "model/")) for name in moved):
        sys.exit("derive_ddm256: design.json names a file outside rtl, tb, tests/cases and model")
    design["top"] = "ddm256"
    design["files"] = [f"{folder}/{name}".replace("/rtl/ddm.sv", "/rtl/ddm256.sv") for name in design["files"]]
    bench["files"] = [f"{folder}/{name}" for name in bench["files"]]
    bench["data"] = [f"{folder}/{name}" for name in bench["data"]]
    design["model"] = f"{folder}/{design['model']}"
    if f"{folder}/rtl/ddm256.sv" not in design["files"]:
        sys.exit("derive_ddm256: design.json lists no rtl/ddm.sv")
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
