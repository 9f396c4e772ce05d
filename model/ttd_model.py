"""Bit-exact model of the Gunsaro-TTD transmit and observation paths.

Samples are numpy int64 arrays with a last axis of two (I, Q).  A delay-buffer
word is an array of shape (2, 2): two samples, the earlier first.  Every
function models the logic from its reset state and counts in its own cycles
(clk_half for words, clk_dac for samples), so pipeline latency is left to the
caller.  Coefficients come from model/coefficients.py.

Transmit path, one lane::

    import numpy as np
    import ttd_model as tm

    beam = np.zeros((100, 4, 2), np.int64)           # clk_qtr words of 4 samples
    beam[:, :, 0] = 1000
    words, valids = tm.beam_in(beam, np.ones(100, bool))
    updates = {3: tm.Config(delay=5, frac=300, coef_i=16384, coef_q=0, enable=1)}
    rd, rd_valid, rd_cfg = tm.delay_buffer(words, valids, updates)
    dac, dac_valid = tm.lane(rd, rd_valid, rd_cfg, taps=6)   # dac[m] = (w(2m), w(2m+1))

Observation path::

    corr, lag, peak = tm.correlate(ref, fb)           # 512-sample windows
    result = tm.align(ref, fb, lag, peak, passes=4, step_shift=20, tol=2, taps=6)
    result.position, result.converged, result.window

Open points of the specification are resolved as follows (and listed where
they act): a word read with its valid flag low enters the lane as zeros; an
odd-shift pair at the first word after reset takes sample 1 of an all-zero
invalid word; the aligner has converged when no value of A in the last pass
lies more than OBS_TOL from the value at the start of that pass.
"""

from collections import namedtuple
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import coefficients  # noqa: E402

Config = namedtuple("Config", "delay frac coef_i coef_q enable")
Config.__doc__ = "Lane configuration: D 0..127, F 0..1023, coefficient I and Q, enable."
ZERO_CONFIG = Config(0, 0, 0, 0, 0)

AlignResult = namedtuple("AlignResult", "position adaptive converged window history shift")
AlignResult.__doc__ = """Aligner outcome.

position   P = 1024 K + A (ALIGN_POS)
adaptive   final A
converged  convergence flag
window     feedback window after write-back (512, 2), the captured one if not converged
history    A after every block, starting with the initial 0
shift      derotation shift s
"""

WINDOW_WORDS = 256
WINDOW_SAMPLES = 512
CORR_LAGS = 32
CORR_LENGTH = 480
ALIGN_FIRST = 16
ALIGN_BLOCK = 32
ALIGN_BLOCKS = 14
A_MIN, A_MAX = -2048, 2047


def rnd(a, s):
    """Round to nearest, halves up: (a + 2^(s-1)) >>> s."""
    return (np.asarray(a, np.int64) + (1 << (s - 1))) >> s


def sat(a, width):
    """Clip to the range of a signed width-bit number."""
    return np.clip(np.asarray(a, np.int64), -(1 << (width - 1)), (1 << (width - 1)) - 1)


def farrow_coefficients(taps):
    return coefficients.farrow_int(taps)


def halfband_coefficients():
    return coefficients.halfband_int()


def differentiator_coefficients():
    return coefficients.differentiator_int()


# transmit path

def beam_in(beam, beam_valid):
    """Regroup clk_qtr beam words (Q, 4, 2) into clk_half words (2Q, 2, 2) and valids."""
    beam = np.asarray(beam, np.int64)
    words = beam.reshape(len(beam) * 2, 2, 2)
    valids = np.repeat(np.asarray(beam_valid, bool), 2)
    return words, valids


def delay_buffer(words, valids, updates, initial_delay=0):
    """One lane's view of the delay buffer, one entry per clk_half cycle.

    words, valids: the words written at wp in cycles 0, 1, ... after reset.
    updates: {cycle: Config}, the cycle whose read is the first with the new
    pointer (the word marked rd_update).
    Returns rd_data (T, 2, 2), rd_valid (T,) and rd_cfg, a list holding the
    Config on words marked rd_update and None elsewhere.

    The read in cycle t returns the word written in cycle t - floor(D/2); for
    D = 0 and 1 that is the bypassed write word.  A word never written since
    reset reads with flag 0.  A word whose flag is 0 is returned as zeros
    (invalid words are written as zeros, and the lane relies on zeros to flush
    its filters, so an unwritten SRAM word must not reach it).
    """
    words = np.asarray(words, np.int64)
    valids = np.asarray(valids, bool)
    count = len(words)
    data = np.zeros_like(words)
    flags = np.zeros(count, bool)
    configs = [None] * count
    delay = initial_delay
    for t in range(count):
        if t in updates:
            delay = updates[t].delay
            configs[t] = updates[t]
        source = t - delay // 2
        if source >= 0 and valids[source]:
            data[t] = words[source]
            flags[t] = True
    return data, flags, configs


def carried_configs(rd_cfg):
    """Configuration seen beside every word: the last rd_update's, zero before the first."""
    current = ZERO_CONFIG
    out = []
    for entry in rd_cfg:
        if entry is not None:
            current = entry
        out.append(current)
    return out


def odd_shift(rd_data, rd_valid, rd_cfg):
    """Odd shift and gearbox: returns samples (2W, 2), valid (2W,), configs (2W)."""
    rd_data = np.asarray(rd_data, np.int64)
    rd_valid = np.asarray(rd_valid, bool)
    configs = carried_configs(rd_cfg)
    count = len(rd_data)
    samples = np.zeros((2 * count, 2), np.int64)
    valid = np.zeros(2 * count, bool)
    sample_cfg = []
    previous = np.zeros((2, 2), np.int64)
    previous_valid = False
    for t in range(count):
        config = configs[t]
        if config.delay & 1:
            samples[2 * t] = previous[1]
            samples[2 * t + 1] = rd_data[t][0]
            valid[2 * t] = previous_valid
            valid[2 * t + 1] = rd_valid[t]
        else:
            samples[2 * t:2 * t + 2] = rd_data[t]
            valid[2 * t:2 * t + 2] = rd_valid[t]
        sample_cfg += [config, config]
        previous = rd_data[t]
        previous_valid = rd_valid[t]
    return samples, valid, sample_cfg


def subfilters(x, taps):
    """c_l(n) = rnd(sum_k H_l[k] x(n-k), 12) for l = 0..3, zero history: (4, n, 2)."""
    x = np.asarray(x, np.int64)
    h = farrow_coefficients(taps)
    padded = np.concatenate([np.zeros((taps - 1, 2), np.int64), x])
    out = np.zeros((4,) + x.shape, np.int64)
    for l in range(4):
        total = np.zeros(x.shape, np.int64)
        for k in range(taps):
            total += int(h[l][k]) * padded[taps - 1 - k:taps - 1 - k + len(x)]
        out[l] = rnd(total, 12)
    return out


def horner(c, frac):
    """Horner evaluation with U = F - 512 per sample, y = sat(rnd(p0, 2), 16)."""
    u = (np.asarray(frac, np.int64) - 512)[:, None]
    p = c[3]
    for l in (2, 1, 0):
        p = rnd(p * u, 10) + c[l]
    return sat(rnd(p, 2), 16)


def farrow(samples, fracs, taps):
    """Lane Farrow: output approximates x(n - (N/2 - 1) - F/1024), F carried per sample."""
    samples = np.asarray(samples, np.int64)
    fracs = np.broadcast_to(np.asarray(fracs, np.int64), (len(samples),))
    return horner(subfilters(samples, taps), fracs)


def gain(y, coef_i, coef_q):
    """Complex gain and phase trim, coefficients per sample (16384 is unity)."""
    y = np.asarray(y, np.int64)
    gi = np.broadcast_to(np.asarray(coef_i, np.int64), (len(y),))
    gq = np.broadcast_to(np.asarray(coef_q, np.int64), (len(y),))
    zi = sat(rnd(y[:, 0] * gi - y[:, 1] * gq, 14), 16)
    zq = sat(rnd(y[:, 0] * gq + y[:, 1] * gi, 14), 16)
    return np.stack([zi, zq], axis=1)


def halfband(z):
    """2x interpolator: (m, 2, 2) with [m, 0] = w(2m), [m, 1] = w(2m+1), zero history."""
    z = np.asarray(z, np.int64)
    b = halfband_coefficients()
    padded = np.concatenate([np.zeros((15, 2), np.int64), z])
    odd = np.zeros(z.shape, np.int64)
    for k in range(16):
        odd += int(b[k]) * padded[15 - k:15 - k + len(z)]
    delayed = padded[7:7 + len(z)]
    out = np.zeros((len(z), 2, 2), np.int64)
    out[:, 0] = sat(rnd(32768 * delayed, 19), 12)
    out[:, 1] = sat(rnd(odd, 19), 12)
    return out


def lane(rd_data, rd_valid, rd_cfg, taps):
    """Element lane from its read ports to dac_data and dac_valid, per clk_dac cycle.

    rd_cfg holds a Config on words marked rd_update and None elsewhere.
    Returns dac (2W, 2, 2) [cycle][even, odd][I, Q] and dac_valid (2W,).
    """
    x, valid, cfg = odd_shift(rd_data, rd_valid, rd_cfg)
    y = farrow(x, [c.frac for c in cfg], taps)
    z = gain(y, [c.coef_i for c in cfg], [c.coef_q for c in cfg])
    w = halfband(z)

    # the output takes valid and enable of z(m-8)
    late_valid = np.concatenate([np.zeros(8, bool), valid])[:len(valid)]
    late_enable = np.array([False] * 8 + [bool(c.enable) for c in cfg])[:len(valid)]
    w[~late_enable] = 0
    return w, late_valid & late_enable


def transmit(beam, beam_valid, updates, taps):
    """Beam input to one lane's DAC output: beam_in, delay_buffer and lane in turn."""
    words, valids = beam_in(beam, beam_valid)
    rd_data, rd_valid, rd_cfg = delay_buffer(words, valids, updates)
    return lane(rd_data, rd_valid, rd_cfg, taps)


def pack_dac(pair):
    """dac_data[47:0] of one cycle from ((I0, Q0), (I1, Q1))."""
    value = 0
    for position, part in enumerate((pair[0][0], pair[0][1], pair[1][0], pair[1][1])):
        value |= (int(part) & 0xFFF) << (12 * position)
    return value


def pack_word(word):
    """64-bit delay-buffer or window word from ((I0, Q0), (I1, Q1))."""
    value = 0
    for position, part in enumerate((word[0][0], word[0][1], word[1][0], word[1][1])):
        value |= (int(part) & 0xFFFF) << (16 * position)
    return value


# observation path

def capture(read_words, fifo_words, offset, start=0):
    """Reference and feedback windows (512, 2) each.

    read_words: the selected lane's rd_data per clk_half cycle.
    fifo_words: list of (cycle, word) popped from the observation FIFO after
    the flush of this start.
    The reference window takes the 256 words read in cycles start+1 onwards,
    the feedback window the first 256 words popped in or after cycle
    start+1+offset.  Returns None for the feedback window if too few words.
    """
    read_words = np.asarray(read_words, np.int64)
    first = start + 1
    reference = read_words[first:first + WINDOW_WORDS].reshape(-1, 2)
    taken = [word for cycle, word in fifo_words if cycle >= first + offset][:WINDOW_WORDS]
    if len(taken) < WINDOW_WORDS:
        return reference, None
    return reference, np.asarray(taken, np.int64).reshape(-1, 2)


def csgn(a):
    return np.where(np.asarray(a) >= 0, 1, -1).astype(np.int64)


def correlate(ref, fb):
    """Sign-data correlator: C (32, 2), peak lag K and C(K) as (C_I, C_Q)."""
    ref = np.asarray(ref, np.int64)
    fb = np.asarray(fb, np.int64)
    sign = csgn(ref[:CORR_LENGTH])
    corr = np.zeros((CORR_LAGS, 2), np.int64)
    for k in range(CORR_LAGS):
        f = fb[k:k + CORR_LENGTH]
        corr[k, 0] = np.sum(sign[:, 0] * f[:, 0] + sign[:, 1] * f[:, 1])
        corr[k, 1] = np.sum(sign[:, 0] * f[:, 1] - sign[:, 1] * f[:, 0])
    magnitude = np.abs(corr[:, 0]) + np.abs(corr[:, 1])
    lag = int(np.argmax(magnitude))
    return corr, lag, (int(corr[lag, 0]), int(corr[lag, 1]))


def derotation_shift(peak):
    shift = 0
    while not all(-16384 <= (v >> shift) <= 16383 for v in peak):
        shift += 1
    return shift


def derotate(fb, peak):
    """g = f * conj(Q) with Q = C(K) >>> s; returns g (512, 2) and s."""
    fb = np.asarray(fb, np.int64)
    shift = derotation_shift(peak)
    qi, qq = peak[0] >> shift, peak[1] >> shift
    gi = sat(rnd(fb[:, 0] * qi + fb[:, 1] * qq, 15), 16)
    gq = sat(rnd(fb[:, 1] * qi - fb[:, 0] * qq, 15), 16)
    return np.stack([gi, gq], axis=1), shift


def reference_derivative(ref):
    """d(n) = sat(rnd(sum_m R[m] r(n-m), 14), 16), defined for n = 4..507 (zeros elsewhere)."""
    ref = np.asarray(ref, np.int64)
    r = differentiator_coefficients()
    out = np.zeros_like(ref)
    for n in range(4, len(ref) - 4):
        total = np.zeros(2, np.int64)
        for m in range(-4, 5):
            total += int(r[m + 4]) * ref[n - m]
        out[n] = sat(rnd(total, 14), 16)
    return out


def interpolate(g, position, indices, taps):
    """y(n) for n in indices, the lane's Farrow on g, approximating g(n + P/1024)."""
    g = np.asarray(g, np.int64)
    whole, part = position // 1024, position % 1024
    base = whole + taps // 2 - 1
    frac = 0
    if part:
        base += 1
        frac = 1024 - part
    c = subfilters(g, taps)
    points = np.asarray(indices) + base
    if points.min() < taps - 1 or points.max() >= len(g):
        raise ValueError("interpolation reaches outside the window")
    return horner(c[:, points], np.full(len(points), frac))


def align(ref, fb, lag, peak, passes, step_shift, tol, taps):
    """Aligner from the captured windows and the correlator result.

    passes 0 is taken as 1.  Returns AlignResult.
    """
    ref = np.asarray(ref, np.int64)
    fb = np.asarray(fb, np.int64)
    passes = max(1, passes)
    g, shift = derotate(fb, peak)
    d = reference_derivative(ref)

    adaptive = 0
    history = [adaptive]
    for _ in range(passes):
        pass_start = adaptive
        moved = 0
        for block in range(ALIGN_BLOCKS):
            n = ALIGN_FIRST + ALIGN_BLOCK * block + np.arange(ALIGN_BLOCK)
            y = interpolate(g, 1024 * lag + adaptive, n, taps)
            e = y - ref[n]
            v = e[:, 0] * d[n, 0] + e[:, 1] * d[n, 1]
            adaptive = int(np.clip(adaptive - (int(v.sum()) >> step_shift), A_MIN, A_MAX))
            history.append(adaptive)
            moved = max(moved, abs(adaptive - pass_start))
    converged = moved <= tol

    position = 1024 * lag + adaptive
    window = fb.copy()
    if converged:
        n = np.arange(ALIGN_FIRST, ALIGN_FIRST + ALIGN_BLOCK * ALIGN_BLOCKS)
        window[n] = interpolate(g, position, n, taps)
    return AlignResult(position, adaptive, converged, window, history, shift)


def observe(ref, fb, passes, step_shift, tol, taps, align_enable=True):
    """Correlation, then alignment if enabled: (corr, lag, peak, AlignResult or None)."""
    corr, lag, peak = correlate(ref, fb)
    result = align(ref, fb, lag, peak, passes, step_shift, tol, taps) if align_enable else None
    return corr, lag, peak, result
