#!/usr/bin/env python3
"""Reference frames for the zoom and map unit testbench, and its case files."""

import argparse
import math
import os
import sys

import numpy as np

MAP_MAX = (1 << 32) - 1


# Arithmetic from the specification (Zoom, Power and map)

def phasor_tables():
    cosine = [math.floor(511 * math.cos(2 * math.pi * i / 256) + 0.5) for i in range(256)]
    sine = [math.floor(511 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(256)]
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


COSINE, SINE = phasor_tables()


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bin_phasors(window, center, spacing):
    bins = np.arange(16, dtype=np.int64)
    c = to_signed16(center)
    s = to_signed16(spacing)
    phase = (window * c + (bins - 8) * window * s) % 65536
    index = ((phase + 128) >> 8) % 256
    return COSINE[index], -SINE[index]


def products(lag_re, lag_im, phasor_re, phasor_im):
    l_re = lag_re[:, None]
    l_im = lag_im[:, None]
    p_re = phasor_re[None, :]
    p_im = phasor_im[None, :]
    re = (l_re * p_re - l_im * p_im + 128) >> 8
    im = (l_re * p_im + l_im * p_re + 128) >> 8
    return re.reshape(-1), im.reshape(-1)


def wrap24(values):
    values = values & 0xFFFFFF
    return np.where(values & 0x800000, values - 0x1000000, values)


def power(sum_re, sum_im):
    return (sum_re >> 8) ** 2 + (sum_im >> 8) ** 2


def map_add(old, value):
    return np.minimum(old + value, MAP_MAX)


# Scenarios: incoherent blocks of coherent blocks of windows

class Block:
    def __init__(self, coherent, incoherent, enables, offset=0, grids=None,
                 missing=0.0, lags="random"):
        self.coherent = coherent
        self.incoherent = incoherent
        self.enables = enables
        self.offset = offset
        self.grids = grids
        self.missing = missing
        self.lags = lags

    def settings(self):
        return ((self.offset << 24) | ((self.coherent - 1) << 16)
                | ((self.incoherent - 1) << 6) | (self.enables[0] << 5)
                | (self.enables[1] << 4))


def make_lags(kind, count, rng):
    if kind == "full":
        return (np.full(count, -2048, dtype=np.int64), np.full(count, -2048, dtype=np.int64))
    if kind == "small":
        return (rng.integers(-64, 64, count), rng.integers(-64, 64, count))
    return (rng.integers(-2048, 2048, count), rng.integers(-2048, 2048, count))


def build_passes(blocks, points, rng):
    """Window records in order, as pass descriptors with their lags."""
    lags = points // 8
    passes = []
    previous = None
    slot = 0
    for block in blocks + [Block(1, 1, (0, 0))]:
        for k in range(block.incoherent):
            if block.grids is None:
                grid = (int(rng.integers(0, 65536)), int(rng.integers(0, 65536)))
            else:
                grid = block.grids[k % len(block.grids)]
            for n in range(block.coherent):
                record = {
                    "slot": slot, "window": n, "first": n == 0,
                    "enabled": block.enables, "center": grid[0], "spacing": grid[1],
                    "matched": tuple(e and rng.random() >= block.missing for e in block.enables),
                    "dump": (0, 0), "map_first": False, "map_last": False,
                    "header_slot": 0, "header_counts": int(rng.integers(0, 1 << 32)),
                    "header_settings": 0,
                }
                if n == 0 and previous is not None:
                    record["dump"] = previous["enables"]
                    record["map_first"] = previous["k"] == 0
                    record["map_last"] = previous["k"] == previous["incoherent"] - 1
                    record["header_slot"] = previous["last_slot"] & 0xFFFF
                    record["header_settings"] = previous["settings"]
                record["lags"] = [make_lags(block.lags, lags, rng) for _ in range(2)]
                if any(record["enabled"]) or any(record["dump"]):
                    passes.append(record)
                slot += 1
            previous = {"enables": block.enables, "k": k, "incoherent": block.incoherent,
                        "last_slot": slot - 1, "settings": block.settings()}
    return passes


def reference_frames(passes, points):
    entries = points // 8 * 16
    acc_re = np.zeros((2, entries), dtype=np.int64)
    acc_im = np.zeros((2, entries), dtype=np.int64)
    store = np.zeros((2, entries), dtype=np.int64)
    frames = []
    for record in passes:
        dumping = record["first"] and any(record["dump"])
        powers = np.zeros((2, entries), dtype=np.int64)
        for code in range(2):
            if dumping and record["dump"][code]:
                powers[code] = power(acc_re[code], acc_im[code])
        phasor_re, phasor_im = bin_phasors(record["window"], record["center"], record["spacing"])
        for code in range(2):
            if not record["enabled"][code]:
                continue
            if record["matched"][code]:
                lag_re, lag_im = record["lags"][code]
                p_re, p_im = products(lag_re, lag_im, phasor_re, phasor_im)
            else:
                p_re = np.zeros(entries, dtype=np.int64)
                p_im = np.zeros(entries, dtype=np.int64)
            if record["first"]:
                acc_re[code], acc_im[code] = p_re, p_im
            else:
                acc_re[code] = wrap24(acc_re[code] + p_re)
                acc_im[code] = wrap24(acc_im[code] + p_im)
        if not dumping:
            continue
        store = powers if record["map_first"] else map_add(store, powers)
        if record["map_last"]:
            number = len(frames) & 0xFFF
            words = [(0xA << 28) | (number << 16) | record["header_slot"],
                     record["header_counts"], record["header_settings"]]
            data = np.stack([store[0], store[1]], axis=1).reshape(-1)
            words += [int(x) for x in data]
            frames.append(words)
    return frames


# Cases

def case_blocks(name, rng):
    if name == "basic":
        return 256, [Block(1, 1, (1, 1)), Block(1, 1, (1, 1)), Block(1, 1, (1, 1)),
                     Block(1, 1, (1, 1))], {}
    if name == "blocks":
        return 256, [Block(3, 2, (1, 1), offset=17, missing=0.2),
                     Block(2, 3, (1, 0), offset=5),
                     Block(2, 1, (0, 1), missing=0.3),
                     Block(1, 1, (0, 0)),
                     Block(4, 2, (1, 1), missing=0.25, lags="small")], {}
    if name == "gaps":
        return 256, [Block(2, 2, (1, 1)), Block(1, 3, (1, 1)), Block(1, 1, (0, 1))], \
            {"ready": 4, "a": 300, "b": 40}
    if name == "alternate":
        return 256, [Block(2, 1, (1, 1)), Block(2, 2, (1, 1)), Block(2, 1, (1, 0))], \
            {"ready": 1}
    if name == "random":
        return 256, [Block(1, 2, (1, 1), missing=0.1), Block(2, 1, (1, 1))], \
            {"ready": 3, "a": 70, "spacing": 2700}
    if name == "stall":
        return 256, [Block(1, 1, (1, 1))] * 10, \
            {"ready": 2, "a": 500, "b": 5200, "c": 1, "flags": 3}
    if name == "backlog":
        return 256, [Block(1, 2, (1, 1))] * 6, \
            {"ready": 2, "a": 500, "b": 4000, "c": 1, "flags": 3}
    if name == "chase":
        return 256, [Block(1, 1, (1, 1))] * 6, {"ready": 1, "flags": 3}
    if name == "short":
        return 128, [Block(2, 2, (1, 1), missing=0.2), Block(1, 1, (0, 1)),
                     Block(3, 1, (1, 0))], {"ready": 4, "a": 150, "b": 40}
    if name == "saturate":
        return 128, [Block(256, 130, (1, 1), grids=[(0, 0)], lags="full")], \
            {"spacing": 524}
    raise ValueError(f"unknown case {name}")


CASES = ["basic", "blocks", "gaps", "alternate", "random", "stall", "backlog", "chase", "short", "saturate"]


def write_hex(path, values, width=8):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * width)) - 1):0{width}x}\n")


def write_case(name, folder, seed):
    rng = np.random.default_rng(seed)
    points, blocks, options = case_blocks(name, rng)
    passes = build_passes(blocks, points, rng)
    frames = reference_frames(passes, points)
    lag_count = points // 8
    spacing = options.get("spacing", 6 * (points - points // 8))
    os.makedirs(folder, exist_ok=True)

    params = [len(passes), options.get("ready", 0), options.get("a", 0), options.get("b", 0),
              options.get("c", 0), options.get("flags", 0), len(frames), points]
    write_hex(os.path.join(folder, "params.hex"), params)

    words = []
    for index, record in enumerate(passes):
        flags = (int(record["first"]) | (record["enabled"][0] << 1) | (record["enabled"][1] << 2)
                 | (record["matched"][0] << 3) | (record["matched"][1] << 4)
                 | (record["dump"][0] << 5) | (record["dump"][1] << 6)
                 | (int(record["map_first"]) << 7) | (int(record["map_last"]) << 8))
        gap = 20 if index == 0 else spacing
        words += [gap, flags, (record["spacing"] << 16) | record["center"],
                  record["header_slot"], record["header_counts"], record["header_settings"], 0, 0]
    write_hex(os.path.join(folder, "passes.hex"), words)

    lag_words = []
    for record in passes:
        for code in range(2):
            lag_re, lag_im = record["lags"][code]
            for m in range(lag_count):
                lag_words.append(((int(lag_im[m]) & 0xFFF) << 12) | (int(lag_re[m]) & 0xFFF))
    write_hex(os.path.join(folder, "lags.hex"), lag_words, width=6)

    write_hex(os.path.join(folder, "frames.hex"), [w for frame in frames for w in frame])
    return points, len(passes), len(frames)


def check_model(root):
    """Compares this reference with the project model's zoom and map functions."""
    sys.path.insert(0, os.path.join(root, "model"))
    import ddm_model as model

    rng = np.random.default_rng(7)
    cosine, sine = model.phasor_table()
    assert np.array_equal(cosine, COSINE) and np.array_equal(sine, SINE)
    for _ in range(200):
        window = int(rng.integers(0, 256))
        center, spacing = (int(x) for x in rng.integers(0, 65536, 2))
        ours = bin_phasors(window, center, spacing)
        theirs = model.zoom_phasors(window, center, spacing)
        assert all(np.array_equal(a, b) for a, b in zip(ours, theirs)), (window, center, spacing)
        lag_re, lag_im = rng.integers(-2048, 2048, (2, 32))
        p_re, p_im = products(lag_re, lag_im, *ours)
        m_re, m_im = model.zoom_products((lag_re, lag_im), theirs)
        assert np.array_equal(p_re, m_re.reshape(-1)) and np.array_equal(p_im, m_im.reshape(-1))
        sums = rng.integers(-(1 << 23), 1 << 23, (2, 512))
        assert np.array_equal(power(*sums), model.power(*sums))
        old = rng.integers(0, 1 << 32, 512)
        value = rng.integers(0, 1 << 31, 512)
        assert np.array_equal(map_add(old, value), model.map_add(old, value))
    print("reference agrees with model/ddm_model.py (phasors, products, power, map add)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/zoom/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-model", action="store_true")
    parser.add_argument("cases", nargs="*", default=CASES)
    args = parser.parse_args()
    if args.check_model:
        check_model(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
        return
    for name in args.cases:
        points, passes, frames = write_case(name, os.path.join(args.out, name), args.seed)
        print(f"{name}: {points} points, {passes} passes, {frames} frames")


if __name__ == "__main__":
    main()
