"""Integer constellation levels and random symbol generation."""

import numpy as np

from .settings import MODULATIONS

LEVELS = {
    "4QAM": [-1, 1],
    "4QAM-NR": [-1, 1],
    "16QAM": [-3, -1, 1, 3],
    "32QAM": [-5, -3, -1, 1, 3, 5],
    "64QAM": [-7, -5, -3, -1, 1, 3, 5, 7],
}


def points(name):
    levels = LEVELS[name]
    grid = [(i, q) for i in levels for q in levels]
    if name == "32QAM":
        grid = [(i, q) for i, q in grid if not (abs(i) == 5 and abs(q) == 5)]
    return np.array(grid, dtype=np.int64)


def energy(name):
    grid = points(name)
    return float(np.mean(grid[:, 0] ** 2 + grid[:, 1] ** 2))


def random_points(name, count, rng):
    grid = points(name)
    return grid[rng.integers(0, len(grid), size=count)]


def modulation_code(name):
    return MODULATIONS[name]
