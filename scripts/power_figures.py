#!/usr/bin/env python3
"""Standard-cell power of the netlist for the workload, open_service and idle bench runs."""
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

import gate_sim
import netlist

RUNS = ("workload", "open_service", "idle")
HALVES = ("workload_first", "workload_second")
PERIOD_NS = 8.145

# Activity window by FFT length: the window it opens at, the windows it spans, and the frames of
# the workload run that must be out when it opens. A window is six cycles for each sample of the
# advance. At 128 points 16 windows of 672 cycles are taken from cycle 4,032, when every run is
# steady, and the idle case, the shortest, still has samples until cycle 15,300. At 256 points the
# first frame is out at cycle 9,299, so 14 windows of 1,344 cycles are taken from cycle 9,408. They
# end at cycle 28,224, before the idle case's last sample at cycle 30,175, and their even count
# gives each half of the window whole windows.
SCHEDULES = {128: (6, 16, 0), 256: (7, 14, 1)}
HALVES_LIMIT = 0.01
IDLE_LIMIT = 0.15
OPEN_SERVICE_LIMIT = 0.70
SCOPE = "activity_window/bench/dut"
THREADS = 4


class Window:
    """The activity window of one FFT length, in cycles from the start of a run."""

    def __init__(self, points, first=None):
        opening, self.count, self.frames_out = SCHEDULES[points]
        self.first = opening if first is None else first
        self.cycles = 6 * (points - points // 8)
        self.start = self.first * self.cycles


def choose_spef(requested, folder, views):
    """Parasitics for the typical corner, as a path and a note, or False and the reason."""
    os.makedirs(folder, exist_ok=True)
    if requested:
        if not os.path.exists(requested):
            return False, f"no SPEF at {requested}"
        return requested, f"parasitics from {requested}"
    typical = sorted(glob.glob(os.path.join(views, "*typ*.spef")))
    if typical:
        return typical[0], f"parasitics from {typical[0]}"
    corners = sorted(glob.glob(os.path.join(views, "*slow*.spef"))) + sorted(glob.glob(os.path.join(views, "*.spef")))
    if not corners:
        return None, f"no SPEF under {views}, so wires carry no load"

    # The flow writes the nominal extraction with its capacitance unit scaled per corner,
    # so a unit of 1 PF gives back the nominal capacitance.
    source = corners[0]
    target = os.path.join(folder, "nominal.spef")
    scale = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            found = re.match(r"\*C_UNIT\s+([\d.]+)\s+PF", line)
            if found and scale is None:
                scale = found.group(1)
                line = "*C_UNIT 1 PF\n"
            writer.write(line)
    if scale is None:
        return False, f"{source} has no capacitance unit in PF"
    return target, f"no typical SPEF, so {source} is read with its capacitance unit of {scale} PF set to 1 PF"


def build_simulator(design, folder, bench):
    """Verilator model of the bench around the netlist, rebuilt only when an input changes."""
    models = gate_sim.liberty_models(os.path.join(folder, "models"))
    sources = models + gate_sim.sram_files() + [design, bench, "tb/checks/activity_window.sv"]
    config = os.path.join(folder, "trace.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write('tracing_off -scope "activity_window.*"\n')
        handle.write('tracing_on -scope "activity_window.bench.dut.*"\n')
    binary = os.path.join(folder, "obj", "ddm_gates")
    stamp = os.path.join(folder, "obj", "inputs.sha256")
    digest = gate_sim.digest(sources + [config])
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest:
        return binary, None

    # --trace-underscore keeps the many cells and nets whose names start with an underscore
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--trace-saif", "--trace-underscore", "-DFUNCTIONAL",
               "--top-module", "activity_window", "--Mdir", os.path.join(folder, "obj"), "-o", "ddm_gates",
               config] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "verilator.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(binary):
        return None, f"Verilator could not build the gate-level bench (log in {folder}/verilator.log)"
    with open(stamp, "w") as handle:
        handle.write(digest)
    return binary, None


def case_points(bench):
    """FFT points of the cases that the bench reads, from params.hex of each power run."""
    found = re.search(r'folder = \{"([^"]*)", case_name', open(bench).read())
    if not found:
        return None, f"{bench} names no case folder"
    points = {}
    for run in RUNS:
        path = os.path.join(found.group(1), run, "params.hex")
        if not os.path.exists(path):
            return None, f"no {path}"
        params = open(path).read().split()
        points[run] = int(params[10], 16) if len(params) > 10 else None
    if len(set(points.values())) != 1 or points["workload"] not in SCHEDULES:
        listed = ", ".join(f"{run} {count}" for run, count in points.items())
        return None, f"the power runs in {found.group(1)} are not written for one known FFT length ({listed} points)"
    return points["workload"], None


def netlist_top(design):
    """The top of a netlist, the last module it writes."""
    modules = re.findall(r"^\s*module\s+\\?([\w$]+)", open(design).read(), re.M)
    return modules[-1] if modules else None


def bench_run(binary, folder, run, name, start_cycle, end_cycle):
    """One gate-level run of the bench, recording from start_cycle to end_cycle, where it stops.

    Returns the raw SAIF and the frames taken by the end, or None and the reason.
    """
    start_ns = start_cycle * PERIOD_NS
    end_ns = end_cycle * PERIOD_NS
    raw = os.path.join(folder, f"{name}.raw.saif")
    command = [binary, f"+test={run}", f"+period_ns={PERIOD_NS}", f"+activity_from_ns={start_ns:.3f}",
               f"+activity_to_ns={end_ns:.3f}", f"+activity_file={raw}"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"{name}.log"), "w") as handle:
        handle.write(output)
    if "BENCH FAIL" in output:
        return None, f"{run}: the bench failed on the netlist before the window closed"
    if "ACTIVITY WINDOW" not in output:
        return None, f"{run}: the run ended before the activity window closed"
    return raw, int(re.search(r"(\d+) frames taken", output).group(1))


def simulate(binary, folder, run, name, window, first, count):
    """Activity of one run over `count` windows from window `first`, as a SAIF cut to that span."""
    start_cycle = first * window.cycles
    end_cycle = (first + count) * window.cycles
    raw, frames = bench_run(binary, folder, run, name, start_cycle, end_cycle)
    if raw is None:
        return None, frames
    saif = os.path.join(folder, f"{name}.saif")
    window_saif(raw, saif, round(start_cycle * PERIOD_NS * 1000), round(end_cycle * PERIOD_NS * 1000))
    os.remove(raw)
    return saif, f"{run}: {count} windows from cycle {start_cycle}, {frames} frames checked by then"


def frames_at_opening(binary, folder, window):
    """Frames of the workload run taken when the window opens, from a run that stops there."""
    raw, frames = bench_run(binary, folder, "workload", "workload_opening", window.start - 1, window.start)
    if raw is None:
        return None, frames
    os.remove(raw)
    return frames, None


def window_saif(source, target, start_ps, end_ps):
    """Verilator counts T0 and the duration from time zero, so both are cut back to the window."""
    window = end_ps - start_ps
    level = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\)")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("(DURATION"):
                line = f"(DURATION {window})\n"
            else:
                found = level.search(line)
                if found:
                    high = int(found.group(2))
                    line = f"{line[:found.start()]}(T0 {window - high}) (T1 {high}){line[found.end():]}"
            writer.write(line)


def analyse(design, top, spef, saifs, folder):
    """report_power for each run in one OpenSTA session."""
    script = os.path.join(folder, "power.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_liberty {gate_sim.CELL_LIBERTY}\n")
        for path in gate_sim.sram_liberty():
            handle.write(f"read_liberty {path}\n")
        handle.write(f"read_verilog {design}\nlink_design {top}\n")
        if spef:
            handle.write("set ::clock_tree_built 1\n")
        handle.write("read_sdc constraints/ddm_func.sdc\n")
        if spef:
            handle.write(f"read_spef {spef}\n")
        for run, saif in saifs.items():
            handle.write(f"read_saif -scope {SCOPE} {saif}\n")
            handle.write(f'puts "RUN {run}"\nreport_activity_annotation\nreport_power -digits 6\n')
    result = subprocess.run(["sta", "-no_init", "-exit", script], capture_output=True, text=True)
    report = result.stdout + result.stderr
    with open(os.path.join(folder, "power.rpt"), "w") as handle:
        handle.write(report)
    return report


def parse(report):
    """{run: {group: watts}} from the report_power tables, in the order printed."""
    figures = {}
    run = None
    for line in report.splitlines():
        if line.startswith("RUN "):
            run = line.split()[1]
            figures[run] = {}
        found = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)", line)
        if found and run:
            figures[run][found.group(1)] = float(found.group(5))
    return figures


def verdict(figures, notes, halves=False):
    halves = halves or all(name in figures for name in HALVES)
    missing = [run for run in RUNS + HALVES * halves if run not in figures or "Total" not in figures[run]]
    if missing:
        print(f"POWER FAIL no report_power figures for {', '.join(missing)}")
        return 1
    cells = {run: figures[run]["Total"] - figures[run].get("Macro", 0.0) for run in RUNS + HALVES * halves}
    print("run            sequential  combinational  clock    cells (mW, SRAMs excluded)")
    for run in RUNS:
        groups = figures[run]
        print(f"{run:14s} {1e3 * groups.get('Sequential', 0):10.3f}  {1e3 * groups.get('Combinational', 0):13.3f}  "
              f"{1e3 * groups.get('Clock', 0):6.3f}  {1e3 * cells[run]:8.3f}")
    if cells["workload"] <= 0:
        print("POWER FAIL the workload run gives no power")
        return 1
    idle = cells["idle"] / cells["workload"]
    open_service = cells["open_service"] / cells["workload"]
    print(f"idle / full load          {100 * idle:5.1f}% (at most {100 * IDLE_LIMIT:.0f}%)")
    print(f"open service / full load  {100 * open_service:5.1f}% (at most {100 * OPEN_SERVICE_LIMIT:.0f}%)")
    failed = False
    if halves:
        first, second = (cells[name] for name in HALVES)
        spread = abs(second - first) / ((first + second) / 2) if first + second > 0 else 1.0
        print(f"full load by halves       {1e3 * first:.3f} and {1e3 * second:.3f} mW, "
              f"{100 * spread:.2f}% apart (at most {100 * HALVES_LIMIT:.0f}%)")
        if spread > HALVES_LIMIT:
            print(f"POWER FAIL the two halves of the full-load window are {100 * spread:.2f}% apart")
            failed = True
    for note in notes:
        print(f"note: {note}")
    if idle > IDLE_LIMIT:
        print(f"POWER FAIL idle is {100 * idle:.1f}% of full load")
        failed = True
    if open_service > OPEN_SERVICE_LIMIT:
        print(f"POWER FAIL open service is {100 * open_service:.1f}% of full load")
        failed = True
    if failed:
        return 1
    print(f"POWER PASS idle {100 * idle:.1f}% and open service {100 * open_service:.1f}% of full load "
          f"({1e3 * cells['workload']:.2f} mW)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=netlist.FINAL_NETLIST)
    parser.add_argument("--spef", help="parasitics; by default the typical corner's under build/flow/views")
    parser.add_argument("--build", default="build/checks/power")
    parser.add_argument("--reports", help="judge the report_power output in this file instead of simulating")
    parser.add_argument("--views", default="build/flow/views", help="where the typical SPEF is looked for")
    parser.add_argument("--bench", default="tb/ddm_tb.sv", help="the testbench, or a copy that reads other cases")
    parser.add_argument("--halves", action="store_true",
                        help="also take the workload run over each half of the window; they must agree within 1%%")
    parser.add_argument("--first-window", type=int, help="open the window at this window instead of the schedule's")
    args = parser.parse_args()
    started = time.time()

    if args.reports:
        print(f"reports  {args.reports}")
        return verdict(parse(open(args.reports).read()), [])

    if not os.path.exists(args.netlist):
        print(f"POWER FAIL no netlist at {args.netlist}")
        return 1
    spef, note = choose_spef(args.spef, args.build, args.views)
    if spef is False:
        print(f"POWER FAIL {note}")
        return 1
    notes = [note]
    print(f"netlist  {args.netlist}")
    print(f"SPEF     {spef or 'none'}")

    # the window from the cases' FFT length, and the netlist's top
    points, error = case_points(args.bench)
    if error:
        print(f"POWER FAIL {error}")
        return 1
    window = Window(points, args.first_window)
    top = netlist_top(args.netlist)
    if top is None:
        print(f"POWER FAIL {args.netlist} has no module")
        return 1

    # gate-level runs of the bench
    binary, error = build_simulator(args.netlist, args.build, args.bench)
    if error:
        print(f"POWER FAIL {error}")
        return 1
    built = time.time()
    jobs = [(run, run, window.first, window.count) for run in RUNS]
    if args.halves:
        half = window.count // 2
        jobs += [("workload", HALVES[0], window.first, half), ("workload", HALVES[1], window.first + half, half)]
    opening = None
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(THREADS, len(jobs) + bool(window.frames_out))) as pool:
        if window.frames_out:
            opening = pool.submit(frames_at_opening, binary, args.build, window)
        results = list(pool.map(lambda job: simulate(binary, args.build, job[0], job[1], window, *job[2:]), jobs))
    saifs = {}
    for (_, name, _, _), (saif, message) in zip(jobs, results):
        print(message)
        if saif is None:
            print(f"POWER FAIL {message}")
            return 1
        saifs[name] = saif
    if opening:
        frames, error = opening.result()
        if frames is None:
            print(f"POWER FAIL {error}")
            return 1
        print(f"workload: the window opens at cycle {window.start} with {frames} of its frames checked")
        if frames < window.frames_out:
            print(f"POWER FAIL the window opens at cycle {window.start}, before frame {window.frames_out - 1} "
                  f"of the workload is out")
            return 1
    simulated = time.time()

    # power in OpenSTA
    report = analyse(args.netlist, top, spef, saifs, args.build)
    annotated = re.findall(r"^unannotated\s+(\d+)", report, re.M)
    if annotated:
        print(f"pins without activity: {', '.join(f'{run} {count}' for run, count in zip(saifs, annotated))}")
    print(f"time     build {built - started:.0f} s, runs {simulated - built:.0f} s, power {time.time() - simulated:.0f} s")
    return verdict(parse(report), notes, args.halves)


if __name__ == "__main__":
    sys.exit(main())
