"""The chain of units for one body, from head taps to output symbols."""

from dataclasses import dataclass

from . import band as band_builder
from . import lanes
from .interpolator import interpolate


@dataclass
class BodyResult:
    band: object
    passes: list
    symbols: list


def tap_words(mean, half):
    """The 510 tap words {kind, I, Q} of one tap block."""
    words = []
    for kind, (taps_i, taps_q) in enumerate((mean, half)):
        for i, q in zip(taps_i, taps_q):
            words.append((kind << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF))
    return words


def tap_block(taps_a, taps_b, threshold):
    return interpolate(taps_a, taps_b, threshold)


def equalize_body(body_i, body_q, mean_response, half_response, settings, n_lanes=2):
    band = band_builder.build(mean_response, half_response, settings)
    passes = lanes.run_passes(body_i, body_q, band, settings, n_lanes)
    return BodyResult(band, passes, lanes.symbol_words(passes[-1], band))
