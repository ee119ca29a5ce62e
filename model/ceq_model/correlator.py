"""Header correlator: head window against the m-sequence."""

import numpy as np

from . import pn

WINDOW_START = 82
WINDOW_LENGTH = pn.LENGTH
HEAD_LENGTH = 420


def _chip_matrix():
    chips = np.array(pn.chips(), dtype=np.int64)
    rows = (np.arange(WINDOW_LENGTH)[None, :] - np.arange(pn.LENGTH)[:, None]) % pn.LENGTH
    return chips[rows]


CHIP_MATRIX = _chip_matrix()


def window(head_i, head_q):
    end = WINDOW_START + WINDOW_LENGTH
    return list(head_i[WINDOW_START:end]), list(head_q[WINDOW_START:end])


def accumulate(window_i, window_q):
    acc_i = CHIP_MATRIX @ np.asarray(window_i, dtype=np.int64)
    acc_q = CHIP_MATRIX @ np.asarray(window_q, dtype=np.int64)
    return [int(v) for v in acc_i], [int(v) for v in acc_q]


def correlate(head_i, head_q):
    """Return the 255 taps of one head as lists of I and Q."""
    acc_i, acc_q = accumulate(*window(head_i, head_q))
    return [v >> 2 for v in acc_i], [v >> 2 for v in acc_q]
