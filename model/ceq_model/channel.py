"""Vehicular multipath channel and PN420 frame synthesis."""

from dataclasses import dataclass

import numpy as np

from . import pn
from .correlator import HEAD_LENGTH, WINDOW_START
from .dft_engine import SIZE as BODY_LENGTH

SAMPLE_RATE = 7.56e6
FRAME_LENGTH = HEAD_LENGTH + BODY_LENGTH
PREFIX = 128


@dataclass
class Path:
    delay: int
    gain: object


def jakes(power, doppler_hz, rng, sinusoids=12):
    """Sum-of-sinusoids fading gain of mean power `power` and maximum Doppler `doppler_hz`."""
    offset = rng.uniform(0.0, 2.0 * np.pi)
    angles = (2.0 * np.pi * np.arange(sinusoids) + offset) / sinusoids
    phases = rng.uniform(0.0, 2.0 * np.pi, size=sinusoids)
    rates = 2.0 * np.pi * doppler_hz * np.cos(angles) / SAMPLE_RATE
    amplitude = np.sqrt(power / sinusoids)

    def gain(t):
        t = np.asarray(t, dtype=np.float64)
        return amplitude * np.exp(1j * (np.outer(t, rates) + phases)).sum(axis=1)
    return gain


def piecewise_linear(times, values):
    """Gain interpolated linearly between (time, complex value) points, held outside them."""
    times = np.asarray(times, dtype=np.float64)
    values = np.asarray(values, dtype=np.complex128)

    def gain(t):
        t = np.asarray(t, dtype=np.float64)
        return np.interp(t, times, values.real) + 1j * np.interp(t, times, values.imag)
    return gain


def rotating(value, doppler_hz):
    """Constant-magnitude gain whose phase turns at `doppler_hz`."""
    rate = 2.0 * np.pi * doppler_hz / SAMPLE_RATE

    def gain(t):
        return value * np.exp(1j * rate * np.asarray(t, dtype=np.float64))
    return gain


def head_start(n):
    return PREFIX + n * FRAME_LENGTH


def body_start(n):
    return head_start(n) + HEAD_LENGTH


def head_centre(n):
    return head_start(n) + WINDOW_START + pn.LENGTH // 2


def head_chips(amplitude):
    chips = np.array(pn.chips(), dtype=np.float64)
    index = (np.arange(HEAD_LENGTH) - WINDOW_START) % pn.LENGTH
    return amplitude * chips[index]


def body_samples(levels, energy, amplitude):
    """Time samples of one body of integer levels (carriers by I, Q) at mean power amplitude^2."""
    points = levels[:, 0] + 1j * levels[:, 1]
    return np.fft.ifft(points) * np.sqrt(BODY_LENGTH / energy) * amplitude


@dataclass
class Received:
    heads: list
    bodies: list
    clipped: int
    clipped_in_window: int
    peak: float


def simulate(paths, bodies, amplitude, noise_power, rng):
    """Send len(bodies) frames and a closing head through the channel.

    bodies holds the transmitted body samples. Heads come back quantized to 10 bits, which can clip
    the echoes of the previous body in the first samples of a head, and bodies come back as complex
    samples after ideal guard removal.
    """
    frames = len(bodies)
    total = head_start(frames) + HEAD_LENGTH
    stream = np.zeros(total, dtype=np.complex128)
    stream[:PREFIX] = amplitude * (rng.standard_normal(PREFIX) + 1j * rng.standard_normal(PREFIX)) / np.sqrt(2.0)
    chips = head_chips(amplitude)
    for n in range(frames + 1):
        stream[head_start(n):head_start(n) + HEAD_LENGTH] = chips
        if n < frames:
            stream[body_start(n):body_start(n) + BODY_LENGTH] = bodies[n]

    noise_scale = np.sqrt(noise_power / 2.0)

    # Heads, linear convolution with the stream
    heads = []
    clipped = 0
    clipped_in_window = 0
    peak = 0.0
    window = slice(WINDOW_START, WINDOW_START + pn.LENGTH)
    for n in range(frames + 1):
        t = np.arange(head_start(n), head_start(n) + HEAD_LENGTH)
        received = np.zeros(HEAD_LENGTH, dtype=np.complex128)
        for path in paths:
            received += path.gain(t) * stream[t - path.delay]
        received += noise_scale * (rng.standard_normal(HEAD_LENGTH) + 1j * rng.standard_normal(HEAD_LENGTH))
        quantized_i = np.rint(received.real)
        quantized_q = np.rint(received.imag)
        outside = (quantized_i > 511) | (quantized_i < -512) | (quantized_q > 511) | (quantized_q < -512)
        clipped += int(np.sum(outside))
        clipped_in_window += int(np.sum(outside[window]))
        peak = max(peak, float(np.max(np.abs(received[window].real))), float(np.max(np.abs(received[window].imag))))
        heads.append(([int(v) for v in np.clip(quantized_i, -512, 511)],
                      [int(v) for v in np.clip(quantized_q, -512, 511)]))

    # Bodies, cyclic after guard removal
    received_bodies = []
    for n in range(frames):
        t = np.arange(body_start(n), body_start(n) + BODY_LENGTH)
        received = np.zeros(BODY_LENGTH, dtype=np.complex128)
        for path in paths:
            received += path.gain(t) * np.roll(bodies[n], path.delay)
        received += noise_scale * (rng.standard_normal(BODY_LENGTH) + 1j * rng.standard_normal(BODY_LENGTH))
        received_bodies.append(received)

    return Received(heads, received_bodies, clipped, clipped_in_window, peak)
