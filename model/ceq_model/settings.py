"""Settings of one body and the helpers that choose them."""

import math
from dataclasses import dataclass

MODULATIONS = {"4QAM": 0, "4QAM-NR": 1, "16QAM": 2, "32QAM": 3, "64QAM": 4}


@dataclass(frozen=True)
class Settings:
    modulation: int
    threshold: int
    noise_var: int
    weight_shift: int
    level: int

    def words(self):
        return [self.modulation, self.threshold, self.noise_var, self.weight_shift, self.level]


RESET = Settings(modulation=0, threshold=0, noise_var=0, weight_shift=26, level=256)


def choose_scaling(level_gain, target_level=256):
    """Return (WEIGHT_SHIFT, LEVEL) with level_gain * 2^(G-16) = L, target_level / 2 < L <= target_level.

    level_gain is g * x0, the body value of one level unit per response unit. L is kept at or below the
    target so that a 64QAM point at 7 with L <= 256 does not saturate sym_data.
    """
    shift = 16 + math.floor(math.log2(target_level / level_gain))
    shift = max(0, min(63, shift))
    level = round(level_gain * 2.0 ** (shift - 16))
    if not 1 <= level < (1 << 15):
        raise ValueError(f"no 15-bit level for level gain {level_gain}")
    return shift, level


def noise_variance(snr_db, response_power):
    """NOISE_VAR for a mean |H|^2 of response_power at an SNR per carrier of snr_db."""
    return min((1 << 32) - 1, round(response_power / 10.0 ** (snr_db / 10.0)))


def tap_threshold(noise_per_sample, margin_db=10.0):
    """THRESHOLD a margin above the noise power of one tap (complex noise power per head sample)."""
    tap_noise = 255.0 * noise_per_sample / 16.0
    return min((1 << 32) - 1, round(tap_noise * 10.0 ** (margin_db / 10.0)))
