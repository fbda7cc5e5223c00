#!/usr/bin/env python3
"""Scan chains of the gate-level netlist: traced from scan_in to scan_out, then flushed in simulation."""
import argparse
import fnmatch
import os
import re
import sys
import time

import gate_sim
import netlist
from netlist import FLOP, TRANSPARENT, plain

CHAINS = 8
BALANCE = 1.10
SHIFT_PERIOD_NS = 50.0
FLUSH = (0, 0, 1, 1)
SYNCHRONIZER_FIRST_STAGE = "u_reset_sync.stage1*"
SPARE = "spare_*"
SPARE_TIES = {"CLK": "sg13g2_tielo", "SCE": "sg13g2_tielo", "SCD": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi"}


def is_spare(name):
    return fnmatch.fnmatchcase(plain(name), SPARE)


def describe(design, source):
    if source is None:
        return "nothing"
    instance, pin = source
    return f"port {pin}" if instance == "port" else f"{plain(instance)} ({design.cell(instance)})"


def pin_source(design, flop, pin):
    """What drives a pin, or None when the netlist leaves it unconnected."""
    nets = design.instances[flop][1].get(pin)
    return design.source(nets[0]) if nets else None


def clock_problem(design, flop):
    """A working flop, a spare taken into use and renamed by an ECO among them, must be clocked:
    a clock pin on a tie cell or on nothing never shifts."""
    source = pin_source(design, flop, "CLK")
    if source is None or (source[0] != "port" and design.cell(source[0]).startswith("sg13g2_tie")):
        return f"flop {plain(flop)} takes CLK from {describe(design, source)}, so it cannot shift: a working flop must be clocked"
    return None


def spare_problems(design, flop):
    """A spare flop stays off the chains and the clock, so each control pin must sit on its tie."""
    problems = []
    for pin, tie in SPARE_TIES.items():
        source = design.source(design.pin(flop, pin))
        if source is None or source[0] == "port" or design.cell(source[0]) != tie:
            where = "nothing" if source is None else f"port {source[1]}" if source[0] == "port" else plain(source[0])
            problems.append(f"spare flop {plain(flop)} takes {pin} from {where}, not from an {tie}")
    return problems


def follow(design, net):
    """Scan inputs and outputs that a net reaches through buffers and inverters, with the inversion count."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                found.append(("port", pin, net, inversions))
                continue
            cell = design.cell(instance)
            if TRANSPARENT.match(cell):
                output = "Y" if cell.startswith("sg13g2_inv") else "X"
                pending.append((design.pin(instance, output), inversions + cell.startswith("sg13g2_inv")))
            elif FLOP.match(cell) and pin == "SCD":
                found.append(("flop", instance, net, inversions))
    return found


def trace(design):
    """Each chain as its list of flops, with the scan_out bit it reaches and its inversions."""
    chains = []
    problems = []
    for index in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{index}]"
        end = None
        while True:
            reached = follow(design, net)
            scan_inputs = [item for item in reached if item[0] == "flop"]
            outputs = [item for item in reached if item[0] == "port" and item[2].startswith("scan_out[")]
            if len(scan_inputs) + len(outputs) == 0:
                problems.append(f"chain {index} is broken after {len(flops)} flops at net {plain(net)}")
                break
            if len(scan_inputs) + len(outputs) > 1:
                names = [plain(item[1]) if item[0] == "flop" else item[2] for item in scan_inputs + outputs]
                problems.append(f"chain {index} forks after {len(flops)} flops into {', '.join(names[:4])}")
                break
            if outputs:
                end = int(re.search(r"\[(\d+)\]", outputs[0][2]).group(1))
                inversions += outputs[0][3]
                break
            _, flop, _, hops = scan_inputs[0]
            if flop in flops:
                problems.append(f"chain {index} loops back to {plain(flop)}")
                break
            flops.append(flop)
            inversions += hops
            net = design.pin(flop, "Q")
        if end is not None and end != index:
            problems.append(f"chain {index} starts on scan_in[{index}] and ends on scan_out[{end}]")
        chains.append((flops, end, inversions % 2))
    return chains, problems


def stimulus(lengths):
    """Zeros to clear every chain, then for each chain a 1, its index in three bits and the flush pattern."""
    fill = max(lengths) + 8
    pattern_length = max(lengths) + 16
    streams = []
    for index in range(CHAINS):
        head = [1, (index >> 2) & 1, (index >> 1) & 1, index & 1]
        body = [FLUSH[position % len(FLUSH)] for position in range(pattern_length)]
        streams.append([0] * fill + head + body)
    cycles = len(streams[0]) + max(lengths) + 4
    for stream in streams:
        stream += [0] * (cycles - len(stream))
    return streams, fill, cycles


def judge(index, stream, seen, length, inverted, fill):
    """Compare what came out of one chain with what went in, and name the length it behaves as."""
    expected = [None] * length + [bit ^ inverted for bit in stream[:len(stream) - length]]
    for cycle in range(length, len(seen)):
        if seen[cycle] != str(expected[cycle]):
            # A length only counts if the chain index and some of the pattern came out behind it.
            for delay in range(1, len(seen) - fill - 12):
                shifted = [None] * delay + [bit ^ inverted for bit in stream[:len(stream) - delay]]
                if all(seen[c] == str(shifted[c]) for c in range(delay, len(seen))):
                    return f"chain {index} shifts as {delay} flops, the netlist has {length}"
            return f"chain {index} gives {seen[cycle]} in shift cycle {cycle}, {expected[cycle]} was due"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=netlist.FINAL_NETLIST)
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--benches", default="tb/checks",
                        help="folder of the check benches, or of copies that instantiate another top")
    parser.add_argument("--first-stage", default=SYNCHRONIZER_FIRST_STAGE)
    args = parser.parse_args()
    started = time.time()

    try:
        design = netlist.Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"SCAN FAIL cannot read the netlist: {error}")
        return 1

    # chains from the netlist
    failures = []
    chains, problems = trace(design)
    failures += problems
    lengths = [len(flops) for flops, _, _ in chains]
    on_chains = {flop for flops, _, _ in chains for flop in flops}
    flops = [name for name, (cell, _) in design.instances.items() if FLOP.match(cell) and not is_spare(name)]
    spares = [name for name, (cell, _) in design.instances.items() if FLOP.match(cell) and is_spare(name)]
    for flop in spares:
        failures += spare_problems(design, flop)
    off_chains = [name for name in flops if name not in on_chains]
    if off_chains:
        failures.append(f"{len(off_chains)} flops are on no chain, e.g. {plain(off_chains[0])}")
    # The first few in netlist order, with what their scan pins take, such as a used spare still on its ties
    for name in off_chains[:4]:
        scd, sce = (describe(design, pin_source(design, name, pin)) for pin in ("SCD", "SCE"))
        failures.append(f"flop {plain(name)} is on no chain: it takes SCD from {scd} and SCE from {sce}")
    unclocked = [problem for problem in (clock_problem(design, name) for name in flops) if problem]
    failures += unclocked[:4]
    if len(unclocked) > 4:
        failures.append(f"{len(unclocked) - 4} more flops take CLK from a tie or from nothing")
    no_enable = [name for name in on_chains if design.source(design.pin(name, "SCE")) != ("port", "scan_en")]
    if no_enable:
        failures.append(f"{len(no_enable)} chain flops do not take SCE from scan_en, e.g. {plain(no_enable[0])}")

    print(f"netlist  {args.netlist}")
    print(f"flops    {len(flops)}, {len(on_chains)} on chains, {len(spares)} spare flops left out ({SPARE})")
    print("chain  length  ends on")
    for index, (flops_in_chain, end, inverted) in enumerate(chains):
        last = plain(flops_in_chain[-1]) if flops_in_chain else "-"
        note = " (inverting)" if inverted else ""
        print(f"{index:5d}  {len(flops_in_chain):6d}  {last}{note}")

    if min(lengths) > 0:
        balance = max(lengths) / min(lengths)
        print(f"balance  longest {max(lengths)} / shortest {min(lengths)} = {balance:.3f} (at most {BALANCE:.2f})")
        if balance > BALANCE:
            failures.append(f"chains are unbalanced, longest/shortest is {balance:.3f}")

    enders = [plain(flops_in_chain[-1]) for flops_in_chain, _, _ in chains
              if flops_in_chain and fnmatch.fnmatchcase(plain(flops_in_chain[-1]), args.first_stage)]
    if enders:
        failures.append(f"a chain ends on the synchronizer's first stage {enders[0]}")
    else:
        print(f"no chain ends on a synchronizer's first stage ({args.first_stage})")

    # flush in simulation
    if any(end is None for _, end, _ in chains) or min(lengths) == 0:
        failures.append("the flush was not simulated, because the chains could not be traced")
    else:
        os.makedirs(args.build, exist_ok=True)
        streams, fill, cycles = stimulus(lengths)
        stimulus_path = os.path.join(args.build, "scan_in.hex")
        with open(stimulus_path, "w") as handle:
            for cycle in range(cycles):
                handle.write(f"{sum(streams[index][cycle] << index for index in range(CHAINS)):02x}\n")
        sources = gate_sim.kit_models(os.path.join(args.build, "models")) + gate_sim.sram_files()
        sources += [args.netlist, os.path.join(args.benches, "scan_shift_tb.sv")]
        plusargs = [f"+stimulus={stimulus_path}", f"+cycles={cycles}", f"+period_ns={SHIFT_PERIOD_NS}"]
        passed, output = gate_sim.run_icarus(sources, "scan_shift_tb", args.build, "scan_shift", plusargs)
        seen = {}
        for line in output.splitlines():
            if line.startswith("SHIFT "):
                _, cycle, bits = line.split()
                seen[int(cycle)] = bits
        if not passed or len(seen) != cycles:
            failures.append(f"the flush simulation did not finish ({len(seen)} of {cycles} cycles, log in {args.build})")
        else:
            print(f"flush    {cycles} cycles at {SHIFT_PERIOD_NS:g} ns, pattern {''.join(map(str, FLUSH))} after {fill} zeros")
            for index, (_, end, inverted) in enumerate(chains):
                out = [seen[cycle][CHAINS - 1 - end] for cycle in range(cycles)]
                verdict = judge(index, streams[index], out, lengths[index], inverted, fill)
                if verdict:
                    failures.append(verdict)

    print(f"time     {time.time() - started:.0f} s")
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    if failures:
        return 1
    print(f"SCAN PASS {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift through at {SHIFT_PERIOD_NS:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
