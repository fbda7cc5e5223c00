#!/usr/bin/env python3
"""Write the smoke case of ddm_smoke_tb (impulses, both codes, N = M = 1) into a folder.

Usage: ddm_smoke.py FOLDER [POINTS]
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ddm_model as ddm  # noqa: E402

POINTS = int(sys.argv[2]) if len(sys.argv) > 2 else 256
ADVANCE = POINTS * 7 // 8
WINDOWS = 6
CENTRE = 0x0400
SPACING = 0x0100


def impulse_samples(count):
    samples = np.zeros(count, dtype=np.int64)
    for window in range(count // ADVANCE + 1):
        for delay, value in ((3, (7, 0)), (40, (0, -5))):
            index = ADVANCE * window + delay
            if index < count:
                samples[index] = ddm.pack_sample(*value)
    return samples


def replica(code, slot):
    rng = np.random.default_rng(100 * code + slot)
    chips = rng.choice([-1.0, 1.0], POINTS)
    spectrum = np.fft.fft(chips)
    largest = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    spectrum = spectrum * 511.0 / largest
    return np.clip(np.rint(spectrum.real), -512, 511), np.clip(np.rint(spectrum.imag), -512, 511)


def packet(tag, field, words):
    entries = [ddm.word_entry(tag << 16 | field)]
    entries += [ddm.word_entry(word, index == len(words) - 1) for index, word in enumerate(words)]
    return entries


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    count = ADVANCE * WINDOWS + POINTS
    samples = impulse_samples(count)

    # configuration before the first T0, so slot 1 is the first enabled window
    entries = [ddm.marker_entry(0)]
    entries += packet(3, 0, [CENTRE, SPACING, 0x300, 0])

    # the replica of slot w goes in between T0 of slot w - 1 and T0 of slot w
    for slot in range(1, WINDOWS + 1):
        entries.append(ddm.marker_entry(ADVANCE * (slot - 1) + POINTS + 4))
        for code in range(2):
            entries += packet(code + 1, slot, ddm.pack_replica(*replica(code, slot)))
    entries.append(0xF0000000)

    result = ddm.simulate(samples, entries, POINTS)
    frames = [word for frame in result.frames for word in frame]
    params = [len(samples), 0, 0, 0, 0, 0, 0, len(result.frames), 0, 0]

    def write(name, values, digits):
        with open(os.path.join(folder, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, int(value) & ((1 << (4 * digits)) - 1)))

    write("params.hex", params, 8)
    write("samples.hex", samples, 2)
    write("packets.hex", entries, 8)
    write("frames.hex", frames, 8)
    print("%d samples, %d packet entries, %d frames" % (len(samples), len(entries), len(result.frames)))


if __name__ == "__main__":
    main()
