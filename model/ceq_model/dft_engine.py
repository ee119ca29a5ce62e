"""Test DFT engine: body transform and tap-block responses, 24-bit outputs."""

import numpy as np

from .fixed import saturate

SIZE = 3780
LIMIT = (1 << 23) - 1


def _round_saturate(values):
    rounded = np.floor(values + 0.5)
    return [saturate(int(v), 24) for v in rounded]


def response(taps_i, taps_q):
    """H[k] = sum over tau of tap[tau] exp(-j 2 pi k tau / 3780), rounded and saturated."""
    taps = np.zeros(SIZE, dtype=np.complex128)
    taps[:len(taps_i)] = np.asarray(taps_i, dtype=np.float64) + 1j * np.asarray(taps_q, dtype=np.float64)
    spectrum = np.fft.fft(taps)
    return _round_saturate(spectrum.real), _round_saturate(spectrum.imag)


def body(samples, scale):
    """Y[k] = scale * sum over t of y[t] exp(-j 2 pi k t / 3780), rounded and saturated."""
    spectrum = np.fft.fft(np.asarray(samples, dtype=np.complex128)) * scale
    peak = max(np.max(np.abs(spectrum.real)), np.max(np.abs(spectrum.imag)))
    return _round_saturate(spectrum.real), _round_saturate(spectrum.imag), float(peak)
