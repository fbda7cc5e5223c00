#!/usr/bin/env python3
"""Share of flops clocked through a clock gate, from the gate-level netlist."""
import argparse
import collections
import fnmatch
import sys

import netlist
from netlist import CLOCK_GATE, FLOP, plain

TARGET = 0.90
EVERY_CYCLE_BUDGET = 220
SPARE = "spare_*"


def is_gate(design, source):
    return source is not None and source[0] != "port" and CLOCK_GATE.match(design.cell(source[0])) is not None


def is_tie(design, source):
    return source is not None and source[0] != "port" and design.cell(source[0]).startswith("sg13g2_tie")


def describe(design, source):
    if source is None:
        return "nothing"
    instance, pin = source
    return f"port {pin}" if instance == "port" else f"{plain(instance)} ({design.cell(instance)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=netlist.FINAL_NETLIST)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    try:
        design = netlist.Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"GATING FAIL cannot read the netlist: {error}")
        return 1
    flops = [name for name, (cell, _) in design.instances.items() if FLOP.match(cell)]
    spares = [name for name in flops if fnmatch.fnmatchcase(plain(name), SPARE)]
    flops = [name for name in flops if name not in set(spares)]
    if not flops:
        print(f"GATING FAIL no flops in {args.netlist}")
        return 1

    # sort every flop by what drives its clock pin
    root = ("port", args.clock)
    gates = collections.Counter()
    ungated = collections.Counter()
    strange = []
    for flop in flops:
        source = design.source(design.pin(flop, "CLK"))
        if source == root:
            ungated[plain(flop).split(".")[0]] += 1
        elif is_gate(design, source):
            gate = source[0]
            upstream = design.source(design.pin(gate, "CLK"))
            if upstream != root and not is_gate(design, upstream):
                strange.append(f"{plain(flop)} behind a gate clocked from {describe(design, upstream)}")
            gates[gate] += 1
        elif is_tie(design, source):
            # a spare taken into use and renamed by an ECO is a working flop, and must be clocked
            strange.append(f"flop {plain(flop)} clocked from a tie, {describe(design, source)}: "
                           "a working flop must be clocked through a clock gate or from the clock tree")
        else:
            strange.append(f"{plain(flop)} clocked from {describe(design, source)}")

    # Spare flops carry no function, so their clock must stay tied low and off the tree
    for flop in spares:
        source = design.source(design.pin(flop, "CLK"))
        if source is None or source[0] == "port" or design.cell(source[0]) != "sg13g2_tielo":
            strange.append(f"spare flop {plain(flop)} clocked from {describe(design, source)}, not from an sg13g2_tielo")

    total = len(flops)
    gated = sum(gates.values())
    share = gated / total
    print(f"netlist         {args.netlist}")
    print(f"flops           {total}, and {len(spares)} spare flops left out ({SPARE})")
    print(f"behind a gate   {gated} ({100 * share:.1f}%), on {len(gates)} gates")
    print(f"straight on {args.clock:4s} {sum(ungated.values())}, by unit:")
    for name, count in ungated.most_common():
        print(f"  {name:28s} {count}")
    print(f"The power estimate allows about {EVERY_CYCLE_BUDGET} flops that are clocked in every cycle.")
    idle_gates = [plain(name) for name, (cell, _) in design.instances.items()
                  if CLOCK_GATE.match(cell) and name not in gates]
    if idle_gates:
        print(f"gates that clock no flop: {len(idle_gates)}, e.g. {idle_gates[0]}")

    failures = list(strange)
    if share < TARGET:
        failures.append(f"{100 * share:.1f}% of flops are behind a clock gate, at least {100 * TARGET:.0f}% are needed")
    for failure in failures:
        print(f"GATING FAIL {failure}")
    if failures:
        return 1
    print(f"GATING PASS {100 * share:.1f}% of flops are behind a clock gate (at least {100 * TARGET:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
