#!/usr/bin/env python3
"""Self-checks of the model and its coefficients: python3 model/test_model.py"""

import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import coefficients  # noqa: E402
import ttd_model as tm  # noqa: E402

USABLE_LIMIT = 10 ** (coefficients.USABLE_DBC / 20)


def tone(count, frequency, amplitude, delay=0.0):
    """Complex tone at frequency (fraction of Nyquist), delayed by delay samples."""
    phase = np.pi * frequency * (np.arange(count) - delay)
    return amplitude * np.exp(1j * phase)


def to_int(values):
    return np.stack([np.round(values.real), np.round(values.imag)], axis=1).astype(np.int64)


def to_complex(samples):
    return samples[..., 0] + 1j * samples[..., 1]


def band_limited_noise(count, seed, amplitude):
    rng = np.random.default_rng(seed)
    noise = rng.normal(size=count + 200) + 1j * rng.normal(size=count + 200)
    k = np.arange(-100, 101)
    lowpass = 0.5 * np.sinc(0.5 * k) * np.kaiser(len(k), 8.0)
    signal = np.convolve(noise, lowpass, "valid")[:count]
    return signal * amplitude / np.abs(signal).max()


def check_farrow_delay():
    amplitude = 8000
    count = 600
    for taps in coefficients.FARROW_TAPS_RANGE:
        h = tm.farrow_coefficients(taps) / float(1 << coefficients.FARROW_FRACTION)
        fraction, error_db = coefficients.farrow_error(h, taps)
        usable = coefficients.usable_bandwidth(fraction, error_db, coefficients.USABLE_DBC)
        for frequency in (0.1, 0.3, 0.95 * usable):
            predicted = 10 ** (np.interp(frequency, fraction, error_db) / 20)
            for frac in (0, 300, 512, 1023):
                x = to_int(tone(count, frequency, amplitude))
                y = to_complex(tm.farrow(x, frac, taps))
                ideal = tone(count, frequency, amplitude, taps // 2 - 1 + frac / 1024)
                error = np.abs(y - ideal)[taps:].max() / amplitude
                assert error <= predicted + 4.0 / amplitude, (taps, frequency, frac, error, predicted)
                assert error <= USABLE_LIMIT, (taps, frequency, frac, error)


def check_halfband():
    amplitude = 16000
    count = 400
    for frequency in (0.1, 0.3, 0.7):
        z = to_int(tone(count, frequency, amplitude))
        w = tm.halfband(z)
        output = to_complex(w.reshape(-1, 2))
        # output sample p sits at input time (p - 16) / 2
        times = (np.arange(2 * count) - 16) / 2.0
        ideal = amplitude / 16.0 * np.exp(1j * np.pi * frequency * times)
        error = np.abs(output - ideal)[40:].max()
        assert error <= 0.005 * amplitude / 16 + 1.0, (frequency, error)
    b = tm.halfband_coefficients()
    assert b.sum() == 1 << coefficients.HALFBAND_FRACTION
    assert np.array_equal(b, b[::-1])


def check_lane():
    taps = 6
    frequency = 0.25
    amplitude = 8000
    count = 4 * 200
    samples = to_int(tone(count, frequency, amplitude))
    beam = samples.reshape(-1, 4, 2)
    beam_valid = np.arange(len(beam)) >= 10
    trim = np.exp(1j * np.deg2rad(120))
    for delay in (0, 1, 5, 126, 127):
        config = tm.Config(delay, 700, int(round(16384 * trim.real)),
                           int(round(16384 * trim.imag)), 1)
        dac, dac_valid = tm.transmit(beam, beam_valid, {0: config}, taps)
        first = 4 * 10 + delay + 8
        assert dac_valid[first] and not dac_valid[first - 1], (delay, np.argmax(dac_valid))
        assert dac_valid[first:].all()
        total = delay + taps // 2 - 1 + config.frac / 1024 + 8
        ideal = trim * tone(count, frequency, amplitude / 16.0, total)
        settled = first + taps + 16
        error = np.abs(to_complex(dac[:, 0]) - ideal)[settled:].max()
        assert error <= USABLE_LIMIT * amplitude / 16, (delay, error)

    # disabled lane
    off = tm.Config(5, 0, 16384, 0, 0)
    dac, dac_valid = tm.transmit(beam, beam_valid, {0: off}, taps)
    assert not dac_valid.any() and not dac.any()


def check_correlator():
    rng = np.random.default_rng(1)
    ref = rng.integers(-20000, 20000, size=(512, 2))
    for lag in (0, 13, 31):
        rotation = np.exp(1j * np.deg2rad(70))
        shifted = np.concatenate([np.zeros((lag, 2), np.int64), ref])[:512]
        fb = to_int(0.5 * rotation * to_complex(shifted))
        corr, found, peak = tm.correlate(ref, fb)
        assert found == lag, (lag, found)

        # independent sum of conj(csgn(r)) * f
        sign = np.where(ref[:480] >= 0, 1, -1)
        expected = 0
        for n in range(480):
            expected += complex(sign[n, 0], -sign[n, 1]) * complex(*fb[n + found])
        assert peak == (int(expected.real), int(expected.imag)), (peak, expected)

    # ties go to the lowest lag
    corr, found, peak = tm.correlate(ref, np.zeros((512, 2), np.int64))
    assert found == 0 and peak == (0, 0)


def aligner_case(taps, extra=5, seed=5):
    count = 4 * 700
    signal = to_int(band_limited_noise(count, seed, 6000))
    beam = signal.reshape(-1, 4, 2)
    trim = np.exp(1j * np.deg2rad(120))
    config = tm.Config(3, 300, int(round(16384 * trim.real)), int(round(16384 * trim.imag)), 1)
    words, valids = tm.beam_in(beam, np.ones(len(beam), bool))
    rd_data, rd_valid, rd_cfg = tm.delay_buffer(words, valids, {0: config})
    dac, _ = tm.lane(rd_data, rd_valid, rd_cfg, taps)

    # loop: even dac samples, 45 degree path, feedback window opened extra samples late
    path = 0.9 * np.exp(1j * np.deg2rad(45))
    feedback = path * 16 * to_complex(dac[:, 0])
    start = 200
    ref = rd_data[start:start + 256].reshape(-1, 2)
    fb = to_int(feedback[2 * start + extra:2 * start + extra + 512])
    expected = 1024 * ((config.delay & 1) + taps // 2 - 1 + 8 - extra) + config.frac
    return ref, fb, expected


def check_aligner():
    misses = []
    for taps in coefficients.FARROW_TAPS_RANGE:
        ref, fb, expected = aligner_case(taps)
        corr, lag, peak = tm.correlate(ref, fb)
        assert lag == expected // 1024 or lag == expected // 1024 + 1, (taps, lag, expected)
        result = tm.align(ref, fb, lag, peak, passes=10, step_shift=19, tol=12, taps=taps)
        assert result.converged, (taps, result.history[-15:])
        if abs(result.position - expected) > 16:
            misses.append((taps, result.position, expected))

        # write-back matches the derotated reference to the Farrow's error
        n = np.arange(16, 464)
        written = to_complex(result.window[n])
        reference = to_complex(ref[n])
        scale = np.vdot(reference, written) / np.vdot(reference, reference)
        residual = np.abs(written - scale * reference).max() / np.abs(scale * reference).max()
        assert residual <= USABLE_LIMIT, (taps, residual)
        assert np.array_equal(result.window[:16], fb[:16])
    assert not misses, "position off by more than 16/1024 (taps, P, expected): %s" % misses


CHECKS = [check_farrow_delay, check_halfband, check_lane, check_correlator, check_aligner]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print("pass  %s" % check.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s %s" % (check.__name__, error))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
