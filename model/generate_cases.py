#!/usr/bin/env python3
"""Write the bench cases from the reference model, each into a folder of its own."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddm_model as ddm  # noqa: E402


def options():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", metavar="CASE", help="the cases to write, all of them by default")
    parser.add_argument("--points", type=int, choices=(128, 256), default=128,
                        help="FFT points of the design that the cases are written for")
    parser.add_argument("--folder", help="where the case folders go, by default tests/cases beside the model's folder")
    return parser.parse_args()


# The point count sizes every constant below, so the options are read first.
OPTIONS = options()
POINTS = OPTIONS.points
ADVANCE = POINTS - POINTS // 8
LAGS = POINTS // 8
LARGEST_OFFSET = ADVANCE - 1
CASES_DIR = OPTIONS.folder or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# lengths run, in windows per coherent block and blocks per frame
LENGTHS_COHERENT = 256
LENGTHS_INCOHERENT = 1024

NOISE_SIGMA = 2.5
CENTRE = 1500
SPACING = 4096

# A single-window map keeps only the top 16 bits of each sum, so the codes
# are made strong enough to leave a peak even at N = 1.
CODE_LEVEL = (3.0, 2.0)
WEAK = (1.2, 1.2)

# code delays past the lag offset, both within the captured lags
DELAY = (5, LAGS // 2 + 3)

# lag offsets of the offsets run, which fall from 20 to 0, by half, and from
# the largest offset to 0
OFFSET_STEPS = {256: (0, 120, 60, 223, 0, 90), 128: (0, 110, 55, 111, 0, 45)}[POINTS]

READY_ALWAYS, READY_HALF, READY_STALL = 0, 1, 3
FRAME_WORDS = 3 + 2 * 16 * LAGS
WINDOW_CYCLES = 6 * ADVANCE
FLAG_TRUNCATION, FLAG_FIGURES = 1, 2

# payload words of the dropped packet that sets the cycle of a configuration
# packet meeting a T0, enough to keep that packet's header out of the margin
FILLER_WORDS = 18


# Signals

chip_rng = np.random.default_rng(20460)
CHIPS = [chip_rng.choice([-1.0, 1.0], POINTS), chip_rng.choice([-1.0, 1.0], POINTS)]


class Signal:
    """4-bit I/Q noise carrying each code at a delay and a Doppler step."""

    def __init__(self, seed, count, amplitude=CODE_LEVEL, delay=DELAY,
                 step=(CENTRE, CENTRE + 2 * SPACING), sigma=NOISE_SIGMA):
        rng = np.random.default_rng(seed)
        index = np.arange(count)
        value = rng.normal(0.0, sigma, count) + 1j * rng.normal(0.0, sigma, count)
        for code in range(2):
            turns = step[code] / 65536.0 / ADVANCE * index
            for lag in np.atleast_1d(delay[code]):
                chips = CHIPS[code][(index - lag) % POINTS]
                value = value + amplitude[code] * chips * np.exp(2j * math.pi * turns)
        self.values = quantize(value)

    def put(self, start, values):
        self.values[start:start + len(values)] = values

    def packed(self, start=0, stop=None):
        part = self.values[start:stop]
        return ddm.pack_samples(part.real, part.imag)


def quantize(value):
    i_part = np.clip(np.rint(value.real), -8, 7)
    q_part = np.clip(np.rint(value.imag), -8, 7)
    return i_part + 1j * q_part


def replica_spectrum(code, slot):
    chips = CHIPS[code][(ADVANCE * slot + np.arange(POINTS)) % POINTS]
    return scale_spectrum(np.fft.fft(chips))


def scale_spectrum(spectrum):
    largest = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    scaled = spectrum * 511.0 / largest
    return np.clip(np.rint(scaled.real), -512, 511), np.clip(np.rint(scaled.imag), -512, 511)


# Packets

def config_packet(centre=CENTRE, spacing=SPACING, offset=0, enable=(True, True),
                  coherent=1, incoherent=1, extra=0, last_at=None):
    words = [centre & 0xFFFF, spacing & 0xFFFF,
             (offset & 0xFF) | int(enable[0]) << 8 | int(enable[1]) << 9,
             (coherent - 1) | (incoherent - 1) << 8]
    words += [0] * extra
    return packet(3, 0, words, last_at)


def replica_packet(code, slot, spectrum=None, length=POINTS, last_at=None):
    if spectrum is None:
        spectrum = replica_spectrum(code, slot)
    words = ddm.pack_replica(*spectrum)
    words = (words * 2)[:length]
    return packet(code + 1, slot & 0xFFFF, words, last_at)


def packet(tag, field, words, last_at=None):
    if last_at is not None:
        words = words[:last_at + 1]
    entries = [ddm.word_entry(tag << 16 | field, not words)]
    entries += [ddm.word_entry(word, index == len(words) - 1) for index, word in enumerate(words)]
    return entries


class Life:
    """Packets of one life of the block, placed window by window."""

    def __init__(self, sample_base=0):
        self.base = sample_base
        self.entries = []
        self.scheduler = ddm.Scheduler(POINTS, None, sample_base)
        self.seen = 0

    def next_window(self):
        while len(self.scheduler.windows) <= self.seen:
            self.scheduler.step()
        window = self.scheduler.windows[self.seen]
        self.seen += 1
        return window

    def send(self, entries):
        self.entries += entries
        self.scheduler.feed(entries)

    def at(self, sample):
        self.send([ddm.marker_entry(sample + self.base)])

    def after(self, window, samples=10):
        self.at(window.start + POINTS - 1 + samples)

    @property
    def next_slot(self):
        return self.scheduler.next_slot

    @property
    def next_start(self):
        return self.scheduler.window_end() - POINTS + 1

    def replicas(self, codes=(0, 1), slot=None):
        slot = self.next_slot if slot is None else slot
        for code in codes:
            self.send(replica_packet(code, slot))

    def meet(self, entries, ahead):
        """Send a configuration packet whose last word is taken `ahead` cycles before the next T0.

        A packet with an unknown tag goes first, from a sample marker, so that
        the configuration header falls on the right cycle. It is dropped and
        counted in header 1, and its header keeps out of the model's margin.
        """
        t0 = self.scheduler.next_t0()
        last = t0 - ahead
        header = last - (len(entries) - 1) - 1
        sample = (header - 2 - FILLER_WORDS) // ddm.CYCLES_PER_SAMPLE
        if self.scheduler.time > ddm.CYCLES_PER_SAMPLE * sample:
            raise ValueError("packets still being sent when the meeting starts")
        self.at(sample)
        self.send(packet(0, 0, [0] * (header - 2 - ddm.CYCLES_PER_SAMPLE * sample)))
        self.send(entries)
        time, kind, _ = self.scheduler.events[-1]
        if (time, kind) != (last, "config"):
            raise AssertionError("%s at cycle %d, meant as configuration at %d"
                                 % (kind, time, last))


# Cases

# The stalls of mixed_truncated and mixed_waiting (release 1.2) must end between two readout
# events, such as the next frame completing and the dump that overwrites a waiting frame. Scaled
# with the window they miss at 256 points, where the first frame word follows T0 by 2,095 cycles
# rather than twice 1,071, so 256 points take the lengths below, from bench runs of the RTL: frame
# 4 waits for stalls of 2,580 to 2,880 cycles, and frame 3 is overwritten for 2,920 to 5,200.
STALL_CYCLES_256 = {"mixed_truncated": (1290, 2700), "mixed_waiting": (2000, 4000)}


class Case:
    def __init__(self, name, life, signal, ready=READY_ALWAYS, ready_args=(0, 0, 0),
                 flags=0, figure_offset=0):
        self.name = name
        self.life = life
        self.signal = signal
        self.ready = ready
        self.ready_args = ready_args
        if POINTS == 256 and name in STALL_CYCLES_256:
            written, length = STALL_CYCLES_256[name]
            if ready_args[1] != written:
                raise ValueError("%s stalls map_ready for %d cycles, written for %d"
                                 % (name, ready_args[1], written))
            self.ready_args = (ready_args[0], length, ready_args[2])
        self.flags = flags
        self.figure_offset = figure_offset
        self.before = None
        self.reset_index = 0
        self.reset_cycles = 0
        self.mixed = None

    def write(self, tail=8):
        # samples end a little after the last window the case asked for
        last = self.life.scheduler.windows[self.life.seen - 1]
        samples = self.signal.packed(0, self.life.base + last.start + POINTS + tail)
        block_samples = samples[self.life.base:]
        result = ddm.simulate(block_samples, self.life.entries + [ddm.END << 28], POINTS,
                              self.life.base)

        entries = []
        if self.before is not None:
            entries = self.before + [ddm.BARRIER << 28]
        entries += self.life.entries + [ddm.END << 28]
        params = [len(samples), self.ready, *self.ready_args, self.reset_index,
                  self.reset_cycles, len(result.frames), self.flags, self.figure_offset, POINTS]

        folder = os.path.join(CASES_DIR, self.name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "params.hex"), params, 8)
        write_hex(os.path.join(folder, "samples.hex"), samples, 2)
        write_hex(os.path.join(folder, "packets.hex"), entries, 8)
        write_hex(os.path.join(folder, "frames.hex"), [w for f in result.frames for w in f], 8)
        mixed = "".join(str(frame[2] >> 3 & 1) for frame in result.frames)
        print("%-18s windows %5d  frames %4d  packets %5d  samples %7d%s"
              % (self.name, len(result.windows), len(result.frames), result.packets,
                 len(samples), "" if self.mixed is None else "  mixed " + mixed))
        if self.mixed is not None and mixed != self.mixed:
            raise AssertionError("%s: header 2 bit 3 of the frames is %s, written for %s"
                                 % (self.name, mixed, self.mixed))
        return result


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, int(value) & ((1 << (4 * digits)) - 1)))


def standard(life, windows, offset=0, codes=(0, 1), coherent=1):
    """Slots 0 and 1 run on reset settings, and the configuration goes out after T0 of slot 0."""
    enable = (0 in codes, 1 in codes)
    window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=offset, enable=enable, coherent=coherent))
    window = life.next_window()
    for _ in range(windows):
        life.after(window)
        life.replicas(codes)
        window = life.next_window()
    return window


def signal_for(seed, windows, offset, **options):
    options.setdefault("delay", (offset + DELAY[0], offset + DELAY[1]))
    return Signal(seed, (windows + 6) * ADVANCE + 2 * POINTS, **options)


def case_workload():
    offset = 100
    life = Life()
    standard(life, 30, offset=offset)
    return Case("workload", life, signal_for(101, 32, offset),
                flags=FLAG_FIGURES, figure_offset=offset)


def case_open_service():
    offset = 100
    life = Life()
    standard(life, 30, offset=offset, codes=(0,))
    return Case("open_service", life, signal_for(102, 32, offset))


def case_idle():
    life = Life()
    window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=60, enable=(False, False), coherent=4, incoherent=2))
    window = life.next_window()
    for index in range(20):
        life.after(window)
        if index % 3 == 0:
            life.replicas()
        window = life.next_window()
    return Case("idle", life, signal_for(103, 22, 60))


def case_reenable():
    life = Life()
    off = config_packet(offset=30, enable=(False, False), coherent=3, incoherent=1)
    window = life.next_window()
    life.after(window)
    life.send(off)
    window = life.next_window()

    # idle, both codes at N = 3, idle, both codes at N = 3 and M = 2
    phases = [(4, None), (10, config_packet(offset=30, coherent=3)), (6, off),
              (14, config_packet(offset=30, coherent=3, incoherent=2))]
    missing = False
    for count, change in phases:
        for index in range(count):
            life.after(window)
            if index == 0 and change is not None:
                life.send(change)
            record = life.scheduler.record
            if not missing and any(record.enable) and record.first_of_block() and record.block == 1:
                # code A missing in the first window of the second block of a frame
                missing = True
                life.replicas(codes=(1,))
            else:
                life.replicas()
            window = life.next_window()
    life.next_window()
    return Case("reenable", life, signal_for(104, 44, 30))


def case_reset():
    offset = 40

    # life before reset, cut in mid-packet and mid-frame
    before = Life()
    window = standard(before, 6, offset=offset)
    before.after(window, 4)
    before.replicas()
    reset_index = window.start + POINTS - 1 + 10

    # life after reset, first word in the first cycle with reset released
    life = Life(reset_index + 1)
    life.replicas(slot=2)
    window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=offset))
    window = life.next_window()
    for _ in range(16):
        window = life.next_window()
        life.after(window)
        life.replicas()
    life.next_window()

    signal = signal_for(105, 12, offset)
    after = signal_for(205, 22, offset)
    values = np.concatenate([signal.values[:reset_index + 1], after.values])
    signal.values = values
    case = Case("reset", life, signal)
    case.before = before.entries
    case.reset_index = reset_index
    case.reset_cycles = 20
    return case


def case_ready(name, pattern, arguments, flags=0, coherent=1, windows=20):
    life = Life()
    standard(life, windows, offset=10, coherent=coherent)
    return Case(name, life, signal_for(106, windows + 2, 10), ready=pattern,
                ready_args=arguments, flags=flags)


def case_replicas():
    life = Life()
    window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=70, coherent=2))
    window = life.next_window()

    def normal():
        life.after(window)
        life.replicas()

    for _ in range(3):
        normal()
        window = life.next_window()

    # A late replica starts about half a packet before T0, so it completes well after it.
    late = POINTS // 12

    # code A completes after T0 of its window
    life.after(window)
    life.replicas(codes=(1,))
    life.at(life.next_start + POINTS - 1 - late)
    life.replicas(codes=(0,))
    window = life.next_window()
    normal()
    window = life.next_window()

    # code B late
    life.after(window)
    life.replicas(codes=(0,))
    life.at(life.next_start + POINTS - 1 - late)
    life.replicas(codes=(1,))
    window = life.next_window()
    normal()
    window = life.next_window()

    # unknown tags, short and long packets, then the good replicas
    life.after(window)
    life.send(packet(0, 0, [1, 2, 3, 4, 5]))
    life.send(packet(5, 7, list(range(20))))
    life.send(replica_packet(0, life.next_slot, length=100))
    life.send(replica_packet(1, life.next_slot, length=POINTS + 1, last_at=POINTS))
    life.replicas()
    window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=70, coherent=2, extra=1))
    life.send(config_packet(centre=-3000, offset=70, coherent=2, last_at=2))
    life.send(config_packet(centre=-3000, offset=LARGEST_OFFSET + 1, coherent=2))
    life.replicas()
    window = life.next_window()
    life.after(window)
    life.send(packet(15, 0, [0] * 3, last_at=1))
    life.send(packet(2, 0, [0] * 3))

    # a short configuration leaves its first words staged, and a replica cut
    # after its fourth word must not apply them
    life.send(config_packet(centre=5000, offset=70, coherent=2, last_at=2))
    life.send(replica_packet(0, life.next_slot, length=4, last_at=3))

    # lone headers carrying rep_last, one for each known tag
    life.send(packet(1, life.next_slot, []))
    life.send(packet(3, 0, []))
    life.send(packet(2, life.next_slot, []))
    life.replicas()
    window = life.next_window()

    # hub two windows ahead, held back by rep_ready
    life.after(window)
    slot = life.next_slot
    for ahead in range(3):
        life.replicas(slot=slot + ahead)
    for _ in range(3):
        window = life.next_window()
    for _ in range(8):
        normal()
        window = life.next_window()
    return Case("replicas", life, signal_for(107, 32, 70))


def case_settings():
    life = Life()
    settings = dict(offset=40, coherent=2, incoherent=2)
    window = life.next_window()
    life.after(window)
    life.send(config_packet(**settings))
    window = life.next_window()

    changes = {
        3: dict(centre=-1200, spacing=900),
        6: dict(enable=(True, False), coherent=3, incoherent=1, centre=CENTRE, spacing=SPACING),
        13: dict(centre=2500, spacing=-300),
        17: dict(enable=(True, True), coherent=1, incoherent=3),
        24: dict(enable=(False, True), coherent=4, incoherent=1, centre=CENTRE, spacing=SPACING),
        33: dict(enable=(True, True), coherent=2, incoherent=1),
    }
    for index in range(40):
        life.after(window)
        if index in changes:
            settings.update(changes[index])
            life.send(config_packet(**settings))
        life.replicas()
        window = life.next_window()

    # Frame 5, the last one without code B, is held with its last entry
    # fetched until past the second dump of frame 6 (code B on, N = 1, M = 3).
    # That dump read must still load code B's half of the store capture.
    stall = (FRAME_WORDS - 3, 3 * WINDOW_CYCLES // 2, 5)
    return Case("settings", life, signal_for(108, 44, 40), ready=READY_STALL, ready_args=stall)


def case_offsets():
    life = Life()
    window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=20, coherent=2))
    window = life.next_window()

    plan = dict(zip(range(4, 28, 4), OFFSET_STEPS))
    decreases = 0
    for index in range(30):
        life.after(window)
        if index in plan:
            life.send(config_packet(offset=plan[index], coherent=2))
        record = life.scheduler.record
        skip_next = record.last_of_block() and life.scheduler.shadow["offset"] < record.offset
        skipped = life.next_slot == window.record.slot + 2
        if skip_next:
            decreases += 1
        if skip_next and decreases == 2:
            # B for the slot that the coming skip drops, instead of B for the next window
            life.replicas(codes=(0,))
            life.replicas(codes=(1,), slot=life.next_slot + 1)
        elif skipped and decreases == 3:
            # A for the skipped slot, sent after the skip was decided
            life.send(replica_packet(0, life.next_slot - 1))
            life.replicas()
        else:
            life.replicas()
        window = life.next_window()

    # one copy of each code a little past every offset in use, so every frame has peaks
    offsets = [20] + list(plan.values())
    delay = ([offset + DELAY[0] for offset in offsets], [offset + DELAY[1] for offset in offsets])
    signal = signal_for(109, 40, 0, amplitude=(1.2, 1.0), delay=delay)
    return Case("offsets", life, signal)


def case_late_replica():
    # N = M = 1, both codes. Code A's replica has its last word taken in the
    # cycle of the T0 it was meant for, so it misses that window and is
    # discarded as it completes, and the next window's replicas follow at
    # once without a stall. It happens once for a plain slot (A for that
    # window) and once at a lowered lag offset (A for the slot that the record
    # built at that T0 skips, with no A for the window itself).
    high, low = 70, 20
    life = Life()
    window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=high))
    window = life.next_window()

    def normal():
        life.after(window)
        life.replicas()

    def late(code, slot):
        """Send a replica whose last word is taken in the cycle of the next T0."""
        entries = replica_packet(code, slot)
        life.send(entries[:-2])
        life.at(life.next_start + POINTS - 1)
        life.send(entries[-2:])
        time, kind, _ = life.scheduler.events[-1]
        if (kind, time, life.scheduler.t0_cycles[-1]) != ("replica", time, time):
            raise AssertionError("%s at cycle %d, meant as a replica at T0" % (kind, time))

    for _ in range(3):
        normal()
        window = life.next_window()

    # plain slot: B in time, A's last word at T0, then both codes for the next window
    life.after(window)
    slot = life.next_slot
    life.replicas(codes=(1,))
    late(0, slot)
    life.replicas(slot=slot + 1)
    window = life.next_window()
    for _ in range(3):
        window = life.next_window()
        normal()
    window = life.next_window()

    # lowered offset: the record built at the next T0 skips a slot, and A
    # for that skipped slot completes at this T0
    life.after(window)
    life.send(config_packet(offset=low))
    slot = life.next_slot
    life.replicas(codes=(1,))
    late(0, slot + 1)
    if life.next_slot != slot + 2:
        raise AssertionError("no slot skipped after slot %d" % slot)
    life.replicas(slot=slot + 2)
    window = life.next_window()
    for _ in range(4):
        window = life.next_window()
        normal()
    life.next_window()

    delay = ([high + DELAY[0], low + DELAY[0]], [high + DELAY[1], low + DELAY[1]])
    return Case("late_replica", life, signal_for(111, 22, 0, delay=delay))


def case_lengths():
    # code B stays enabled without replicas, so its skip counter wraps
    life = Life()
    window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=8, coherent=1, incoherent=1))
    window = life.next_window()
    phases = [(4, None),
              (LENGTHS_COHERENT, dict(coherent=LENGTHS_COHERENT, incoherent=1)),
              (LENGTHS_INCOHERENT, dict(coherent=1, incoherent=LENGTHS_INCOHERENT))]
    for count, change in phases:
        for index in range(count):
            life.after(window)
            if index == 0 and change is not None:
                life.send(config_packet(offset=8, **change))
            life.replicas(codes=(0,))
            window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=8))
    life.replicas(codes=(0,))
    life.next_window()
    life.next_window()
    windows = LENGTHS_COHERENT + LENGTHS_INCOHERENT + 12

    # Code A is driven close to full scale, with about half the samples on a
    # rail, so that the M = 1,024 map sums pass 2**14 and the N = 256 peak
    # still sets bits 16 to 18. Weaker levels leave map bits 13 to 15 untested.
    signal = signal_for(110, windows, 8, amplitude=(7.6, 0.0), sigma=1.0, step=(CENTRE, CENTRE))
    return Case("lengths", life, signal)


def case_scaling():
    rng = np.random.default_rng(111)
    life = Life()
    window = life.next_window()
    life.after(window)
    life.send(config_packet(offset=0, coherent=1))
    window = life.next_window()
    signal = signal_for(111, 40, 0, amplitude=WEAK)

    def full_scale(kind, start):
        if kind == "dc":
            return np.full(POINTS, -8 - 8j)
        if kind == "corner":
            return np.full(POINTS, 7 - 8j)
        if kind == "random":
            return rng.choice([-8, 7], POINTS) + 1j * rng.choice([-8, 7], POINTS)
        if kind in ("code", "turned code"):
            chips = CHIPS[0][(start - 3 + np.arange(POINTS)) % POINTS]
            return quantize(7.5 * chips + 7.5j * chips)
        turns = 37 * np.arange(POINTS) / POINTS
        return quantize(8.0 * np.exp(2j * math.pi * turns))

    # full-scale windows with matched and full-scale replicas
    kinds = ["dc", None, "corner", None, "random", None, "code", None, "tone", None,
             "turned code", None, "random", None, "dc", None]
    for kind in kinds:
        life.after(window)
        if kind is None:
            life.replicas()
            window = life.next_window()
            continue
        start = life.next_start
        values = full_scale(kind, ADVANCE * life.next_slot)
        signal.put(start, values)
        spectrum = ddm.forward_spectrum(signal.packed(start, start + POINTS), POINTS)
        angle = np.angle(spectrum[0] + 1j * spectrum[1])
        matched = (np.rint(511 * np.cos(angle)), np.rint(511 * np.sin(angle)))

        # Each bin takes the replica corner that turns conj(S)·R furthest toward -j.
        # This drives the engine output for lag 0 of code A to -2048 on the imaginary
        # axis, so the lag buffer must clamp its conjugate to 2047. A matched replica
        # turned a quarter back would reach only about -1690 at 128 points.
        if kind == "turned code":
            matched = (np.where(spectrum[1] < 0, -512, 511), np.where(spectrum[0] > 0, -512, 511))
        corner = (rng.choice([-512, 511], POINTS), rng.choice([-512, 511], POINTS))
        life.send(replica_packet(0, life.next_slot, spectrum=matched))
        life.send(replica_packet(1, life.next_slot, spectrum=corner))
        window = life.next_window()

    # weak codes in noise, N = 8 and M = 2
    life.after(window)
    life.send(config_packet(offset=0, coherent=8, incoherent=2))
    for _ in range(18):
        life.replicas()
        window = life.next_window()
        life.after(window)
    life.next_window()
    return Case("scaling", life, signal)


def case_transforms():
    rng = np.random.default_rng(112)
    life = Life()
    window = life.next_window()
    life.after(window)
    life.send(config_packet(centre=0, offset=0, coherent=4))
    window = life.next_window()
    signal = signal_for(112, 50, 0, amplitude=(0.0, 0.0))
    span = 4 * ADVANCE + POINTS
    index = np.arange(span)

    patterns = []
    for position in (40, 100, ADVANCE - 1):
        patterns.append(np.where(index % ADVANCE == position, 7 - 8j, 0))
    for frequency in (0, 1, 31, POINTS // 2):
        patterns.append(quantize(6.0 * np.exp(2j * math.pi * frequency * index / POINTS)))
    for sigma in (1.0, 2.5, 6.0):
        patterns.append(quantize(rng.normal(0, sigma, span) + 1j * rng.normal(0, sigma, span)))

    # one pattern a block, code A matched to each window and delayed
    written = 0
    for count in range(4 * len(patterns)):
        life.after(window)
        start = life.next_start
        if count % 4 == 0:
            keep = max(written - start, 0)
            signal.put(start + keep, patterns[count // 4][keep:])
            written = start + span
        spectrum = ddm.forward_spectrum(signal.packed(start, start + POINTS), POINTS)
        delay = 7 * (count // 4) % LAGS
        angle = np.angle(spectrum[0] + 1j * spectrum[1])
        angle = angle + 2 * math.pi * delay * np.arange(POINTS) / POINTS
        matched = (np.rint(511 * np.cos(angle)), np.rint(511 * np.sin(angle)))
        random = (rng.integers(-512, 512, POINTS), rng.integers(-512, 512, POINTS))
        life.send(replica_packet(0, life.next_slot, spectrum=matched))
        life.send(replica_packet(1, life.next_slot, spectrum=random))
        window = life.next_window()
    life.next_window()
    return Case("transforms", life, signal)


# Mixed settings: header 2 bit 3 marks a frame whose windows did not all take
# their Doppler grid and lag offset from the same configuration.

MIXED_OFFSET = 40
GRIDS = [dict(centre=-1200, spacing=900), dict(centre=2500, spacing=-300),
         dict(centre=CENTRE, spacing=SPACING), dict(centre=700, spacing=2000)]


def begin_mixed(life, settings):
    """Slots 0 and 1 on reset settings, the first configuration after T0 of slot 0."""
    window = life.next_window()
    life.after(window)
    life.send(config_packet(**settings))
    return life.next_window()


def drive_frames(life, window, settings, frames, plan):
    """Windows with replicas until frame `frames - 1` has ended, and the window after it.

    plan maps (frame, position) to the changes sent after T0 of that window,
    where position counts the windows of the frame from 0. Each change goes
    out as a whole configuration packet, `settings` with the change, before
    the replicas; a change with "meet" goes out after them, by `Life.meet`,
    with its last word that many cycles before the next T0. A packet cut by
    "last_at", or with a lag offset above the largest, is dropped and leaves
    `settings` as they were.
    """
    frame = -1
    while True:
        record = window.record
        position = None
        if any(record.enable):
            position = record.block * record.coherent + record.window
            frame += position == 0
        ends = any(record.enable) and record.last_of_frame() and frame == frames - 1
        life.after(window)
        meetings = []
        for change in plan.get((frame, position), []):
            change = dict(change)
            ahead = change.pop("meet", None)
            entries = config_packet(**dict(settings, **change))
            if "last_at" not in change and change.get("offset", 0) <= LARGEST_OFFSET:
                settings.update(change)
            if ahead is None:
                life.send(entries)
            else:
                meetings.append((entries, ahead))
        life.replicas()
        for entries, ahead in meetings:
            life.meet(entries, ahead)
        window = life.next_window()
        if ends:
            return window


def mixed_case(name, life, seed, mixed, **options):
    case = Case(name, life, signal_for(seed, life.seen + 2, MIXED_OFFSET), **options)
    case.mixed = mixed
    return case


def case_mixed_single():
    # N = 1, M = 2. A packet after T0 of a frame's last window, which built
    # the record of the next frame's first window, leaves that frame clean
    # and mixes the next one. A packet after T0 of a frame's first window
    # comes after the only copy inside the frame and mixes nothing. From
    # frame 9, M = 3: a mark made at the first copy inside a frame holds
    # over a clean second copy.
    life = Life()
    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
    window = begin_mixed(life, settings)
    plan = {
        (0, 1): [GRIDS[0]],                          # frame 1 mixed
        (2, 0): [GRIDS[1]],                          # frames 2 and 3 clean
        (3, 1): [{}],                                # the same values again: frame 4 mixed
        (4, 1): [dict(offset=LARGEST_OFFSET + 1)],   # dropped: frame 5 clean
        (5, 1): [dict(offset=70)],                   # offset up: frame 6 mixed
        (6, 1): [dict(offset=20)],                   # offset down, a slot skipped: frame 7 mixed
        (7, 1): [dict(GRIDS[2], last_at=2),          # cut short, and a lone header:
                 dict(GRIDS[2], last_at=-1)],        # both dropped, frame 8 clean
        (8, 0): [dict(incoherent=3)],                # M = 3 from frame 9
        (9, 2): [GRIDS[2]],                          # frame 10 mixed at its first copy
        (11, 0): [GRIDS[3]],                         # frame 11 mixed at its last copy
        (12, 1): [GRIDS[0]],                         # frames 12 and 13 clean
    }
    drive_frames(life, window, settings, 14, plan)
    return mixed_case("mixed_single", life, 120, "01001011001100")


def case_mixed_pairs():
    # N = 2, M = 2. A packet after the record of a frame's first window is
    # built, but before that window's T0, mixes that frame.
    life = Life()
    settings = dict(offset=MIXED_OFFSET, coherent=2, incoherent=2)
    window = begin_mixed(life, settings)
    plan = {
        (0, 3): [GRIDS[0]],     # before T0 of frame 1's first window: frame 1 mixed
        (2, 0): [GRIDS[1]],     # in frame 2's first block: frame 2 mixed
        (3, 1): [GRIDS[2]],     # after the copy for frame 3's second block: frames 3 and 4 clean
        (4, 2): [GRIDS[3]],     # in frame 4's second block: frames 4 and 5 clean
        (5, 0): [GRIDS[0]],     # frame 5 mixed,
        (5, 2): [GRIDS[1]],     # and this one is cleared by frame 6's first copy
    }
    drive_frames(life, window, settings, 7, plan)
    return mixed_case("mixed_pairs", life, 121, "0110010")


def case_mixed_meetings():
    # N = 1, M = 2, with configuration packets whose last word is taken in
    # the cycle of a T0 that copies the grid, or one cycle before it. At T0
    # the copy keeps the old values and the packet counts for the next copy;
    # at T0 - 1 the copy takes the new values and the packet counts for it.
    life = Life()
    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
    window = begin_mixed(life, settings)
    plan = {
        (0, 1): [dict(GRIDS[0], meet=1)],    # T0 - 1 of frame 1's first window: frame 1 mixed
        (1, 1): [dict(GRIDS[1], meet=0)],    # T0 of frame 2's first window: frame 2 clean
        (2, 0): [dict(GRIDS[2], meet=0)],    # T0 of frame 2's last window: frame 3 mixed
        (3, 0): [dict(GRIDS[3], meet=1)],    # T0 - 1 of frame 3's last window: frame 4 clean
    }
    drive_frames(life, window, settings, 5, plan)
    return mixed_case("mixed_meetings", life, 122, "01010")


def case_mixed_single_block():
    # M = 1 from frame 2 to frame 8, with a packet in every block: after T0
    # of either window of a block, meeting a T0 and at T0 - 1. Frames 2 and
    # 11 have a single window and follow a mixed frame, so their record ends
    # its frame before the mixed frame's last dump. The M = 2 frames show
    # that each mark stays with its own frame.
    life = Life()
    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
    window = begin_mixed(life, settings)
    plan = {
        (0, 1): [GRIDS[0]],                                  # frame 1 mixed
        (1, 0): [dict(GRIDS[1], incoherent=1)],              # N = M = 1 from frame 2
        (2, 0): [GRIDS[2]],
        (3, 0): [dict(GRIDS[3], coherent=2)],                # N = 2, M = 1 from frame 5
        (4, 0): [GRIDS[0]],
        (5, 1): [dict(GRIDS[1], offset=60)],
        (6, 0): [{}],
        (7, 0): [dict(GRIDS[2], meet=0)],
        (8, 0): [dict(GRIDS[3], meet=1, incoherent=2)],      # N = M = 2 from frame 9
        (9, 3): [GRIDS[0]],                                  # frame 10 mixed
        (10, 0): [dict(GRIDS[1], coherent=1, incoherent=1)], # N = M = 1 from frame 11
    }
    drive_frames(life, window, settings, 12, plan)
    return mixed_case("mixed_single_block", life, 123, "010000000010")


def mixed_stall_case(name, stall):
    # N = 1, M = 2 with every other frame mixed, and map_ready held low from
    # word 100 of frame 2 or 3, so that a truncated frame and the frame that
    # waits behind it each keep their own header 2.
    life = Life()
    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
    window = begin_mixed(life, settings)
    plan = {(frame, 1): [GRIDS[frame % len(GRIDS)]] for frame in (0, 2, 4)}
    drive_frames(life, window, settings, 7, plan)
    return mixed_case(name, life, 124, "0101010", ready=READY_STALL, ready_args=stall,
                      flags=FLAG_TRUNCATION)


def case_mixed_reset():
    # Reset in the middle of a mixed block, with the shadow written since the
    # block's last copy; after reset the first frame is clean.
    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=3)
    before = Life()
    window = begin_mixed(before, settings)
    window = drive_frames(before, window, settings, 1, {(0, 2): [GRIDS[0]]})

    # Frame 1 of that life is marked at T0 of its first window. The shadow
    # is written again while frame 0 goes out, and reset comes a few words
    # into the replica after it, before T0 of frame 1's last window.
    before.after(window)
    before.replicas()
    window = before.next_window()
    before.after(window, 70)
    before.send(config_packet(**dict(settings, **GRIDS[1])))
    before.replicas()
    reset_index = window.start + POINTS - 1 + 80

    # after reset, a configuration from the first cycle with reset released,
    # which applies from slot 1
    life = Life(reset_index + 1)
    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
    life.send(config_packet(**settings))
    window = life.next_window()
    drive_frames(life, window, settings, 4, {(0, 1): [GRIDS[2]], (2, 1): [GRIDS[3]]})

    signal = signal_for(125, before.seen + 2, MIXED_OFFSET)
    after = signal_for(225, life.seen + 2, MIXED_OFFSET)
    signal.values = np.concatenate([signal.values[:reset_index + 1], after.values])
    case = Case("mixed_reset", life, signal)
    case.before = before.entries
    case.reset_index = reset_index
    case.reset_cycles = 20
    case.mixed = "0101"
    return case


CASES = {
    "workload": case_workload,
    "open_service": case_open_service,
    "idle": case_idle,
    "reenable": case_reenable,
    "reset": case_reset,
    "ready": lambda: case_ready("ready", READY_STALL, (FRAME_WORDS // 2, 40, 2)),
    "ready_stall": lambda: case_ready("ready_stall", READY_STALL, (100, 2000, 2),
                                      flags=FLAG_TRUNCATION, coherent=2, windows=24),
    "ready_half": lambda: case_ready("ready_half", READY_HALF, (0, 0, 0), coherent=2,
                                     windows=24),
    "replicas": case_replicas,
    "late_replica": case_late_replica,
    "settings": case_settings,
    "offsets": case_offsets,
    "lengths": case_lengths,
    "scaling": case_scaling,
    "transforms": case_transforms,
    "mixed_single": case_mixed_single,
    "mixed_pairs": case_mixed_pairs,
    "mixed_meetings": case_mixed_meetings,
    "mixed_single_block": case_mixed_single_block,
    "mixed_truncated": lambda: mixed_stall_case("mixed_truncated", (100, 1290, 3)),
    "mixed_waiting": lambda: mixed_stall_case("mixed_waiting", (100, 2000, 2)),
    "mixed_reset": case_mixed_reset,
}


def main():
    names = OPTIONS.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit(f"generate_cases: no case named {', '.join(unknown)}")
    for name in names:
        CASES[name]().write()


if __name__ == "__main__":
    main()
