#!/usr/bin/env python3
"""Flop clock-pin slews of a build at the slow corner, estimated at the tree stage against routed.

The tree stage sizes and splits leaf clock nets on estimated wires; the ECO rebuilds a leaf net
whose routed slew at a flop clock pin reaches 0.17 ns (flow/eco.tcl). This report puts the two
side by side for every flop, from the tree-stage database (4_cts.odb) and the detailed-route
database (5_route.odb) with the parasitics that the ECO extracts before it changes anything
(eco_slow.spef), so that the leaf rule's ratios can be read from a finished build. No verdict.
"""
import argparse
import os
import re
import subprocess

from repair_report import fail, need

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
RATIO_FROM = 0.12


def eco_trigger():
    """The slew at which the ECO rebuilds a leaf net, read from its own rule in flow/eco.tcl."""
    path = os.path.join(FLOW, "eco.tcl")
    found = re.findall(r"^\s*if \{\[get_property \[clock_pin_of \$cell\] slew_max\] < ([\d.]+)\} continue$",
                       open(need(path)).read(), re.M)
    if len(found) != 1:
        fail(f"{path} has {len(found)} slow-edge rules, 1 expected")
    return float(found[0])


def session(args, mode, database, out):
    path = os.path.join(out, f"clock_slew_{mode}.txt")
    env = dict(os.environ, FLOW_BUILD=args.build, SLEW_MODE=mode, SLEW_DB=database, SLEW_SPEF=args.spef,
               SLEW_SDC=args.sdc, SLEW_OUT=path, THREADS=str(args.threads))
    log = os.path.join(out, f"clock_slew_{mode}.log")
    script = os.path.join(FLOW, "clock_slew_report.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the {mode} session stopped, see {log}")
    pins = {}
    for line in open(need(path)):
        fields = line.split()
        if len(fields) != 5:
            fail(f"unread line in {path}: {line.strip()}")
        try:
            pins[fields[0]] = (float(fields[1]), fields[2], fields[3], float(fields[4]))
        except ValueError:
            fail(f"unread line in {path}: {line.strip()}")
    if not pins:
        fail(f"{path} is empty")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--tree", help="tree-stage database (default BUILD/4_cts.odb)")
    parser.add_argument("--routed", help="detailed-route database (default BUILD/5_route.odb)")
    parser.add_argument("--spef", help="slow-corner parasitics of the routed database (default BUILD/eco_slow.spef)")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    args.tree = need(args.tree or os.path.join(args.build, "4_cts.odb"))
    args.routed = need(args.routed or os.path.join(args.build, "5_route.odb"))
    args.spef = need(args.spef or os.path.join(args.build, "eco_slow.spef"))
    os.makedirs(args.out, exist_ok=True)
    trigger = eco_trigger()

    estimated = session(args, "estimated", args.tree, args.out)
    routed = session(args, "routed", args.routed, args.out)
    both = sorted(set(estimated) & set(routed))
    if not both:
        fail("no flop is in both databases")

    print(f"Flop clock-pin slews at the slow corner: {len(both)} flops in both databases "
          f"({len(estimated)} at the tree stage, {len(routed)} routed)")
    print(f"tree stage: {args.tree}")
    print(f"routed:     {args.routed} with {args.spef}")
    print()
    rows = []
    for name in both:
        est, net, driver, _ = estimated[name]
        slew, routed_net, routed_driver, distance = routed[name]
        ratio = slew / est if est > 0 else float("inf")
        rows.append((slew, est, ratio, name, routed_net, routed_driver, distance, net == routed_net))
    print(f"Slowest routed edges ({args.top})")
    print(f"{'routed':>7} {'estim.':>7} {'ratio':>6} {'dist um':>7}  flop / clock net (driver)")
    for slew, est, ratio, name, net, driver, distance, same in sorted(rows, reverse=True)[:args.top]:
        note = "" if same else "  [net changed after the tree stage]"
        print(f"{slew:7.3f} {est:7.3f} {ratio:6.2f} {distance:7.0f}  {name} / {net} ({driver}){note}")
    print()
    over = [row for row in rows if row[0] >= trigger]
    print(f"Flop clock pins at or over the ECO's {trigger} ns: {len(over)} on "
          f"{len({row[4] for row in over})} leaf nets")
    for slew, est, ratio, name, net, driver, distance, _ in sorted(over, reverse=True):
        print(f"  {slew:.3f} ns ({est:.3f} estimated) {name} on {net}")
    print()
    ratios = [row for row in rows if row[1] >= RATIO_FROM and row[7]]
    ratios.sort(key=lambda row: row[2], reverse=True)
    print(f"Largest routed-to-estimated ratios, pins estimated from {RATIO_FROM} ns up on the same net ({len(ratios)} pins)")
    for slew, est, ratio, name, net, driver, distance, _ in ratios[:10]:
        print(f"  {ratio:.2f}  {est:.3f} -> {slew:.3f} ns  {name} on {net}")
    print()
    print(f"Largest ratio at any pin: {max(row[2] for row in rows):.2f}; "
          f"worst routed slew {max(row[0] for row in rows):.3f} ns")


if __name__ == "__main__":
    main()
