"""Cancellation lanes: four decision-directed passes over the carriers of a body."""

from dataclasses import dataclass, field as dataclass_field

from .fixed import field, saturate
from .slicer import decide, thresholds

CARRIERS = 3780
PASSES = 4
COEFFICIENTS = {1: 4694, 2: 2347}
NEIGHBOURS = (-2, -1, 1, 2)


@dataclass
class PassResult:
    zi: list = dataclass_field(default_factory=list)
    zq: list = dataclass_field(default_factory=list)
    ei: list = dataclass_field(default_factory=list)
    eq: list = dataclass_field(default_factory=list)
    ai: list = dataclass_field(default_factory=list)
    aq: list = dataclass_field(default_factory=list)


def lane_ranges(n_lanes):
    if n_lanes == 1:
        return [(0, CARRIERS)]
    if n_lanes == 2:
        return [(0, CARRIERS // 2), (CARRIERS // 2, CARRIERS)]
    raise ValueError(f"N_LANES {n_lanes} is not supported")


def leakage(d, si, sq, ai, aq):
    """Leakage L(k, k+d) into carrier k from a neighbour with slope (si, sq) and decision (ai, aq)."""
    pi = si * ai - sq * aq
    pq = si * aq + sq * ai
    coefficient = COEFFICIENTS[abs(d)]
    ti = (coefficient * pi) >> 11
    tq = (coefficient * pq) >> 11
    if d > 0:
        return tq, -ti
    return -tq, ti


def equalize(wi, wq, zi, zq):
    ei = saturate((wi * zi - wq * zq) >> 16, 16)
    eq = saturate((wi * zq + wq * zi) >> 16, 16)
    return ei, eq


def carrier_limits(band, settings):
    return [thresholds(settings.level, b) for b in band.b]


def run_passes(yi, yq, band, settings, n_lanes=2, passes=PASSES):
    """Return one PassResult per pass. A decision of (0, 0) means no decision."""
    limits = carrier_limits(band, settings)
    modulation = settings.modulation
    previous_i = [0] * CARRIERS
    previous_q = [0] * CARRIERS
    results = []

    for _ in range(passes):
        result = PassResult([0] * CARRIERS, [0] * CARRIERS, [0] * CARRIERS,
                            [0] * CARRIERS, [0] * CARRIERS, [0] * CARRIERS)
        current_i = result.ai
        current_q = result.aq

        for start, end in lane_ranges(n_lanes):
            for k in range(start, end):
                zi = yi[k]
                zq = yq[k]

                for d in NEIGHBOURS:
                    m = k + d
                    if m < 0 or m >= CARRIERS:
                        continue
                    if d == -2 and m >= start:
                        ai = current_i[m]
                        aq = current_q[m]
                    else:
                        ai = previous_i[m]
                        aq = previous_q[m]
                    if ai == 0 and aq == 0:
                        continue
                    li, lq = leakage(d, band.si[m], band.sq[m], ai, aq)
                    zi -= li
                    zq -= lq

                ei, eq = equalize(band.wi[k], band.wq[k], zi, zq)
                ai, aq = decide(ei, eq, limits[k], modulation)
                result.zi[k] = zi
                result.zq[k] = zq
                result.ei[k] = ei
                result.eq[k] = eq
                current_i[k] = ai
                current_q[k] = aq

        results.append(result)
        previous_i = current_i
        previous_q = current_q
    return results


def equalize_without_cancellation(yi, yq, band, settings):
    """Decisions of the MMSE weight and slicer alone, for comparison."""
    limits = carrier_limits(band, settings)
    decisions = []
    for k in range(CARRIERS):
        ei, eq = equalize(band.wi[k], band.wq[k], yi[k], yq[k])
        decisions.append(decide(ei, eq, limits[k], settings.modulation))
    return decisions


def pack_symbol(b, ei, eq):
    return (field(b, 12) << 24) | (field(saturate(ei, 12), 12) << 12) | field(saturate(eq, 12), 12)


def symbol_words(last_pass, band):
    return [pack_symbol(b, ei, eq) for b, ei, eq in zip(band.b, last_pass.ei, last_pass.eq)]


def pack_receive(yi, yq, ai=0, aq=0, valid=0):
    return (field(yi, 24) << 40) | (field(yq, 24) << 16) | (valid << 8) | (field(ai, 4) << 4) | field(aq, 4)
