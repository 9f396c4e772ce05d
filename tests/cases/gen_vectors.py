#!/usr/bin/env python3
"""Top-level testbench vectors from the reference model.

    python3 tests/cases/gen_vectors.py            # write common.hex and one file per run
    python3 tests/cases/gen_vectors.py --check    # fail if a written file differs
"""

import math
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import ttd_model as tm  # noqa: E402

OUT = ROOT / "tests" / "cases"
MASK64 = (1 << 64) - 1
HASH_PRIME = 0x100000001B3

# a file is 64-bit words in sections, each led by {8'hC5, type, arg[15:0], length[31:0]}
SECTION_PARAMS = 0x01
SECTION_OPS = 0x02
SECTION_EPOCH = 0x03
SECTION_EXPECT = 0x04
SECTION_CAND = 0x05
SECTION_WORDS = 0x06
SECTION_BEAM = 0x10
SECTION_COEF = 0x11
SECTION_ALIGN = 0x12
SECTION_END = 0xFF

# op kinds, three words each: {kind, arg}, {addr, data}, {mask, extra}
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_WAIT_Q = 3
OP_EPOCH_START = 4
OP_EPOCH_END = 5
OP_WAIT_APPLIED = 6
OP_CALL = 7
OP_BURST = 8

# expected output codes: {2'b00, dont_care, valid, dac_data[47:0]}, or {2'b01, distance, count} to copy
# count samples from distance back
CODE_LITERAL = 0
CODE_REPEAT = 1

# parameter slots
P_TAPS = 0
P_EPOCHS = 1
P_LOOP_LANE = 2
P_OBS_SOURCE = 3
P_PATH_COS = 4
P_PATH_SIN = 5
P_LOOP_DELAY = 6
P_OBS_CTRL = 8
P_OBS_TOL = 9
P_POS_TOL = 10
P_RESIDUAL = 11
P_CLOCK_START = 12
P_OBS_GAP = 13
P_COUNT = 16

OBS_LOOPBACK = 1
OBS_PATTERN = 2

PERIOD_WORDS = 48
LEAD_WORDS = 16
WINDOW = 48

REG_STATUS = 0x0004
REG_UPDATE = 0x0008


def lane_delay(lane):
    return 0x100 + 0x10 * lane


def lane_coef(lane):
    return 0x104 + 0x10 * lane


def lane_ctrl(lane):
    return 0x108 + 0x10 * lane


def farrow_taps():
    text = (ROOT / "rtl" / "ttd_pkg.sv").read_text()
    match = re.search(r"FARROW_TAPS\s*=\s*(\d+)", text)
    return int(match.group(1))


TAPS = farrow_taps()


def trim(gain, degrees):
    angle = math.radians(degrees)
    return (int(round(16384 * gain * math.cos(angle))), int(round(16384 * gain * math.sin(angle))))


def config(delay, frac, coef=(16384, 0), enable=1):
    return tm.Config(delay, frac, coef[0], coef[1], enable)


DISABLED = tm.Config(0, 0, 16384, 0, 0)


def beam_table(seed=7):
    """One period of an OFDM-like symbol: 16-QAM on the bins within 0.7 of Nyquist."""
    length = 4 * PERIOD_WORDS
    rng = np.random.default_rng(seed)
    bins = np.fft.fftfreq(length) * length
    used = (np.abs(bins) <= 0.7 * length / 2) & (bins != 0)
    spectrum = np.zeros(length, complex)
    count = int(used.sum())
    spectrum[used] = rng.choice([-3, -1, 1, 3], count) + 1j * rng.choice([-3, -1, 1, 3], count)
    signal = np.fft.ifft(spectrum)
    signal *= 0.2 * 32767 / np.sqrt(np.mean(np.abs(signal) ** 2))
    samples = np.stack([np.round(signal.real), np.round(signal.imag)], 1).astype(np.int64)
    samples = np.clip(samples, -32768, 32767)
    return samples.reshape(PERIOD_WORDS, 4, 2)


TABLE = beam_table()


def rounding_words(cfg, words, amplitude=6000, seed=11):
    """Beam words that put, sample by sample, one sub-filter sum of a lane at or just above a rounding half.

    The lane runs at cfg with an even delay after zeros. Each sample is chosen so that the sum of the
    sub-filter and part with the fewest such samples so far lies 0 to 3 above a half of the rounding
    to 12 bits, and a result one lower would change the lane's even output.
    """
    if cfg.delay % 2:
        raise SystemExit("rounding words need an even delay")
    h = np.array(tm.farrow_coefficients(TAPS), np.int64)
    rng = np.random.default_rng(seed)
    values = np.arange(-amplitude, amplitude + 1)
    samples = np.zeros((4 * words + TAPS - 1, 2), np.int64)
    counts = {(l, part): 0 for l in range(4) for part in range(2)}

    def even_output(c):
        z = tm.gain(tm.horner(c, np.full(c.shape[1], cfg.frac)), cfg.coef_i, cfg.coef_q)
        return tm.sat(tm.rnd(32768 * z, 19), 12)

    for n in range(4 * words):
        rest = h[:, 1:] @ samples[n:n + TAPS - 1][::-1]
        pick = rng.integers(-amplitude, amplitude + 1, 2)
        for l, part in sorted(counts, key=counts.get):
            total = h[l, 0] * values + rest[l, part]
            near = values[(total % 4096 >= 2048) & (total % 4096 < 2052)]
            if len(near) == 0:
                continue
            trial = np.zeros((256 * len(near), 2), np.int64)
            trial[:, part] = np.repeat(near, 256)
            trial[:, 1 - part] = rng.integers(-amplitude, amplitude + 1, len(trial))
            c = tm.rnd(h[:, 0][:, None, None] * trial[None] + rest[:, None, :], 12)
            before = even_output(c)
            c[l, :, part] -= 1
            shown = np.flatnonzero((even_output(c) != before).any(axis=1))
            if len(shown):
                pick = trial[shown[rng.integers(len(shown))]]
                counts[(l, part)] += 1
                break
        samples[n + TAPS - 1] = pick
    if min(counts.values()) < 8:
        raise SystemExit("rounding words: too few samples at a rounding half %s" % counts)
    return samples[TAPS - 1:].reshape(words, 4, 2)


def header(kind, arg, length):
    return (0xC5 << 56) | (kind << 48) | ((arg & 0xFFFF) << 32) | length


def signed64(value):
    return int(value) & MASK64


def pack_sample(sample):
    return (int(sample[0]) & 0xFFFF) | ((int(sample[1]) & 0xFFFF) << 16)


def dac_value(dac, valid, m):
    return (int(bool(valid[m])) << 48) | tm.pack_dac(dac[m])


def stream_hash(values):
    state = 0
    for value in values:
        state = ((state * HASH_PRIME) & MASK64) ^ value
    return state


def compress(values, distances=(1, 4 * PERIOD_WORDS, 8 * PERIOD_WORDS)):
    """Literal and repeat codes; a repeat copies count values from distance back."""
    values = list(values)
    codes = []
    m = 0
    while m < len(values):
        best_length, best_distance = 0, 0
        for distance in distances:
            if m < distance:
                continue
            length = 0
            while m + length < len(values) and values[m + length] == values[m + length - distance]:
                length += 1
            if length > best_length:
                best_length, best_distance = length, distance
        if best_length >= 4:
            codes.append((CODE_REPEAT << 62) | (best_distance << 32) | best_length)
            m += best_length
        else:
            codes.append((CODE_LITERAL << 62) | values[m])
            m += 1
    return codes


class Epoch:
    def __init__(self, index, length, segments, configs):
        self.index = index
        self.length = length
        self.segments = segments
        self.initial = list(configs)
        self.fixed = {lane: {} for lane in range(8)}
        self.events = []
        self.own_first = 0
        self.own_words = np.zeros((0, 4, 2), np.int64)

    def beam(self, words=None):
        count = self.length if words is None else words
        beam = TABLE[np.arange(count) % PERIOD_WORDS]
        own_end = min(count, self.own_first + len(self.own_words))
        if own_end > self.own_first:
            beam[self.own_first:own_end] = self.own_words[:own_end - self.own_first]
        valid = np.zeros(count, bool)
        for first, last in self.segments:
            valid[first:min(last, count)] = True
        return beam, valid

    def run(self, lane, updates, words=None):
        """One lane's output from the epoch's word 0 on, the initial configuration applied long before."""
        beam, valid = self.beam(words)
        beam = np.concatenate([np.zeros((LEAD_WORDS, 4, 2), np.int64), beam])
        valid = np.concatenate([np.zeros(LEAD_WORDS, bool), valid])
        schedule = {0: self.initial[lane]}
        schedule.update({t + 2 * LEAD_WORDS: cfg for t, cfg in updates.items()})
        dac, dac_valid = tm.transmit(beam, valid, schedule, TAPS)
        return [dac_value(dac, dac_valid, m) for m in range(4 * LEAD_WORDS, len(dac))]


class Builder:
    def __init__(self, name):
        self.name = name
        self.params = [0] * P_COUNT
        self.params[P_TAPS] = TAPS
        self.params[P_LOOP_LANE] = 0xFF
        self.params[P_OBS_CTRL] = 0x0A010000
        self.ops = []
        self.epochs = []
        self.event_count = 0

    def op(self, kind, arg=0, addr=0, data=0, mask=0, extra=0):
        self.ops.append((kind, arg & 0xFFFFFFFF, addr, data & 0xFFFFFFFF, mask, extra))

    def write(self, addr, data):
        self.op(OP_WRITE, 0, addr, data)

    def read(self, addr, data, mask=0xFFFFFFFF):
        self.op(OP_READ, 0, addr, data, mask)

    def burst(self, transfers):
        """Back-to-back writes on consecutive cycles, then their reads if any."""
        self.op(OP_BURST, len(transfers))
        for addr, data in transfers:
            self.op(OP_WRITE, 0, addr, data)

    def program(self, lane, cfg):
        self.write(lane_delay(lane), cfg.delay | (cfg.frac << 16))
        self.write(lane_coef(lane), (cfg.coef_i & 0xFFFF) | ((cfg.coef_q & 0xFFFF) << 16))
        self.write(lane_ctrl(lane), cfg.enable)

    def program_burst(self, lanes):
        transfers = []
        for lane, cfg in lanes.items():
            transfers += [(lane_delay(lane), cfg.delay | (cfg.frac << 16)),
                          (lane_coef(lane), (cfg.coef_i & 0xFFFF) | ((cfg.coef_q & 0xFFFF) << 16)),
                          (lane_ctrl(lane), cfg.enable)]
        self.burst(transfers)

    def program_all(self, configs):
        for lane, cfg in enumerate(configs):
            self.program(lane, cfg)
        self.write(REG_UPDATE, 0xFF)
        self.op(OP_WAIT_APPLIED)

    def epoch(self, length, segments, configs):
        epoch = Epoch(len(self.epochs), length, segments, configs)
        self.epochs.append(epoch)
        return epoch

    def start(self, epoch):
        self.op(OP_EPOCH_START, epoch.index)

    def end(self):
        self.op(OP_EPOCH_END)

    def wait_q(self, q):
        self.op(OP_WAIT_Q, q)

    def call(self, number):
        self.op(OP_CALL, number)

    def quiet_update(self, epoch, q_first, q_last, lanes):
        """An update applied while every lane holds zeros: any cycle in the gap gives the same output."""
        for lane, cfg in lanes.items():
            early = epoch.run(lane, {**epoch.fixed[lane], 2 * q_first: cfg})
            late = epoch.run(lane, {**epoch.fixed[lane], 2 * q_last - 1: cfg})
            if early != late:
                raise SystemExit("%s: lane %d update is not in a quiet gap" % (self.name, lane))
            epoch.fixed[lane][2 * q_first] = cfg

    def event(self, epoch, q, lanes, first=-4, count=WINDOW):
        """An update applied at an unknown word boundary t in [2q+first, 2q+first+count)."""
        number = self.event_count
        self.event_count += 1
        for lane, cfg in lanes.items():
            epoch.events.append((number, lane, q, cfg, first, count))
        return number

    def write_file(self, check):
        words = []
        words.append(header(SECTION_PARAMS, 0, len(self.params)))
        words += [signed64(p) for p in self.params]
        ops = []
        for kind, arg, addr, data, mask, extra in self.ops + [(OP_END, 0, 0, 0, 0, 0)]:
            ops += [(kind << 56) | arg, (addr << 32) | data, (mask << 32) | extra]
        words.append(header(SECTION_OPS, 0, len(ops)))
        words += ops
        for epoch in self.epochs:
            words += epoch_sections(self.name, epoch)
        words.append(header(SECTION_END, 0, 0))
        return emit(OUT / (self.name + ".hex"), words, check)


def epoch_sections(name, epoch):
    words = []
    segments = [(first << 32) | last for first, last in epoch.segments]
    samples = 4 * epoch.length
    body = [(epoch.length << 32) | samples, len(segments)] + segments
    words.append(header(SECTION_EPOCH, epoch.index, len(body)))
    words += body
    if len(epoch.own_words):
        body = [epoch.own_first]
        for entry in epoch.own_words:
            body += [pack_sample(entry[0]) | (pack_sample(entry[1]) << 32),
                     pack_sample(entry[2]) | (pack_sample(entry[3]) << 32)]
        words.append(header(SECTION_WORDS, epoch.index, len(body)))
        words += body

    for lane in range(8):
        events = sorted([e for e in epoch.events if e[1] == lane], key=lambda e: e[2])
        canonical = dict(epoch.fixed[lane])
        base = None
        records = []
        for position, (number, _, q, cfg, first, count) in enumerate(events):
            starts = [2 * q + first + c for c in range(count)]
            earlier = dict(canonical)
            canonical[starts[0]] = cfg
            tau = 16 + TAPS + 2
            window_low = 2 * starts[0]
            window_high = 2 * starts[-1] + tau
            words_needed = window_high // 2 + 4
            old = epoch.run(lane, earlier, words_needed)
            new = epoch.run(lane, canonical, words_needed)
            candidates = []
            for start in starts:
                stream = epoch.run(lane, {**earlier, start: cfg}, words_needed)
                begin = 2 * start
                if stream[:begin] != old[:begin] or stream[begin + tau:window_high] != new[begin + tau:window_high]:
                    raise SystemExit("%s: lane %d event %d does not settle in %d samples" % (name, lane, number, tau))
                candidates.append((begin, stream_hash(stream[begin:begin + tau])))
            records.append((number, window_low, window_high, tau, old, new, candidates))
            if position + 1 < len(events) and 2 * (2 * events[position + 1][2] + events[position + 1][4]) < window_high + 8:
                raise SystemExit("%s: lane %d events overlap" % (name, lane))

        full = epoch.run(lane, canonical)
        base = list(full)
        for number, low, high, tau, old, new, candidates in records:
            base[low:high] = old[low:high]
        settle = base[-1]
        if settle != 0:
            raise SystemExit("%s: epoch %d lane %d does not settle to zero" % (name, epoch.index, lane))
        codes = compress(base)
        words.append(header(SECTION_EXPECT, (epoch.index << 8) | lane, len(codes)))
        words += codes

        for number, low, high, tau, old, new, candidates in records:
            body = [(low << 32) | high, (len(candidates) << 48) | (tau << 32) | number]
            body += new[low:high]
            for begin, value in candidates:
                body += [begin, value]
            words.append(header(SECTION_CAND, (epoch.index << 8) | lane, len(body)))
            words += body
    return words


def emit(path, words, check):
    text = "// generated by tests/cases/gen_vectors.py from the reference model, do not edit\n"
    text += "".join("%x\n" % (w & MASK64) for w in words)
    if check:
        if not path.exists() or path.read_text() != text:
            print("%s is out of date" % path.relative_to(ROOT))
            return False
        return True
    path.write_text(text)
    return True


# observation loop, as the bench models it

LOOP_GAIN = 0.9
LOOP_PHASE = 45.0
LOOP_DELAY = 40
STEP_SHIFT = 23
PASSES = 6
OBS_TOL = 16


def path_coefficients(gain=LOOP_GAIN, degrees=LOOP_PHASE):
    scale = 16 * gain * 1024
    angle = math.radians(degrees)
    return int(round(scale * math.cos(angle))), int(round(scale * math.sin(angle)))


def loop_samples(even, cos, sin):
    fi = tm.sat(tm.rnd(even[:, 0] * cos - even[:, 1] * sin, 10), 16)
    fq = tm.sat(tm.rnd(even[:, 0] * sin + even[:, 1] * cos, 10), 16)
    return np.stack([fi, fq], 1)


def obs_ctrl(lane, align, passes=PASSES, step=STEP_SHIFT):
    return lane | (int(align) << 8) | (passes << 16) | (step << 24)


def loop_windows(cfg, start, residual, cos, sin, words=700):
    beam = TABLE[np.arange(words) % PERIOD_WORDS]
    valid = np.ones(words, bool)
    schedule = {0: cfg}
    dac, _ = tm.transmit(beam, valid, schedule, TAPS)
    fb_all = loop_samples(dac[:, 0, :], cos, sin)
    rd, _, _ = tm.delay_buffer(*tm.beam_in(beam, valid), schedule)
    ref = rd[start:start + 256].reshape(-1, 2)
    s_r = 2 * (start - cfg.delay // 2)
    m_f = s_r + 8 + TAPS // 2 - 1 + cfg.delay - residual
    fb = fb_all[m_f:m_f + 512]
    true = 1024 * (s_r - m_f + 8 + TAPS // 2 - 1 + cfg.delay) + cfg.frac
    return ref, fb, true


def position_tolerance(cfg):
    """Worst |P - P_true| of the model over fractions and every third window phase, doubled."""
    cos, sin = path_coefficients()
    worst = 0
    for frac in (0, 100, 300, 512, 700, 1000):
        for start in range(300, 300 + 2 * PERIOD_WORDS, 3):
            residual = 5 + start % 20
            ref, fb, true = loop_windows(cfg._replace(frac=frac), start, residual, cos, sin)
            _, lag, peak = tm.correlate(ref, fb)
            result = tm.align(ref, fb, lag, peak, PASSES, STEP_SHIFT, OBS_TOL, TAPS)
            worst = max(worst, abs(result.position - true))
    return max(16, 2 * worst)


def common_file(check):
    words = []
    body = []
    for entry in TABLE:
        lo = pack_sample(entry[0]) | (pack_sample(entry[1]) << 32)
        hi = pack_sample(entry[2]) | (pack_sample(entry[3]) << 32)
        body += [lo, hi]
    words.append(header(SECTION_BEAM, PERIOD_WORDS, len(body)))
    words += body

    h = tm.farrow_coefficients(TAPS)
    r = tm.differentiator_coefficients()
    body = [signed64(h[l][k]) for l in range(4) for k in range(TAPS)] + [signed64(v) for v in r]
    words.append(header(SECTION_COEF, TAPS, len(body)))
    words += body

    # aligner cases: the bench's own correlator and aligner must agree with the model on them
    cos, sin = path_coefficients()
    cases = [
        (config(37, 300, trim(1.0, 120)), 301, 11, PASSES, STEP_SHIFT, OBS_TOL, cos, sin),
        (config(20, 900, trim(0.7, -60)), 280, 22, 2, 21, 0, cos, sin),
        (config(5, 0, trim(1.0, 0)), 250, 3, 15, 31, 4095, -cos, sin),
    ]
    for cfg, start, residual, passes, step, tol, c, s in cases:
        ref, fb, _ = loop_windows(cfg, start, residual, c, s)
        _, lag, peak = tm.correlate(ref, fb)
        result = tm.align(ref, fb, lag, peak, passes, step, tol, TAPS)
        window_hash = stream_hash([pack_sample(v) for v in result.window])
        body = [passes, step, tol, lag, signed64(peak[0]), signed64(peak[1]), signed64(result.position),
                int(result.converged), result.shift, window_hash]
        body += [pack_sample(ref[2 * j]) | (pack_sample(ref[2 * j + 1]) << 32) for j in range(256)]
        body += [pack_sample(fb[2 * j]) | (pack_sample(fb[2 * j + 1]) << 32) for j in range(256)]
        words.append(header(SECTION_ALIGN, 0, len(body)))
        words += body
    words.append(header(SECTION_END, 0, 0))
    return emit(OUT / "common.hex", words, check)


# runs

WORKLOAD_CONFIGS = [
    config(3, 100, trim(1.0, 0)),
    config(17, 900, trim(0.9, 30)),
    config(30, 512, trim(0.8, -45)),
    config(45, 0, trim(1.0, 90)),
    config(64, 1023, trim(0.7, 135)),
    config(90, 333, trim(0.95, 180)),
    config(111, 700, trim(0.6, -120)),
    config(127, 64, trim(0.85, 60)),
]


def workload():
    b = Builder("workload")
    b.params[P_LOOP_LANE] = 0
    b.params[P_OBS_SOURCE] = OBS_LOOPBACK
    b.params[P_PATH_COS], b.params[P_PATH_SIN] = path_coefficients()
    b.params[P_LOOP_DELAY] = LOOP_DELAY
    b.params[P_OBS_CTRL] = obs_ctrl(0, True)
    b.params[P_OBS_TOL] = OBS_TOL
    b.params[P_POS_TOL] = position_tolerance(WORKLOAD_CONFIGS[0])
    b.params[P_RESIDUAL] = 10
    epoch = b.epoch(6400, [(0, 6340)], WORKLOAD_CONFIGS)
    b.program_all(WORKLOAD_CONFIGS)
    b.start(epoch)
    b.wait_q(150)
    b.call(1)
    b.end()
    b.call(2)
    return b


DELAY_COMBINATIONS = [(d, f) for f in (0, 1, 512, 1023) for d in (0, 1, 63, 64, 126, 127)]
DELAY_COEFS = [(16384, 0), (-16384, 0), (0, 16384), (11585, 11585),
               (-32768, -32768), (23170, -23170), (8192, 0), (-11585, 11585)]


def delays():
    b = Builder("delays")
    rounds = []
    for r in range(3):
        picks = [DELAY_COMBINATIONS[(8 * r + 5 * lane) % 24] for lane in range(8)]
        rounds.append([config(d, f, DELAY_COEFS[(lane + r + 4) % 8]) for lane, (d, f) in enumerate(picks)])
    used = sorted({(c.delay, c.frac) for cfgs in rounds for c in cfgs})
    if len(used) != 24:
        raise SystemExit("delays: combinations missing")
    burst = 24
    period = 110
    segments = [(r * period, r * period + burst) for r in range(3)]
    epoch = b.epoch(3 * period + 60, segments, rounds[0])
    epoch.own_words = rounding_words(rounds[0][0], burst)
    b.program_all(rounds[0])
    b.start(epoch)
    for r in (1, 2):
        burst_end = (r - 1) * period + burst
        quiet_first = burst_end + 44
        next_start = r * period
        b.wait_q(burst_end - 20)
        b.program_burst(dict(enumerate(rounds[r])))
        b.wait_q(quiet_first)
        b.write(REG_UPDATE, 0xFF)
        b.quiet_update(epoch, quiet_first, next_start, dict(enumerate(rounds[r])))
    b.end()
    return b


STEP_BEFORE = [
    config(5, 1023, trim(1.0, 0)),
    config(6, 0, trim(1.0, 0)),
    config(63, 1023, trim(0.9, 45)),
    config(126, 512, trim(1.0, -90)),
    config(0, 1023, trim(1.0, 0)),
    config(127, 0, trim(1.0, 45)),
    config(64, 0, trim(0.8, 10)),
    config(20, 500, trim(1.0, 170)),
]
STEP_AFTER = [
    config(6, 0, trim(1.0, 0)),
    config(5, 1023, trim(1.0, 0)),
    config(64, 0, trim(0.9, 45)),
    config(127, 512, trim(1.0, -90)),
    config(1, 0, trim(1.0, 90)),
    config(126, 1023, trim(1.0, -45)),
    config(63, 1023, trim(0.8, 190)),
    config(100, 10, trim(1.0, 170)),
]


def steps():
    b = Builder("steps")
    epoch = b.epoch(600, [(0, 400), (440, 520)], STEP_BEFORE)
    b.program_all(STEP_BEFORE)
    b.start(epoch)
    b.wait_q(60)
    for lane in range(4):
        b.program(lane, STEP_AFTER[lane])
    b.wait_q(120)
    b.write(REG_UPDATE, 0x0F)
    b.event(epoch, 120, {lane: STEP_AFTER[lane] for lane in range(4)})
    b.wait_q(200)
    for lane in range(4, 8):
        b.program(lane, STEP_AFTER[lane])
    b.wait_q(260)
    b.write(REG_UPDATE, 0xF0)
    b.event(epoch, 260, {lane: STEP_AFTER[lane] for lane in range(4, 8)})
    b.end()
    return b


UPDATE_CONFIGS = [
    config(10, 200, trim(1.0, 0)),
    config(33, 800, trim(0.9, 90)),
    config(70, 50, trim(0.8, -30)),
    config(3, 3, trim(0.7, 200)),
    config(90, 1000, trim(1.0, 15)),
    config(12, 300, trim(1.0, 0)),
    config(0, 700, trim(0.5, 90)),
    config(127, 127, trim(1.0, -150)),
]

UPDATE_ALL = [
    config(15, 600, trim(0.9, -30)),
    config(30, 0, trim(1.0, 45)),
    config(71, 900, trim(0.8, 60)),
    config(6, 250, trim(1.0, -90)),
    config(89, 10, trim(0.6, 15)),
    config(12, 512, trim(0.9, 120)),
    config(1, 1023, trim(1.0, 0)),
    config(100, 77, trim(0.7, -150)),
]


def updates():
    b = Builder("updates")
    b.params[P_LOOP_LANE] = 5
    b.params[P_OBS_SOURCE] = OBS_LOOPBACK
    b.params[P_PATH_COS], b.params[P_PATH_SIN] = path_coefficients()
    b.params[P_LOOP_DELAY] = LOOP_DELAY
    b.params[P_OBS_CTRL] = obs_ctrl(5, False)
    b.params[P_RESIDUAL] = 10
    epoch = b.epoch(6000, [(0, 5940)], UPDATE_CONFIGS)
    first = {0: config(11, 100, trim(1.0, 30)), 1: config(34, 10, trim(0.9, 60)), 2: config(69, 1020, trim(0.8, 0))}
    later = {0: config(12, 900, trim(1.0, 30)), 1: config(31, 400, trim(0.9, 60)), 2: config(72, 0, trim(0.8, 0))}
    b.program_all(UPDATE_CONFIGS)
    b.start(epoch)

    # a capture starts before the fifo has filled and runs on while the updates are made
    b.wait_q(30)
    b.call(1)

    # three updates back to back, with shadow writes between and after them
    b.wait_q(200)
    for lane in (0, 1, 2):
        b.program(lane, first[lane])
    b.wait_q(260)
    b.burst([(REG_UPDATE, 0x01),
             (lane_delay(0), later[0].delay | (later[0].frac << 16)),
             (REG_UPDATE, 0x02),
             (REG_UPDATE, 0x04),
             (lane_delay(1), later[1].delay | (later[1].frac << 16)),
             (lane_delay(2), later[2].delay | (later[2].frac << 16))])
    b.read(REG_STATUS, 0x4, 0x4)
    a = b.event(epoch, 260, {0: first[0]})
    held = b.event(epoch, 260, {1: first[1], 2: first[2]}, count=WINDOW + 32)
    b.op(OP_WAIT_APPLIED)

    # the later shadow values reach the lanes with the next update
    b.wait_q(420)
    b.write(REG_UPDATE, 0x07)
    b.event(epoch, 420, {lane: config(later[lane].delay, later[lane].frac, (first[lane].coef_i, first[lane].coef_q))
                         for lane in (0, 1, 2)})
    b.op(OP_WAIT_APPLIED)

    # one update of every lane; lane 5 keeps its delay, because the later captures read it
    b.wait_q(460)
    b.program_burst(dict(enumerate(UPDATE_ALL)))
    b.wait_q(500)
    b.write(REG_UPDATE, 0xFF)
    b.event(epoch, 500, dict(enumerate(UPDATE_ALL)))
    b.op(OP_WAIT_APPLIED)

    # the first capture's result, then a capture with the fifo long full
    b.wait_q(600)
    b.call(2 | (a << 8) | (held << 16))
    b.end()
    return b


RESET_BEFORE = [
    config(2, 0, trim(1.0, 0)),
    config(100, 400, trim(1.0, 60)),
    config(127, 1023, trim(0.9, -20)),
    config(0, 512, trim(1.0, 180)),
    config(50, 50, trim(0.8, 90)),
    config(77, 777, trim(1.0, 0)),
    config(13, 0, trim(0.7, 45)),
    config(64, 256, trim(1.0, -90)),
]
RESET_AFTER = [
    config(41, 41, trim(1.0, 30)),
    config(1, 1000, trim(0.6, 0)),
    config(126, 0, trim(1.0, 0)),
    config(99, 99, trim(1.0, 99)),
] + RESET_BEFORE[4:]


def resets_dac():
    b = Builder("resets_dac")
    b.params[P_OBS_SOURCE] = OBS_PATTERN
    b.params[P_OBS_CTRL] = obs_ctrl(1, False)
    b.params[P_RESIDUAL] = 0
    before = b.epoch(400, [(0, 340)], RESET_BEFORE)
    after = b.epoch(300, [(0, 240)], [tm.ZERO_CONFIG] * 8)
    b.program_all(RESET_BEFORE)
    b.start(before)
    b.wait_q(150)
    b.call(1)
    b.wait_q(200)
    b.call(2)
    for lane in range(4):
        b.program(lane, RESET_AFTER[lane])
    b.write(REG_UPDATE, 0x0F)
    b.call(3)

    # the beam resumes as beam_in leaves reset, ahead of the shadow values applied after the release
    b.start(after)
    b.event(after, 0, dict(enumerate(RESET_AFTER)), first=0, count=WINDOW)
    b.call(4)
    b.op(OP_WAIT_APPLIED)
    b.end()
    return b


def resets_obs():
    b = Builder("resets_obs")
    configs = [DISABLED, config(40, 600, trim(1.0, 0))] + [DISABLED] * 4 + [config(99, 10, trim(0.9, 77)), DISABLED]
    b.params[P_OBS_SOURCE] = OBS_PATTERN
    b.params[P_OBS_GAP] = 11
    b.params[P_OBS_CTRL] = obs_ctrl(6, False)
    b.params[P_RESIDUAL] = 0
    epoch = b.epoch(9000, [(0, 8940)], configs)
    b.program_all(configs)
    b.start(epoch)
    b.wait_q(100)
    b.call(1)
    b.wait_q(400)
    b.call(2)
    b.call(3)
    b.end()
    return b


def resets_other():
    b = Builder("resets_other")
    configs = [config(9, 900, trim(1.0, 0))] + [DISABLED] * 4 + [config(55, 5, trim(1.0, -45)), DISABLED, config(120, 512, trim(0.8, 0))]
    b.params[P_OBS_SOURCE] = OBS_PATTERN
    b.params[P_OBS_CTRL] = 0x0A010000
    b.params[P_RESIDUAL] = 0
    epoch = b.epoch(3400, [(0, 3340)], configs)
    b.program_all(configs)
    b.start(epoch)
    b.wait_q(60)
    b.call(1)
    b.wait_q(260)
    b.call(2)
    b.wait_q(480)
    b.write(REG_UPDATE, 0x40)
    b.event(epoch, 480, {6: config(21, 210, trim(1.0, 0))})
    b.op(OP_WAIT_APPLIED)
    b.call(3)
    b.end()
    return b


def clock_stop():
    b = Builder("clock_stop")
    configs = [config(7, 77, trim(1.0, 0)), DISABLED, config(60, 600, trim(0.9, 100)), DISABLED,
               config(30, 300, trim(1.0, 0)), DISABLED, DISABLED, config(125, 1, trim(1.0, -10))]
    b.params[P_OBS_SOURCE] = OBS_PATTERN
    b.params[P_CLOCK_START] = 1
    b.params[P_RESIDUAL] = 0
    epoch = b.epoch(3400, [(0, 3340)], configs)
    b.call(1)
    for lane, cfg in enumerate(configs):
        b.program(lane, cfg)
    b.write(REG_UPDATE, 0xFF)
    b.call(2)
    b.op(OP_WAIT_APPLIED)
    b.start(epoch)
    b.wait_q(60)
    b.call(3)
    b.wait_q(150)
    b.call(4)
    stopped = config(31, 1000, trim(0.5, 45))
    b.program(4, stopped)
    b.write(REG_UPDATE, 0x10)
    b.call(5)
    b.event(epoch, 150, {4: stopped}, first=-4, count=WINDOW + 16)
    b.op(OP_WAIT_APPLIED)
    b.wait_q(300)
    b.call(6)
    b.end()
    return b


OBSERVE_CONFIGS = [DISABLED, DISABLED, config(37, 300, trim(1.0, 120)), DISABLED,
                   DISABLED, config(80, 0, trim(0.5, 0)), DISABLED, DISABLED]


def observe():
    b = Builder("observe")
    b.params[P_LOOP_LANE] = 2
    b.params[P_OBS_SOURCE] = OBS_LOOPBACK
    b.params[P_PATH_COS], b.params[P_PATH_SIN] = path_coefficients()
    b.params[P_LOOP_DELAY] = LOOP_DELAY
    b.params[P_OBS_CTRL] = obs_ctrl(2, True)
    b.params[P_OBS_TOL] = OBS_TOL
    b.params[P_POS_TOL] = position_tolerance(OBSERVE_CONFIGS[2])
    b.params[P_RESIDUAL] = 12
    epoch = b.epoch(1800, [(0, 1740)], OBSERVE_CONFIGS)
    b.program_all(OBSERVE_CONFIGS)
    b.start(epoch)
    b.wait_q(120)
    b.call(1)
    b.end()
    return b


RUNS = [workload, delays, steps, updates, resets_dac, resets_obs, resets_other, clock_stop, observe]


def main(argv):
    check = "--check" in argv
    good = common_file(check)
    for run in RUNS:
        builder = run()
        builder.params[P_EPOCHS] = len(builder.epochs)
        good = builder.write_file(check) and good
    total = sum(p.stat().st_size for p in OUT.glob("*.hex"))
    print("taps %d, %d files, %d bytes" % (TAPS, len(RUNS) + 1, total))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
