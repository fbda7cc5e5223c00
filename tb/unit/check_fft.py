#!/usr/bin/env python3
"""Unit test of the FFT engine against a reference written from the specification."""
import argparse
import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "fft"

RTL = [
    "rtl/ddm_fft_pkg.sv",
    "rtl/ddm_fft.sv",
    "rtl/ddm_fft_stage.sv",
    "rtl/ddm_fft_ring.sv",
    "rtl/ddm_fft_shift.sv",
    "rtl/ddm_fft_twiddle.sv",
    "rtl/ddm_twiddle_rom.sv",
    "rtl/ddm_clock_gate.sv",
    "rtl/ddm_sram_2p_256x32.sv",
]
SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = [
    "sg13g2_udp.v",
    "sg13g2_stdcell.v",
]

FORWARD, INVERSE_A, INVERSE_B = 0, 1, 2
IDLE, POINT, RESET, END = 0x0, 0x1, 0x2, 0xF


# Reference of the engine, from the arithmetic of the specification

def saturate(value):
    return max(-2048, min(2047, value))


def scale(value, halve):
    return saturate((value + 1) >> 1) if halve else saturate(value)


def twiddle(exponent, block):
    angle = 2 * math.pi * exponent / block
    return (math.floor(2048 * math.cos(angle) + 0.5),
            math.floor(-2048 * math.sin(angle) + 0.5))


def twiddle_exponent(position, block):
    q, r = divmod(position, block // 4)
    return (0, 2 * r, r, 3 * r)[q]


def multiply(point, weight):
    re = point[0] * weight[0] - point[1] * weight[1]
    im = point[0] * weight[1] + point[1] * weight[0]
    return saturate((re + 1024) >> 11), saturate((im + 1024) >> 11)


def engine(re, im, inverse, points):
    """Return the engine output in output-position order."""
    stages = points.bit_length() - 1
    x = list(zip(re, im))
    for stage in range(1, stages + 1):
        span = points >> stage
        halve = (not inverse) or stage % 2 == 1
        second_of_pair = stage % 2 == 0
        y = list(x)
        for start in range(0, points, 2 * span):
            # in the second stage of a pair, the lower half of each block takes -j
            rotate = second_of_pair and (start // (2 * span)) % 2 == 1
            for i in range(start, start + span):
                c, d = x[i], x[i + span]
                if rotate:
                    upper = (c[0] + d[1], c[1] - d[0])
                    lower = (c[0] - d[1], c[1] + d[0])
                else:
                    upper = (c[0] + d[0], c[1] + d[1])
                    lower = (c[0] - d[0], c[1] - d[1])
                y[i] = (scale(upper[0], halve), scale(upper[1], halve))
                y[i + span] = (scale(lower[0], halve), scale(lower[1], halve))
        x = y
        block = 4 * span
        if second_of_pair and block > 4:
            for m in range(points):
                exponent = twiddle_exponent(m % block, block)
                if exponent:
                    x[m] = multiply(x[m], twiddle(exponent, block))
    return [p[0] for p in x], [p[1] for p in x]


def latency(points):
    # input register, span plus one register a stage, two cycles a multiplier
    return 1 + (points - 1) + (points.bit_length() - 1) + 2 * 3


# Test vectors

@dataclass
class Burst:
    name: str
    kind: int
    re: list
    im: list
    gap: int = 0
    reset_after: int = None   # points driven before a reset cuts in
    reset_delay: int = 0      # idle cycles between those points and the reset


def impulse(points, position, value):
    re = [0] * points
    im = [0] * points
    re[position], im[position] = value
    return re, im


def tone(points, bin_number, amplitude, complex_tone=True):
    re, im = [], []
    for t in range(points):
        angle = 2 * math.pi * bin_number * t / points
        re.append(saturate(round(amplitude * math.cos(angle))))
        im.append(saturate(round(amplitude * math.sin(angle))) if complex_tone else 0)
    return re, im


def noise(points, rng, limit):
    return ([rng.randint(-limit, limit - 1) for _ in range(points)],
            [rng.randint(-limit, limit - 1) for _ in range(points)])


def samples(points, rng):
    # 4-bit samples as they enter the engine, (I << 7, Q << 7)
    return ([rng.randint(-8, 7) << 7 for _ in range(points)],
            [rng.randint(-8, 7) << 7 for _ in range(points)])


def constant(points, value):
    return [value[0]] * points, [value[1]] * points


def plan(points, seed):
    rng = random.Random(seed)
    half = points // 2
    bursts = [
        Burst("impulse at 0", FORWARD, *impulse(points, 0, (1000, -700)), gap=3),
        Burst("impulse at 1, extremes", FORWARD, *impulse(points, 1, (-2048, 2047)), gap=half),
        Burst("complex tone", FORWARD, *tone(points, 5, 1400)),
        Burst("real tone", FORWARD, *tone(points, 17, 1448, False)),
        Burst("noise, full scale", FORWARD, *noise(points, rng, 2048), gap=half + 1),
        Burst("noise, full scale", INVERSE_A, *noise(points, rng, 2048)),
        Burst("noise, full scale", INVERSE_B, *noise(points, rng, 2048)),
        Burst("noise, small", FORWARD, *noise(points, rng, 8), gap=200),
        Burst("noise, small", INVERSE_A, *noise(points, rng, 8)),
        Burst("impulse at 3", INVERSE_B, *impulse(points, 3, (2047, -2048))),
        Burst("complex tone", INVERSE_A, *tone(points, points - 3, 2047), gap=3 * half),
        Burst("4-bit samples", FORWARD, *samples(points, rng)),
        Burst("constant -2048", INVERSE_B, *constant(points, (-2048, -2048))),
        Burst("constant -2048", FORWARD, *constant(points, (-2048, -2048)), gap=half),
        Burst("constant 2047", INVERSE_A, *constant(points, (2047, 2047))),
        Burst("noise, small", INVERSE_B, *noise(points, rng, 8)),
        Burst("4-bit samples, reset during input", FORWARD, *samples(points, rng), reset_after=points // 3),
        Burst("noise after reset", INVERSE_A, *noise(points, rng, 2048), gap=5),
        Burst("noise, reset during output", FORWARD, *noise(points, rng, 2048),
              reset_after=points, reset_delay=half + 20),
        Burst("impulse after reset", INVERSE_B, *impulse(points, points - 1, (-1, 1)), gap=1),
    ]
    for _ in range(14):
        kind = rng.choice((FORWARD, INVERSE_A, INVERSE_B))
        gap = rng.choice((0, 0, 0, half, half + rng.randint(1, 300)))
        style = rng.choice(("full scale", "small", "samples", "tone"))
        if style == "full scale":
            data = noise(points, rng, 2048)
        elif style == "small":
            data = noise(points, rng, rng.choice((2, 16, 256)))
        elif style == "samples":
            data = samples(points, rng)
        else:
            data = tone(points, rng.randrange(points), rng.randint(100, 2047))
        bursts.append(Burst(f"random, {style}", kind, *data, gap=gap))
    return bursts


def line(code, kind=0, re=0, im=0):
    return (code << 28) | (kind << 24) | ((re & 0xFFF) << 12) | (im & 0xFFF)


def write_vectors(folder, points, bursts, seed):
    """Write one stimulus line a cycle and the expected outputs in order."""
    rng = random.Random(seed + 1)
    stimulus = []
    started = []
    for burst in bursts:
        for _ in range(burst.gap):
            # idle cycles carry junk that must not reach the output
            stimulus.append(line(IDLE, rng.randrange(4), rng.randrange(4096), rng.randrange(4096)))
        driven = points if burst.reset_after is None else burst.reset_after
        started.append((burst, len(stimulus), driven))
        for r, i in list(zip(burst.re, burst.im))[:driven]:
            stimulus.append(line(POINT, burst.kind, r, i))
        if burst.reset_after is not None:
            stimulus += [line(IDLE)] * burst.reset_delay + [line(RESET)] * 3
    stimulus.append(line(END))

    # A reset drops what has not come out by the cycle in which it is asserted
    resets = [cycle for cycle, word in enumerate(stimulus) if word >> 28 == RESET]
    expected = []
    for burst, start, driven in started:
        first_out = start + latency(points)
        cut = next((r for r in resets if r > start), None)
        count = points if driven == points else 0
        if cut is not None:
            count = max(0, min(count, cut - first_out + 1))
        out_re, out_im = engine(burst.re, burst.im, burst.kind != FORWARD, points)
        for position in range(count):
            expected.append((POINT << 36) | (burst.kind << 32) | (position << 24)
                            | ((out_re[position] & 0xFFF) << 12) | (out_im[position] & 0xFFF))
    expected.append(END << 36)

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stimulus.hex").write_text("".join(f"{v:08x}\n" for v in stimulus))
    (folder / "expected.hex").write_text("".join(f"{v:010x}\n" for v in expected))
    return len(expected) - 1


# Simulation

def build(points, simulator, jobs):
    folder = BUILD / f"p{points}" / simulator
    folder.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sources = [str(ROOT / f) for f in RTL] + [str(ROOT / "tb/unit/ddm_fft_tb.sv")]
    sources += [str(kit / "sg13g2_stdcell" / "verilog" / f) for f in CELL_MODELS]
    sources += [str(kit / "sg13g2_sram" / "verilog" / f) for f in SRAM_MODELS]
    if simulator == "verilator":
        binary = folder / "obj" / "ddm_fft_tb"
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-j", str(jobs), "-DFUNCTIONAL", f"-GPOINTS={points}", "--top-module", "ddm_fft_tb",
                   "-Mdir", str(folder / "obj"), "-o", "ddm_fft_tb", *sources]
        run = [str(binary)]
    else:
        binary = folder / "ddm_fft_tb.vvp"
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-Pddm_fft_tb.POINTS={points}", "-s", "ddm_fft_tb",
                   "-o", str(binary), *sources]
        run = ["vvp", "-n", str(binary)]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"{points} points: {simulator} build failed, see {log}")
        return None
    return run


def simulate(run, vectors, log):
    result = subprocess.run(run + [f"+vectors={vectors}"], capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    log.write_text(output)
    return output


def check_tables():
    """The committed tables match their generator, and the phasors match their formula."""
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, str(ROOT / "scripts/generate_tables.py"), "--rtl", scratch], check=True)
        current = all(filecmp.cmp(Path(scratch) / name, ROOT / "rtl" / name, shallow=False)
                      for name in ("ddm_twiddle_rom.sv", "ddm_phasor_rom.sv"))
    text = (ROOT / "rtl/ddm_phasor_rom.sv").read_text()
    values = {}
    for name in ("COSINE", "SINE"):
        body = text.split(f" {name} [256] = '{{")[1].split("};")[0]
        values[name] = [int(v.replace("10'sd", "")) for v in body.replace("\n", "").split(",")]
    formula = all(
        values["COSINE"][i] == math.floor(511 * math.cos(2 * math.pi * i / 256) + 0.5)
        and values["SINE"][i] == math.floor(511 * math.sin(2 * math.pi * i / 256) + 0.5)
        for i in range(256))
    print(f"tables: generated files {'current' if current else 'OUT OF DATE'}, "
          f"phasors {'match' if formula else 'DO NOT MATCH'} the formula")
    return current and formula


def compare_with_model(points, bursts):
    """Run the reference model on the same bursts. None when the model is missing."""
    path = ROOT / "model" / "ddm_model.py"
    if not path.exists():
        print(f"{points} points: model/ddm_model.py not found, comparison SKIPPED")
        return None
    sys.path.insert(0, str(path.parent))
    import ddm_model
    differences = 0
    for number, burst in enumerate(bursts):
        ours = engine(burst.re, burst.im, burst.kind != FORWARD, points)
        theirs = ddm_model.engine(list(burst.re), list(burst.im), burst.kind != FORWARD, points)
        theirs = ([int(v) for v in theirs[0]], [int(v) for v in theirs[1]])
        if ours != theirs:
            differences += 1
            first = next(p for p in range(points) if (ours[0][p], ours[1][p]) != (theirs[0][p], theirs[1][p]))
            print(f"{points} points, burst {number} ({burst.name}, kind {burst.kind}): first difference at "
                  f"position {first}, reference ({ours[0][first]}, {ours[1][first]}), "
                  f"model ({theirs[0][first]}, {theirs[1][first]})")
    print(f"{points} points: reference and model agree on {len(bursts) - differences} of {len(bursts)} bursts")
    return differences == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, nargs="*", default=[256, 128])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    passed = check_tables()
    for points in args.points:
        folder = BUILD / f"p{points}"
        bursts = plan(points, args.seed)
        expected = write_vectors(folder / "bursts", points, bursts, args.seed)

        # A gap shorter than POINTS/2 must trip the assertion in the engine
        short_gap = [Burst("first", FORWARD, *impulse(points, 0, (1, 1)), gap=3),
                     Burst("too early", FORWARD, *impulse(points, 0, (1, 1)), gap=points // 2 - 1)]
        write_vectors(folder / "short_gap", points, short_gap, args.seed)

        run = build(points, args.simulator, args.jobs)
        if run is None:
            passed = False
            continue

        output = simulate(run, folder / "bursts", folder / f"{args.simulator}_bursts.log")
        summary = next((text for text in output.splitlines() if "points checked" in text), "no summary")
        verdict = ("BENCH PASS" in output and "BENCH FAIL" not in output
                   and "%Error" not in output and "ERROR" not in output)
        print(f"{points} points, {len(bursts)} bursts, {expected} points expected: {summary}: "
              f"{'PASS' if verdict else 'FAIL'}")
        if not verdict:
            print(output[-3000:])
            passed = False

        output = simulate(run, folder / "short_gap", folder / f"{args.simulator}_short_gap.log")
        tripped = "burst after a gap of" in output
        print(f"{points} points, gap of {points // 2 - 1} cycles: assertion "
              f"{'fired' if tripped else 'DID NOT FIRE'}: {'PASS' if tripped else 'FAIL'}")
        passed = passed and tripped

        if compare_with_model(points, bursts) is False:
            passed = False

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
