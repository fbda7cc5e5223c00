#!/usr/bin/env python3
"""Four-state reset of the gate-level netlist: no control output may stay X or Z."""
import argparse
import os
import sys
import time

import gate_sim
import netlist
from netlist import plain

CONTROL = ("rep_ready", "map_valid", "map_last", "scan_out")
RESET_CYCLES = 4
AFTER_CYCLES = 8


def unknown_bits(name, value):
    if len(value) == 1:
        return [name] if value in "xXzZ" else []
    width = len(value)
    return [f"{name}[{width - 1 - index}]" for index, bit in enumerate(value) if bit in "xXzZ"]


def source_of(design, port_bit):
    """The cell behind an output bit, and whether it is a flop with its reset tied off."""
    source = design.source(port_bit)
    if source is None or source[0] == "port":
        return "no cell", False
    instance = source[0]
    cell = design.cell(instance)
    pins = design.instances[instance][1]
    reset = design.source(pins["RESET_B"][0]) if "RESET_B" in pins else None
    tied = reset is not None and reset[0] != "port" and design.cell(reset[0]).startswith("sg13g2_tiehi")
    return f"{plain(instance)} ({cell})", tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=netlist.FINAL_NETLIST)
    parser.add_argument("--build", default="build/checks/xstate")
    parser.add_argument("--benches", default="tb/checks",
                        help="folder of the check benches, or of copies that instantiate another top")
    args = parser.parse_args()
    started = time.time()

    if not os.path.exists(args.netlist):
        print(f"XSTATE FAIL no netlist at {args.netlist}")
        return 1

    os.makedirs(args.build, exist_ok=True)
    sources = gate_sim.kit_models(os.path.join(args.build, "models")) + gate_sim.sram_files()
    sources += [args.netlist, os.path.join(args.benches, "xstate_tb.sv")]
    plusargs = [f"+reset_cycles={RESET_CYCLES}", f"+after_cycles={AFTER_CYCLES}"]
    passed, output = gate_sim.run_icarus(sources, "xstate_tb", args.build, "xstate", plusargs)
    samples = [line.split()[1:] for line in output.splitlines() if line.startswith("OUTPUTS ")]
    if not passed or "XSTATE DONE" not in output:
        print(output[-2000:])
        print(f"XSTATE FAIL the simulation did not finish (log in {args.build})")
        return 1

    # Outputs are judged from the last cycle of reset on, when every reset flop has acted.
    print(f"netlist  {args.netlist}")
    print(f"reset    {RESET_CYCLES} cycles with test_mode 0, scan_en 0 and idle inputs, then {AFTER_CYCLES} cycles released")
    first_unknown = {}
    data_unknown = set()
    for phase, cycle, *fields in samples:
        values = dict(field.split("=") for field in fields)
        if phase == "reset" and int(cycle) < RESET_CYCLES:
            continue
        for name in CONTROL:
            for bit in unknown_bits(name, values[name]):
                first_unknown.setdefault(bit, f"{phase} cycle {cycle}")
        data_unknown.update(unknown_bits("map_data", values["map_data"]))
        print(f"  {phase:8s} {int(cycle):2d}  " + "  ".join(f"{name} {values[name]}" for name in CONTROL))

    if data_unknown:
        print(f"note: map_data has {len(data_unknown)} unknown bits while map_valid is low")
    print(f"time     {time.time() - started:.0f} s")
    if first_unknown:
        design = netlist.Netlist(args.netlist)
        for bit, when in first_unknown.items():
            source, no_reset = source_of(design, bit)
            detail = ", a flop with its reset tied off" if no_reset else ""
            print(f"XSTATE FAIL {bit} is X or Z in {when}, driven by {source}{detail}")
        return 1
    print(f"XSTATE PASS {', '.join(CONTROL)} are known from the end of reset on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
