"""Bit-exact reference model of the Lourmarin-DDM block."""

import math

import numpy as np

SAT_MIN = -2048
SAT_MAX = 2047
MAP_MAX = (1 << 32) - 1


# Integer helpers

def as_int(values):
    return np.array(values, dtype=np.int64)


def sat12(values):
    return np.clip(values, SAT_MIN, SAT_MAX)


def round_shift(values, bits):
    return (values + (1 << (bits - 1))) >> bits


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def log2_points(points):
    stages = points.bit_length() - 1
    if points not in (128, 256):
        raise ValueError("points must be 128 or 256")
    return stages


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev_table(points):
    bits = log2_points(points)
    return np.array([bit_reverse(p, bits) for p in range(points)], dtype=np.int64)


def lag_count(points):
    return points // 8


def lag_of_position(points):
    """Lag held at each lag position m (bitrev5 at 256 points, bitrev4 at 128)."""
    bits = lag_count(points).bit_length() - 1
    return np.array([bit_reverse(m, bits) for m in range(lag_count(points))], dtype=np.int64)


# Constant tables

def twiddle(exponent, block):
    angle = 2.0 * math.pi * exponent / block
    return (math.floor(2048.0 * math.cos(angle) + 0.5),
            math.floor(-2048.0 * math.sin(angle) + 0.5))


def twiddle_exponents(block):
    quarter = block // 4
    position = np.arange(block)
    q = position // quarter
    r = position % quarter
    return np.choose(q, [np.zeros_like(r), 2 * r, r, 3 * r])


def twiddle_table(block):
    """Twiddle (re, im) for each position of a block of `block` points."""
    exponents = twiddle_exponents(block)
    pairs = [twiddle(int(e), block) for e in exponents]
    return (np.array([p[0] for p in pairs], dtype=np.int64),
            np.array([p[1] for p in pairs], dtype=np.int64),
            exponents)


def phasor_table():
    """C[i] and S[i], the 256-entry Doppler tables at scale 511."""
    index = np.arange(256)
    cosine = [math.floor(511.0 * math.cos(2.0 * math.pi * i / 256) + 0.5) for i in index]
    sine = [math.floor(511.0 * math.sin(2.0 * math.pi * i / 256) + 0.5) for i in index]
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


# FFT engine

def halving_schedule(inverse, points):
    stages = log2_points(points)
    if inverse:
        return [stage % 2 == 1 for stage in range(1, stages + 1)]
    return [True] * stages


def butterfly_output(values, halve):
    if halve:
        values = round_shift(values, 1)
    return sat12(values)


def bf2i(re, im, block, halve):
    shape = re.shape
    half = block // 2
    re = re.reshape(shape[:-1] + (-1, 2, half))
    im = im.reshape(shape[:-1] + (-1, 2, half))
    out_re = np.stack([re[..., 0, :] + re[..., 1, :], re[..., 0, :] - re[..., 1, :]], axis=-2)
    out_im = np.stack([im[..., 0, :] + im[..., 1, :], im[..., 0, :] - im[..., 1, :]], axis=-2)
    return (butterfly_output(out_re, halve).reshape(shape),
            butterfly_output(out_im, halve).reshape(shape))


def bf2ii(re, im, block, halve):
    shape = re.shape
    quarter = block // 4
    re = re.reshape(shape[:-1] + (-1, 2, 2, quarter))
    im = im.reshape(shape[:-1] + (-1, 2, 2, quarter))
    c_re, d_re = re[..., 0, :], re[..., 1, :]
    c_im, d_im = im[..., 0, :], im[..., 1, :]

    # upper half plain, lower half with d times -j
    upper_re = np.stack([c_re[..., 0, :] + d_re[..., 0, :], c_re[..., 0, :] - d_re[..., 0, :]], axis=-2)
    upper_im = np.stack([c_im[..., 0, :] + d_im[..., 0, :], c_im[..., 0, :] - d_im[..., 0, :]], axis=-2)
    lower_re = np.stack([c_re[..., 1, :] + d_im[..., 1, :], c_re[..., 1, :] - d_im[..., 1, :]], axis=-2)
    lower_im = np.stack([c_im[..., 1, :] - d_re[..., 1, :], c_im[..., 1, :] + d_re[..., 1, :]], axis=-2)

    out_re = np.stack([upper_re, lower_re], axis=-3)
    out_im = np.stack([upper_im, lower_im], axis=-3)
    return (butterfly_output(out_re, halve).reshape(shape),
            butterfly_output(out_im, halve).reshape(shape))


def twiddle_multiply(re, im, block):
    shape = re.shape
    w_re, w_im, exponents = twiddle_table(block)
    re = re.reshape(shape[:-1] + (-1, block))
    im = im.reshape(shape[:-1] + (-1, block))
    product_re = sat12(round_shift(re * w_re - im * w_im, 11))
    product_im = sat12(round_shift(re * w_im + im * w_re, 11))

    # W^0 bypasses the multiplier
    bypass = exponents == 0
    product_re = np.where(bypass, re, product_re)
    product_im = np.where(bypass, im, product_im)
    return product_re.reshape(shape), product_im.reshape(shape)


def engine(re, im, inverse=False, points=256, halving=None):
    """Run one pass of the engine on points in input order.

    Works on the last axis, so a batch of transforms can be given at once.
    The result is in output-position order: position p holds bin bitrev(p).
    `halving` overrides the stage schedule and is only used for studies.
    """
    stages = log2_points(points)
    re = as_int(re)
    im = as_int(im)
    if re.shape[-1] != points or im.shape != re.shape:
        raise ValueError("engine input must have %d points on its last axis" % points)
    if re.min(initial=0) < SAT_MIN or re.max(initial=0) > SAT_MAX:
        raise ValueError("engine input out of 12-bit range")
    if im.min(initial=0) < SAT_MIN or im.max(initial=0) > SAT_MAX:
        raise ValueError("engine input out of 12-bit range")
    if halving is None:
        halving = halving_schedule(inverse, points)

    stage = 1
    while stage <= stages:
        block = 1 << (stages - stage + 1)
        if stage == stages:
            re, im = bf2i(re, im, 2, halving[stage - 1])
            stage += 1
            continue
        re, im = bf2i(re, im, block, halving[stage - 1])
        re, im = bf2ii(re, im, block, halving[stage])
        if block > 4:
            re, im = twiddle_multiply(re, im, block)
        stage += 2
    return re, im


def to_bin_order(re, im, points=256):
    """Reorder engine output from position order to natural bin order."""
    order = bitrev_table(points)
    return re[..., order], im[..., order]


# Samples and forward transform

def unpack_samples(samples):
    samples = as_int(samples) & 0xFF
    i_part = samples >> 4
    q_part = samples & 0xF
    i_part = np.where(i_part >= 8, i_part - 16, i_part)
    q_part = np.where(q_part >= 8, q_part - 16, q_part)
    return i_part, q_part


def pack_samples(i_part, q_part):
    return (as_int(i_part) & 0xF) << 4 | (as_int(q_part) & 0xF)


def forward_spectrum(samples, points=256):
    """Window spectrum in natural bin order, as stored in the spectrum buffer."""
    i_part, q_part = unpack_samples(samples)
    re, im = engine(i_part << 7, q_part << 7, inverse=False, points=points)
    return to_bin_order(re, im, points)


# Correlation and lags

def unpack_replica(words):
    words = as_int(words)
    re = (words >> 10) & 0x3FF
    im = words & 0x3FF
    re = np.where(re >= 512, re - 1024, re)
    im = np.where(im >= 512, im - 1024, im)
    return re, im


def pack_replica(re, im):
    return [((int(a) & 0x3FF) << 10) | (int(b) & 0x3FF) for a, b in zip(re, im)]


def correlate_input(spectrum, replica):
    """Engine input conj(S)*R for every bin, rounded by 8 bits and saturated."""
    s_re, s_im = (as_int(part) for part in spectrum)
    r_re, r_im = (as_int(part) for part in replica)
    u_re = sat12(round_shift(s_re * r_re + s_im * r_im, 8))
    u_im = sat12(round_shift(s_re * r_im - s_im * r_re, 8))
    return u_re, u_im


def extract_lags(re, im, points=256):
    """Lags in lag-position order from an inverse pass in output-position order."""
    y_re = re[..., 0::8][..., :lag_count(points)]
    y_im = im[..., 0::8][..., :lag_count(points)]
    return y_re.copy(), sat12(-y_im)


def correlate_lags(spectrum, replica, points=256, halving=None):
    u_re, u_im = correlate_input(spectrum, replica)
    y_re, y_im = engine(u_re, u_im, inverse=True, points=points, halving=halving)
    return extract_lags(y_re, y_im, points)


# Zoom

def grid_step(field):
    return signed(int(field), 16)


def zoom_phase(window, centre, spacing):
    """Phase of each of the 16 bins for window n of a coherent block."""
    bins = np.arange(16, dtype=np.int64)
    centre = grid_step(centre)
    spacing = grid_step(spacing)
    return (window * centre + (bins - 8) * window * spacing) % 65536


def phasor_index(phase):
    return ((as_int(phase) + 128) >> 8) % 256


def zoom_phasors(window, centre, spacing):
    cosine, sine = phasor_table()
    index = phasor_index(zoom_phase(window, centre, spacing))
    return cosine[index], -sine[index]


def zoom_products(lags, phasors):
    """Products for entries e = 16*m + b, as an array of shape (lags, 16)."""
    l_re, l_im = (as_int(part)[..., :, None] for part in lags)
    p_re, p_im = (as_int(part)[None, :] for part in phasors)
    product_re = (l_re * p_re - l_im * p_im + 128) >> 8
    product_im = (l_re * p_im + l_im * p_re + 128) >> 8
    return product_re, product_im


# Power and map

def power(accumulator_re, accumulator_im):
    return (as_int(accumulator_re) >> 8) ** 2 + (as_int(accumulator_im) >> 8) ** 2


def map_add(old, value):
    return np.minimum(as_int(old) + as_int(value), MAP_MAX)


# Window schedule and packets

MARGIN_CYCLES = 16
CYCLES_PER_SAMPLE = 6
MARKER, WORD, BARRIER, END = 0x1, 0x2, 0x3, 0xF

# Header 2, bits 1:0: the layout revision
LAYOUT_REVISION = 1

# A packet whose last word is taken this many cycles before a T0 meets it. At
# 0 a configuration packet misses that T0's record copy and counts for the
# next copy, and a replica for that T0's window misses it and is discarded; at
# 1 the copy takes the new values and the replica is in time.
MEETING_CYCLES = (0, 1)


class CaseRefused(Exception):
    """Raised for a case whose outcome would depend on cycle detail."""


class Record:
    """Window record: the settings that travel with one window.

    `mixed` is the incoherent block's mark up to this record. A record built
    at a coherent boundary that is not the first of its incoherent block sets
    it if the shadow was written since the copy before, and the mark then
    travels with the block's records to its frame's header.
    """

    FIELDS = ("slot", "offset", "centre", "spacing", "enable", "coherent",
              "incoherent", "window", "block", "mixed")

    def __init__(self, **fields):
        for name in self.FIELDS:
            setattr(self, name, fields[name])

    def replace(self, **changes):
        fields = {name: getattr(self, name) for name in self.FIELDS}
        fields.update(changes)
        return Record(**fields)

    def key(self):
        return tuple(getattr(self, name) for name in self.FIELDS)

    def first_of_block(self):
        return self.window == 0

    def last_of_block(self):
        return self.window == self.coherent - 1

    def last_of_frame(self):
        return self.last_of_block() and self.block == self.incoherent - 1


RESET_SHADOW = dict(centre=0, spacing=0, offset=0, enable=(False, False),
                    coherent=1, incoherent=1)


class Window:
    def __init__(self, record, start, t0, replicas, counters):
        self.record = record
        self.start = start
        self.t0 = t0
        self.replicas = replicas
        self.counters = counters

    def key(self):
        return (self.record.key(), self.start, self.t0,
                tuple(None if r is None else r[0] for r in self.replicas),
                self.counters)


def word_entry(data, last=False):
    return (WORD << 28) | (int(last) << 20) | (data & 0xFFFFF)


def marker_entry(sample):
    return (MARKER << 28) | sample


class Scheduler:
    """Window-level life of the block from one reset, with packet timing.

    Cycle 0 is the cycle of sample 0. `release_delay` is the number of
    cycles from the T0 that frees a bank to the first payload word of a
    held-back replica, and `ready_delay` the number of cycles from the
    release of reset (cycle -6) to the first accepted word. Both are RTL
    detail, so `simulate` runs two values of each and asks for one outcome.
    """

    def __init__(self, points=256, sample_count=None, sample_base=0,
                 release_delay=1, ready_delay=1):
        self.points = points
        self.advance = points * 7 // 8
        self.offset_max = self.advance - 1
        self.sample_count = sample_count
        self.sample_base = sample_base
        self.release_delay = release_delay

        # No T0 precedes slot 0, so its record keeps the reset values.
        self.shadow = dict(RESET_SHADOW)
        self.record = Record(slot=0, window=0, block=0, mixed=False, **RESET_SHADOW)

        # Set by every write of the shadow and cleared by every copy of the
        # grid and offset into a record; reset leaves it clear.
        self.written = False
        self.idle = [None, None]
        self.counters = [0, 0, 0, 0]
        self.next_slot = 0
        self.windows = []
        self.t0_cycles = []
        self.events = []
        self.packets = 0
        self.stalled = False

        self.time = -CYCLES_PER_SAMPLE + ready_delay
        self.state = "header"
        self.packet = None
        self.blocked = None

    # T0

    def window_end(self, record=None):
        record = record or self.record
        return self.advance * record.slot + record.offset + self.points - 1

    def next_t0(self):
        end = self.window_end()
        if self.sample_count is not None and end >= self.sample_count:
            return None
        return CYCLES_PER_SAMPLE * end + 1

    def step(self):
        t0 = self.next_t0()
        if t0 is None:
            return None
        record = self.record
        slot = record.slot
        if slot >= 1 << 15:
            raise CaseRefused("slot numbers beyond 15 bits are not modelled")

        # Header counters are read before the events this T0 decides.
        counters = tuple(self.counters)

        # bank match at T0
        replicas = [None, None]
        for code in range(2):
            idle = self.idle[code]
            if idle is not None and idle["number"] == slot:
                replicas[code] = (idle["index"], idle["words"])
                self.idle[code] = None
            elif idle is not None and idle["number"] < slot:
                self.idle[code] = None
            if record.enable[code] and replicas[code] is None:
                self.counters[code] += 1

        window = Window(record, self.window_end() - self.points + 1, t0, replicas, counters)
        self.windows.append(window)
        self.t0_cycles.append(t0)

        # record of the next window. A copy at a boundary inside the
        # incoherent block marks it if the shadow was written since the last
        # copy. A word completing a packet in this cycle is applied after
        # this step, so its write survives the copy's clear.
        following = record.replace(slot=slot + 1, window=record.window + 1)
        if record.last_of_block():
            following = following.replace(window=0, block=record.block + 1,
                                          offset=self.shadow["offset"],
                                          centre=self.shadow["centre"],
                                          spacing=self.shadow["spacing"],
                                          mixed=record.mixed or self.written)
            self.written = False
        if record.last_of_frame():
            following = following.replace(block=0, enable=self.shadow["enable"],
                                          coherent=self.shadow["coherent"],
                                          incoherent=self.shadow["incoherent"],
                                          mixed=False)
        if following.offset < record.offset:
            following = following.replace(slot=slot + 2)
            self.counters[3] += 1
            for code in range(2):
                if self.idle[code] is not None and self.idle[code]["number"] == slot + 1:
                    self.idle[code] = None
        self.record = following
        self.next_slot = following.slot

        # held-back replica
        if self.blocked is not None and self.idle[self.blocked] is None:
            self.time = max(self.time, t0 + self.release_delay)
            self.blocked = None
        return window

    def run_until(self, cycle):
        while True:
            t0 = self.next_t0()
            if t0 is None or t0 > cycle:
                return
            self.step()

    def finish(self):
        while self.step() is not None:
            pass

    # Packets

    def event(self, kind):
        # events carry the number of their packet, counted from 1
        self.events.append((self.time, kind, self.packets))

    def drop(self, discard):
        self.counters[2] += 1
        self.event("drop")
        self.state = "discard" if discard else "header"
        self.packet = None

    def feed(self, entries):
        for entry in entries:
            if self.stalled:
                return
            kind = entry >> 28
            if kind == MARKER:
                sample = (entry & 0x0FFFFFFF) - self.sample_base
                self.time = max(self.time, CYCLES_PER_SAMPLE * sample)
            elif kind == WORD:
                self.accept(entry & 0xFFFFF, bool(entry >> 20 & 1))
            elif kind == END:
                return
            else:
                raise ValueError("entry %08x has no meaning after the reset barrier" % entry)

    def accept(self, data, last):
        while self.blocked is not None:
            if self.step() is None:
                self.stalled = True
                return
        self.run_until(self.time)

        if self.state == "header":
            self.header(data, last)
            self.time += 2
            return

        if self.state == "payload":
            packet = self.packet
            packet["words"].append(data)
            if last and len(packet["words"]) < packet["length"]:
                self.drop(discard=False)
            elif len(packet["words"]) == packet["length"]:
                if not last:
                    self.drop(discard=True)
                else:
                    self.complete(packet)
                    self.state = "header"
                    self.packet = None
        elif last:
            self.state = "header"
        self.time += 1

    def header(self, data, last):
        self.packets += 1
        self.event("header")
        tag = data >> 16 & 0xF
        if tag not in (1, 2, 3):
            self.drop(discard=not last)
            return
        if last:
            self.drop(discard=False)
            return
        if tag == 3:
            self.packet = dict(kind="config", length=4, words=[])
        else:
            code = tag - 1
            self.packet = dict(kind="replica", code=code, number=data & 0xFFFF,
                               length=self.points, words=[], index=self.packets - 1)
            if self.idle[code] is not None:
                self.blocked = code
        self.state = "payload"

    def complete(self, packet):
        if packet["kind"] == "config":
            words = packet["words"]
            offset = words[2] & 0xFF
            if offset > self.offset_max:
                self.drop(discard=False)
                return
            self.event("config")
            self.written = True
            self.shadow = dict(centre=words[0] & 0xFFFF, spacing=words[1] & 0xFFFF,
                               offset=offset,
                               enable=(bool(words[2] >> 8 & 1), bool(words[2] >> 9 & 1)),
                               coherent=(words[3] & 0xFF) + 1,
                               incoherent=(words[3] >> 8 & 0x3FF) + 1)
            return
        self.event("replica")
        code = packet["code"]
        if self.idle[code] is not None:
            raise AssertionError("replica written over a valid bank")
        if packet["number"] >= self.next_slot:
            self.idle[code] = dict(number=packet["number"], words=packet["words"],
                                   index=packet["index"])

    def check_margins(self):
        t0 = np.array(self.t0_cycles, dtype=np.int64)
        if t0.size == 0:
            return

        # A configuration packet or a replica completing at T0 or one cycle
        # before it has a defined outcome (the interface document, Where
        # requests meet), so it and its header may come that close. So may the
        # header right after such a replica, which its bank no longer holds
        # back. Nothing else may.
        starts = set(int(cycle) for cycle in t0)
        meetings = set()
        for time, kind, number in self.events:
            if kind in ("config", "replica") and any(time + ahead in starts for ahead in MEETING_CYCLES):
                meetings.update({(number, "header"), (number, kind)})
                if kind == "replica":
                    meetings.add((number + 1, "header"))
        for time, kind, number in self.events:
            if (number, kind) in meetings:
                continue
            distance = np.abs(t0 - time).min()
            if distance <= MARGIN_CYCLES:
                raise CaseRefused("%s at cycle %d is %d cycles from a T0" % (kind, time, distance))


# Window arithmetic and frames

def frame_header(number, record, counters):
    """Header words of a frame from the record of its last window."""
    enable_a, enable_b = record.enable
    return [
        (0xA << 28) | (number & 0xFFF) << 16 | (record.slot & 0xFFFF),
        (counters[0] & 0xFF) << 24 | (counters[1] & 0xFF) << 16
        | (counters[2] & 0xFF) << 8 | (counters[3] & 0xFF),
        (record.offset & 0xFF) << 24 | (record.coherent - 1) << 16
        | (record.incoherent - 1) << 6 | int(enable_a) << 5 | int(enable_b) << 4
        | int(record.mixed) << 3 | LAYOUT_REVISION,
    ]


def run_windows(windows, samples, points=256):
    """Correlate, zoom and dump every window; return the frames in order."""
    samples = as_int(samples)
    lags = lag_count(points)
    shape = (lags, 16)
    accumulators = [(np.zeros(shape, np.int64), np.zeros(shape, np.int64)) for _ in range(2)]
    power_map = np.zeros(shape + (2,), dtype=np.int64)
    frames = []
    previous = None

    for window in windows:
        record = window.record

        # dump of the previous block
        if record.first_of_block() and previous is not None and any(previous.enable):
            for code in range(2):
                value = power(*accumulators[code]) if previous.enable[code] else 0
                if previous.block == 0:
                    power_map[..., code] = value
                else:
                    power_map[..., code] = map_add(power_map[..., code], value)
            if previous.last_of_frame():
                words = frame_header(len(frames), previous, window.counters)
                words += [int(v) for v in power_map.reshape(-1)]
                frames.append(words)

        # correlation and zoom
        if any(record.enable):
            spectrum = forward_spectrum(samples[window.start:window.start + points], points)
            phasors = zoom_phasors(record.window, record.centre, record.spacing)
        for code in range(2):
            if not record.enable[code]:
                continue
            if window.replicas[code] is None:
                products = (np.zeros(shape, np.int64), np.zeros(shape, np.int64))
            else:
                replica = unpack_replica(window.replicas[code][1])
                products = zoom_products(correlate_lags(spectrum, replica, points), phasors)
            if record.first_of_block():
                accumulators[code] = products
            else:
                accumulators[code] = (accumulators[code][0] + products[0],
                                      accumulators[code][1] + products[1])
            for part in accumulators[code]:
                if part.min() < -(1 << 23) or part.max() >= 1 << 23:
                    raise AssertionError("accumulator beyond 24 bits")
        previous = record
    return frames


class Result:
    def __init__(self, frames, scheduler):
        self.frames = frames
        self.windows = scheduler.windows
        self.packets = scheduler.packets
        self.counters = tuple(scheduler.counters)


def simulate(samples, packets, points=256, sample_base=0):
    """Expected frames of one life of the block.

    `samples` are the samples the block accepts (sample 0 first) and
    `packets` the packet-file entries sent to it, with sample markers
    numbered from `sample_base`.
    """
    schedules = []
    for release_delay, ready_delay in ((1, 1), (MARGIN_CYCLES, 10)):
        scheduler = Scheduler(points, len(samples), sample_base, release_delay, ready_delay)
        scheduler.feed(packets)
        scheduler.finish()
        scheduler.check_margins()
        schedules.append(scheduler)
    if [w.key() for w in schedules[0].windows] != [w.key() for w in schedules[1].windows]:
        raise CaseRefused("outcome depends on the release or reset delay")
    frames = run_windows(schedules[0].windows, samples, points)
    return Result(frames, schedules[0])
