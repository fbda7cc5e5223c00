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
PERIOD_NS = 8.145

# Activity is taken over 16 windows of 672 cycles from cycle 4,032, when the first frames are out
# and every run is steady. The idle case is the shortest and still has samples until cycle 15,300.
WINDOW_CYCLES = 672
FIRST_WINDOW = 6
WINDOWS = 16
IDLE_LIMIT = 0.15
OPEN_SERVICE_LIMIT = 0.70
SCOPE = "activity_window/bench/dut"
THREADS = 4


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


def simulate(binary, folder, run):
    start_ns = FIRST_WINDOW * WINDOW_CYCLES * PERIOD_NS
    end_ns = (FIRST_WINDOW + WINDOWS) * WINDOW_CYCLES * PERIOD_NS
    raw = os.path.join(folder, f"{run}.raw.saif")
    command = [binary, f"+test={run}", f"+period_ns={PERIOD_NS}", f"+activity_from_ns={start_ns:.3f}",
               f"+activity_to_ns={end_ns:.3f}", f"+activity_file={raw}"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"{run}.log"), "w") as handle:
        handle.write(output)
    if "BENCH FAIL" in output:
        return None, f"{run}: the bench failed on the netlist before the window closed"
    if "ACTIVITY WINDOW" not in output:
        return None, f"{run}: the run ended before the activity window closed"
    saif = os.path.join(folder, f"{run}.saif")
    window_saif(raw, saif, round(start_ns * 1000), round(end_ns * 1000))
    os.remove(raw)
    frames = re.search(r"(\d+) frames taken", output).group(1)
    return saif, f"{run}: {WINDOWS} windows from cycle {FIRST_WINDOW * WINDOW_CYCLES}, {frames} frames checked by then"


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


def analyse(design, spef, saifs, folder):
    """report_power for each run in one OpenSTA session."""
    script = os.path.join(folder, "power.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_liberty {gate_sim.CELL_LIBERTY}\n")
        for path in gate_sim.sram_liberty():
            handle.write(f"read_liberty {path}\n")
        handle.write(f"read_verilog {design}\nlink_design ddm\n")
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


def verdict(figures, notes):
    missing = [run for run in RUNS if run not in figures or "Total" not in figures[run]]
    if missing:
        print(f"POWER FAIL no report_power figures for {', '.join(missing)}")
        return 1
    cells = {run: figures[run]["Total"] - figures[run].get("Macro", 0.0) for run in RUNS}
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
    for note in notes:
        print(f"note: {note}")
    failed = False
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

    # gate-level runs of the bench
    binary, error = build_simulator(args.netlist, args.build, args.bench)
    if error:
        print(f"POWER FAIL {error}")
        return 1
    built = time.time()
    saifs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        results = dict(zip(RUNS, pool.map(lambda run: simulate(binary, args.build, run), RUNS)))
    for run in RUNS:
        saif, message = results[run]
        print(message)
        if saif is None:
            print(f"POWER FAIL {message}")
            return 1
        saifs[run] = saif
    simulated = time.time()

    # power in OpenSTA
    report = analyse(args.netlist, spef, saifs, args.build)
    annotated = re.findall(r"^unannotated\s+(\d+)", report, re.M)
    if annotated:
        print(f"pins without activity: {', '.join(f'{run} {count}' for run, count in zip(saifs, annotated))}")
    print(f"time     build {built - started:.0f} s, runs {simulated - built:.0f} s, power {time.time() - simulated:.0f} s")
    return verdict(parse(report), notes)


if __name__ == "__main__":
    sys.exit(main())
