"""Tap thresholding, mean and half difference of two heads."""


def kept(tap_i, tap_q, threshold):
    return (tap_i * tap_i + tap_q * tap_q) >= threshold


def threshold_taps(taps_i, taps_q, threshold):
    out_i = []
    out_q = []
    for i, q in zip(taps_i, taps_q):
        keep = kept(i, q, threshold)
        out_i.append(i if keep else 0)
        out_q.append(q if keep else 0)
    return out_i, out_q


def interpolate(head_a, head_b, threshold):
    """Return ((mean_i, mean_q), (half_i, half_q)) from the taps of heads n and n+1."""
    a_i, a_q = threshold_taps(*head_a, threshold)
    b_i, b_q = threshold_taps(*head_b, threshold)
    mean_i = [(a + b) >> 1 for a, b in zip(a_i, b_i)]
    mean_q = [(a + b) >> 1 for a, b in zip(a_q, b_q)]
    half_i = [(b - a) >> 1 for a, b in zip(a_i, b_i)]
    half_q = [(b - a) >> 1 for a, b in zip(a_q, b_q)]
    return (mean_i, mean_q), (half_i, half_q)
