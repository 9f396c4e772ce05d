#!/usr/bin/env python3
"""Filter coefficients of the lanes and the aligner.

Derives the Farrow sub-filters H_l[k] for every accepted FARROW_TAPS (4 to 8),
the odd phase B[k] of the half-band interpolator and the differentiator R[m],
writes them to rtl/ttd_coef_pkg.sv and prints the figures of merit.

    python3 model/coefficients.py            # write the package, print the table
    python3 model/coefficients.py --check    # print only, fail if the package differs

Design (time-domain method of "A 0.9-Nyquist-Band Digital Timing Mismatch
Correction for Time-Interleaved ADCs Achieving Delay Tuning Range of
0.12-Sample-Period", section IV-A):

* The Taylor expansion point is the midpoint between taps N/2-1 and N/2
  (integer division, so an odd N has its extra tap on the late side).
  Tap k sits tau_k = N/2 - 1/2 - k samples after that midpoint.
* l = 0 is the ideal half-sample interpolator sinc(tau), l = 1 the ideal
  derivative of it.  l = 2 and 3 follow by repeated convolution of the
  (untruncated) l = 1 response with the integer-offset differentiator
  (-1)^n / n of the paper's equation (2), windowed to order 2*DIFF_HALF.
* Every sub-filter is then cut to the N taps and multiplied by the N-tap
  Kaiser window (beta FARROW_BETA) centred on the midpoint, and scaled by
  (-1)^l / l!.
* A small correction then makes the filter bank exact for polynomial
  signals up to degree EXACT_DEGREE: sum_k H_l[k] tau_k^j = (-1)^j for
  j = l and 0 otherwise, j = 0..2.  It is the least change weighted by the
  window.  Without it the truncation leaves an error floor near -28 dBc at
  low frequency.
* The same correction also sets to zero the odd moments of H_0 and H_2 and
  the even moments of H_1 and H_3, for j up to N - 2.  Even lengths meet
  these by symmetry and are unchanged.  An odd length is asymmetric about
  the midpoint, and without them its H_0 keeps a third moment that moves
  the delay of every word the same way (0.04 sample at a quarter of
  Nyquist for N = 5), so the errors of the lane and the aligner add
  instead of cancelling.  Degree 3 alone is too few for N = 7.
* The half-band filter and R use the same Kaiser family.

The output of the Farrow with delay word F approximates
x(n - (N/2 - 1) - F/1024), with U = F - 512 and u = U/1024:
sum_l c_l u^l ~ x(midpoint - u).

Usable bandwidth is the highest frequency, as a fraction of Nyquist, below
which the worst complex error over all 1024 delay words,
|H(w, F) - exp(-jw(N/2 - 1 + F/1024))|, stays below the criterion.
"""

import math
import pathlib
import sys

import numpy as np

FARROW_TAPS_RANGE = range(4, 9)
FARROW_SUBFILTERS = 4
FARROW_FRACTION = 14
FARROW_BETA = 3.0
DIFF_HALF = 8
EXACT_DEGREE = 2

HALFBAND_ORDER = 30
HALFBAND_FRACTION = 15
HALFBAND_BETA = 5.0
HALFBAND_PASS_EDGE = 0.8

DIFF_ORDER = 8
DIFF_FRACTION = 14
DIFF_BETA = FARROW_BETA

CRITERIA_DBC = (-40.0, -30.0, -20.0)
USABLE_DBC = -20.0

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ttd_coef_pkg.sv"


def kaiser(offsets, half_length, beta):
    """Kaiser window evaluated at offsets from its centre (zero beyond half_length)."""
    ratio = np.clip(1.0 - (np.asarray(offsets, float) / half_length) ** 2, 0.0, None)
    return np.i0(beta * np.sqrt(ratio)) / np.i0(beta)


def integer_differentiator(half, beta):
    """Windowed (-1)^n / n for n = -half..half (the paper's equation (2))."""
    n = np.arange(-half, half + 1)
    d = np.zeros(len(n))
    nonzero = n != 0
    d[nonzero] = (-1.0) ** n[nonzero] / n[nonzero]
    return d * kaiser(n, half + 1, beta)


def tap_offsets(taps):
    return taps // 2 - 0.5 - np.arange(taps)


def farrow_real(taps, beta=FARROW_BETA):
    """Unquantized sub-filters, shape (4, taps), H[l][k] multiplies x(n-k)."""
    tau = tap_offsets(taps)
    window = kaiser(tau, np.abs(tau).max() + 0.5, beta)

    # ideal responses, long enough that the convolution tails are exact near the taps
    margin = 48
    tau_long = taps // 2 - 0.5 - np.arange(-margin, taps + margin)
    first_long = -np.sin(np.pi * tau_long) / (np.pi * tau_long ** 2)

    diff = integer_differentiator(DIFF_HALF, beta)

    orders = [np.sinc(tau_long), first_long]
    current = first_long
    for _ in range(2, FARROW_SUBFILTERS):
        current = np.convolve(current, diff)[DIFF_HALF:DIFF_HALF + len(tau_long)]
        orders.append(current)

    # orders[l] approximates -x^(l) for l >= 1, so the sign is (-1)^(l-1)
    signs = [1.0] + [(-1.0) ** (l - 1) for l in range(1, FARROW_SUBFILTERS)]
    h = np.array([signs[l] * orders[l][margin:margin + taps] * window / math.factorial(l)
                  for l in range(FARROW_SUBFILTERS)])

    # moment correction: exact for polynomials up to EXACT_DEGREE, symmetric moments up to taps - 2
    weight = np.diag(window)
    for l in range(FARROW_SUBFILTERS):
        degrees = [j for j in range(max(EXACT_DEGREE, taps - 2) + 1)
                   if j <= EXACT_DEGREE or (j - l) % 2]
        powers = np.array([tau ** j for j in degrees])
        target = np.array([(-1.0) ** j * (j == l) for j in degrees])
        residual = target - powers @ h[l]
        h[l] += weight @ powers.T @ np.linalg.solve(powers @ weight @ powers.T, residual)
    return h


def quantize(values, fraction):
    q = np.round(np.asarray(values) * (1 << fraction)).astype(np.int64)
    if np.any(q > 32767) or np.any(q < -32768):
        raise ValueError("coefficient does not fit 16 bits")
    return q


def farrow_int(taps):
    return quantize(farrow_real(taps), FARROW_FRACTION)


def halfband_real():
    """Odd phase B[k], k = 0..15, interpolation gain included."""
    half = HALFBAND_ORDER // 2
    offsets = 2 * np.arange(half + 1) - half
    b = np.sinc(offsets / 2.0) * kaiser(offsets, half + 1, HALFBAND_BETA)
    return b / b.sum()


def halfband_int():
    b = quantize(halfband_real(), HALFBAND_FRACTION)
    # keep the quantized sum at exactly 1.0 by moving the centre pair
    middle = len(b) // 2
    excess = int(b.sum()) - (1 << HALFBAND_FRACTION)
    b[middle - 1] -= excess // 2
    b[middle] -= excess // 2
    return b


def differentiator_real():
    half = DIFF_ORDER // 2
    return integer_differentiator(half, DIFF_BETA)


def differentiator_int():
    return quantize(differentiator_real(), DIFF_FRACTION)


def farrow_error(h, taps, points=1024, words=None):
    """Worst complex error over delay words versus frequency (fraction of Nyquist)."""
    omega = np.arange(1, points) * np.pi / points
    response = np.asarray(h, float) @ np.exp(-1j * np.outer(np.arange(taps), omega))
    worst = np.zeros(len(omega))
    for word in (range(1024) if words is None else words):
        u = (word - 512) / 1024.0
        total = sum(response[l] * u ** l for l in range(FARROW_SUBFILTERS))
        ideal = np.exp(-1j * omega * (taps // 2 - 1 + word / 1024.0))
        worst = np.maximum(worst, np.abs(total - ideal))
    return omega / np.pi, 20 * np.log10(worst)


def usable_bandwidth(fraction, error_db, criterion):
    bad = np.nonzero(error_db > criterion)[0]
    if len(bad) == 0:
        return 1.0
    return 0.0 if bad[0] == 0 else float(fraction[bad[0] - 1])


def halfband_figures(points=4096):
    """Passband ripple (dB peak) and stopband attenuation (dB) at the output rate."""
    b = halfband_int() / float(1 << HALFBAND_FRACTION)
    taps = np.zeros(HALFBAND_ORDER + 1)
    taps[HALFBAND_ORDER // 2] = 1.0
    taps[0::2] = b
    omega = np.linspace(0, np.pi, points)
    magnitude = np.abs(np.exp(-1j * np.outer(omega, np.arange(len(taps)))) @ taps) / 2
    edge = HALFBAND_PASS_EDGE * np.pi / 2
    passband = magnitude[omega <= edge]
    stopband = magnitude[omega >= np.pi - edge]
    ripple = 20 * np.log10(max(passband.max(), 1 / passband.min()))
    attenuation = -20 * np.log10(stopband.max())
    return ripple, attenuation


def sv_array(values):
    return "'{" + ", ".join(str(int(v)) for v in values) + "}"


def package_text():
    lines = ["// generated by model/coefficients.py, do not edit",
             "package ttd_coef_pkg;", ""]

    blocks = []
    for taps in FARROW_TAPS_RANGE:
        h = farrow_int(taps)
        rows = []
        for l in range(FARROW_SUBFILTERS):
            padded = list(h[l]) + [0] * (8 - taps)
            rows.append("      " + sv_array(padded))
        blocks.append("    '{\n" + ",\n".join(rows) + "\n    }")
    lines.append("  localparam logic signed [15:0] FARROW_H [4:8][0:3][0:7] = '{")
    lines.append(",\n".join(blocks))
    lines.append("  };")
    lines.append("")
    lines.append("  localparam logic signed [15:0] HALFBAND_B [0:15] = "
                 + sv_array(halfband_int()) + ";")
    lines.append("")
    lines.append("  localparam logic signed [15:0] DIFF_R [0:8] = "
                 + sv_array(differentiator_int()) + ";")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def report():
    print("farrow: kaiser beta %.1f, worst error over all 1024 delay words" % FARROW_BETA)
    header = "taps  " + "  ".join("bw@%3.0fdBc" % c for c in CRITERIA_DBC)
    header += "  err@0.50  err@0.70  err@0.85"
    print(header)
    for taps in FARROW_TAPS_RANGE:
        h = farrow_int(taps) / float(1 << FARROW_FRACTION)
        fraction, error_db = farrow_error(h, taps)
        widths = [usable_bandwidth(fraction, error_db, c) for c in CRITERIA_DBC]
        at = [error_db[np.searchsorted(fraction, f)] for f in (0.5, 0.7, 0.85)]
        print("%4d  " % taps + "  ".join("%9.3f" % w for w in widths)
              + "  " + "  ".join("%8.1f" % a for a in at))
    print("usable bandwidth criterion: worst error below %.0f dBc" % USABLE_DBC)

    ripple, attenuation = halfband_figures()
    print("half-band: kaiser beta %.1f, order %d, passband to %.2f of input Nyquist"
          % (HALFBAND_BETA, HALFBAND_ORDER, HALFBAND_PASS_EDGE))
    print("  passband ripple %.4f dB, stopband attenuation %.1f dB" % (ripple, attenuation))
    print("  quantized B sum %d / %d" % (halfband_int().sum(), 1 << HALFBAND_FRACTION))
    print("differentiator R: kaiser beta %.1f, %s" % (DIFF_BETA, [int(v) for v in differentiator_int()]))


def main(argv):
    text = package_text()
    if "--check" in argv:
        report()
        if not PACKAGE.exists() or PACKAGE.read_text() != text:
            print("rtl/ttd_coef_pkg.sv is out of date")
            return 1
        return 0
    PACKAGE.write_text(text)
    report()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
