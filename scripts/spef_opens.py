#!/usr/bin/env python3
"""List the nets of a SPEF file whose resistor network leaves a pin apart from the others.

Each line gives the net and the pins that its resistors do not join to its driver.
"""
import argparse
import sys


def apart(pins, driver, resistors):
    """The pins that the resistors leave apart from the driver, or from the largest group."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in resistors:
        parent[find(first)] = find(second)
    groups = {}
    for pin in pins:
        groups.setdefault(find(pin), []).append(pin)
    if len(groups) < 2:
        return []
    if driver is not None:
        main = find(driver)
    else:
        main = max(groups, key=lambda root: len(groups[root]))
    return [pin for pin in pins if find(pin) != main]


def plain(name):
    return name.replace("\\", "")


def pin_name(names, pin):
    """Instance/pin from a SPEF pin such as *167924:B_DIN[26]."""
    instance, _, terminal = pin.rpartition(":")
    if not instance:
        return plain(names.get(pin, pin))
    return f"{plain(names.get(instance, instance))}/{terminal}"


def open_nets(path):
    names = {}
    found = []
    net = None
    section = None
    pins = []
    driver = None
    resistors = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is None:
                if key == "*D_NET":
                    net = fields[1]
                    section = None
                    pins = []
                    driver = None
                    resistors = []
                elif key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                    names[key] = fields[1]
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                if len(pins) > 1:
                    left = apart(pins, driver, resistors) if resistors else [pin for pin in pins if pin != driver]
                    if left:
                        found.append((plain(names.get(net, net)), [pin_name(names, pin) for pin in left]))
                net = None
            elif section == "*CONN" and key in ("*I", "*P"):
                pins.append(fields[1])
                if fields[2] == "O":
                    driver = fields[1]
            elif section == "*RES" and len(fields) >= 4:
                resistors.append((fields[1], fields[2]))
    if net is not None:
        sys.exit(f"spef_opens: {path} ends inside the net {names.get(net, net)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--check", action="store_true", help="fail if any net is listed")
    args = parser.parse_args()
    nets = open_nets(args.spef)
    for name, pins in nets:
        print(name, *pins)
    if args.check:
        if nets:
            sys.exit(f"SPEF FAIL {len(nets)} nets of {args.spef} have pins apart in their extracted network, "
                     f"e.g. {nets[0][0]} at {nets[0][1][0]}")
        print(f"SPEF PASS every net of {args.spef} joins all its pins", file=sys.stderr)


if __name__ == "__main__":
    main()
