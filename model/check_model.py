#!/usr/bin/env python3
"""Self-test of the reference model."""

import argparse
import math
import random
import sys

from ceq_model import band, correlator, interpolator, lanes, pn, slicer
from ceq_model.fixed import signed
from ceq_model.settings import Settings

failures = []


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
    if not condition:
        failures.append(name)


def check_sequence():
    bits = pn.sequence()
    check("m-sequence length 255", len(bits) == 255)
    check("m-sequence balance 128 ones", sum(bits) == 128, f"{sum(bits)} ones")

    # Continue the recurrence past one period
    extended = list(bits)
    while len(extended) < 255 + 255:
        n = len(extended)
        extended.append(extended[n - 1] ^ extended[n - 5] ^ extended[n - 6] ^ extended[n - 8])
    states = {tuple(extended[i:i + 8]) for i in range(255)}
    check("m-sequence period 255", extended[255:] == bits and len(states) == 255)

    chips = pn.chips()
    correlation = [sum(chips[i] * chips[(i - shift) % 255] for i in range(255)) for shift in range(255)]
    check("chip autocorrelation 255 then -1", correlation[0] == 255 and set(correlation[1:]) == {-1})


def check_correlator():
    chips = pn.chips()
    delay = 37
    amplitude = 300
    head_i = [amplitude * chips[(j - correlator.WINDOW_START - delay) % 255] for j in range(420)]
    head_q = [0] * 420
    taps_i, taps_q = correlator.correlate(head_i, head_q)
    peak = max(range(255), key=lambda tau: abs(taps_i[tau]))
    check("correlator peak at the path delay", peak == delay, f"peak at {peak}")
    check("correlator peak value", taps_i[delay] == (255 * amplitude) >> 2, f"{taps_i[delay]}")
    check("correlator side taps floor to -75", all(taps_i[t] == -75 for t in range(255) if t != delay))
    check("correlator Q taps zero", not any(taps_q))

    full_scale = [-512 if c > 0 else 511 for c in chips]
    taps_i, _ = correlator.correlate([0] * 82 + full_scale + [0] * 83, [0] * 420)
    check("correlator full scale fits 16 bits", all(-32768 <= t <= 32767 for t in taps_i), f"{min(taps_i)}")


def check_interpolator():
    (mean_i, _), (half_i, _) = interpolator.interpolate(([-20000], [0]), ([20000], [0]), 0)
    check("half difference of a sign flip", half_i[0] == 20000 and mean_i[0] == 0)
    (mean_i, _), (half_i, _) = interpolator.interpolate(([-3], [0]), ([0], [0]), 0)
    check("mean and half round toward minus infinity", mean_i[0] == -2 and half_i[0] == 1)
    (mean_i, _), _ = interpolator.interpolate(([3], [4]), ([3], [4]), 26)
    check("threshold drops a tap below it", mean_i[0] == 0)
    (mean_i, _), _ = interpolator.interpolate(([3], [4]), ([3], [4]), 25)
    check("threshold keeps a tap at it", mean_i[0] == 3)


def check_reciprocal():
    generator = random.Random(5)
    worst_b = 0
    worst_w = 0.0
    bad_r = 0
    for _ in range(3000):
        magnitude = 2 ** generator.uniform(4, 23)
        angle = generator.uniform(0, 2 * math.pi)
        hi = int(magnitude * math.cos(angle))
        hq = int(magnitude * math.sin(angle))
        noise_var = int(2 ** generator.uniform(0, 31))
        shift = 26
        p = hi * hi + hq * hq
        rec = band.reciprocal(p, noise_var)
        if not (2 ** 15 <= rec.dn < 2 ** 16 and 2 ** 31 - rec.dn < rec.r * rec.dn <= 2 ** 31):
            bad_r += 1
        wi, wq, b = band.weight(hi, hq, noise_var, shift)
        worst_b = max(worst_b, abs(b - min(4095, 4096 * p / (p + noise_var))))
        exact = complex(hi, -hq) * 2 ** shift / (p + noise_var)
        if max(abs(exact.real), abs(exact.imag)) < 8000:
            worst_w = max(worst_w, abs(complex(wi, wq) - exact) - abs(exact) * 2 ** -13)
    check("reciprocal range and remainder", bad_r == 0, f"{bad_r} bad")
    check("channel state within 2 LSB of 4096 P/D", worst_b <= 2, f"worst {worst_b:.2f}")
    check("weight within 2 LSB plus 2^-13 of conj(H) 2^G / D", worst_w <= 2.0, f"worst excess {worst_w:.2f} LSB")
    check("zero power and noise gives zero weight", band.weight(0, 0, 0, 26) == (0, 0, 0))
    check("small D shifts left", band.weight(1, 0, 0, 26)[0] == 8191)


def check_slicer():
    level = 256
    biased = round(4096 * 5 / 6)
    value = (biased * 7 * level) >> 12
    limits = slicer.thresholds(level, biased)
    check("64QAM point at 5.83 decided as 7", slicer.decide(value, value, limits, 4) == (7, 7), f"E {value}")
    plain = slicer.thresholds(level, 4096)
    check("64QAM point at 5.83 without bias correction is 5", slicer.decide(value, value, plain, 4) == (5, 5))

    limits = slicer.thresholds(level, 4096)
    check("32QAM corner, I larger", slicer.decide(1331, 1254, limits, 3) == (5, 3))
    check("32QAM corner, Q larger", slicer.decide(-1254, -1331, limits, 3) == (-3, -5))
    check("32QAM corner, equal", slicer.decide(-1300, 1300, limits, 3) == (-5, 3))
    check("32QAM edge point kept", slicer.decide(1300, 700, limits, 3) == (5, 3))
    check("16QAM limited to 3", slicer.decide(1800, -1800, limits, 2) == (3, -3))
    check("4QAM sign of zero", slicer.decide(0, -1, limits, 0) == (1, -1))
    check("modulation 5 to 7 as 4QAM", all(slicer.decide(1800, 900, limits, m) == (1, 1) for m in (5, 6, 7)))
    check("threshold reached counts", slicer.slice_component(512, [512, 1024, 1536], 7) == 3)


def check_lanes():
    check("leakage coefficients", lanes.COEFFICIENTS == {d: round(32768 * 0.9 / (2 * math.pi * d)) for d in (1, 2)})
    check("leakage from above is times -j", lanes.leakage(1, 2048, 0, 1, 0) == (0, -4694))
    check("leakage from below is times +j", lanes.leakage(-1, 2048, 0, 1, 0) == (0, 4694))

    generator = random.Random(9)
    settings = Settings(modulation=2, threshold=0, noise_var=1000, weight_shift=24, level=256)
    mean = ([generator.randint(-30000, 30000) for _ in range(3780)], [generator.randint(-30000, 30000) for _ in range(3780)])
    zero = ([0] * 3780, [0] * 3780)
    flat = band.build(mean, zero, settings)
    body_i = [generator.randint(-200000, 200000) for _ in range(3780)]
    body_q = [generator.randint(-200000, 200000) for _ in range(3780)]
    passes = lanes.run_passes(body_i, body_q, flat, settings)
    plain = lanes.equalize_without_cancellation(body_i, body_q, flat, settings)
    check("zero slope gives the plain decisions", list(zip(passes[3].ai, passes[3].aq)) == plain)

    sloped = band.build(mean, mean, settings)
    two = lanes.run_passes(body_i, body_q, sloped, settings, n_lanes=2)
    one = lanes.run_passes(body_i, body_q, sloped, settings, n_lanes=1)
    first_pass_same = all(two[0].ei[k] == one[0].ei[k] for k in range(1890))
    check("lane 0 of pass 1 does not depend on N_LANES", first_pass_same)

    # In pass 1 only one lane sees the current decision of carrier 1,888 at carrier 1,890
    term = lanes.leakage(-2, sloped.si[1888], sloped.sq[1888], one[0].ai[1888], one[0].aq[1888])
    difference = (two[0].zi[1890] - one[0].zi[1890], two[0].zq[1890] - one[0].zq[1890])
    check("carrier 1,890 takes the other lane's previous decision", difference == term and term != (0, 0))

    word = band.pack_weight(-8192, 8191, -2048, 2047, 4095)
    fields = (signed(word >> 50, 14), signed(word >> 36, 14), signed(word >> 24, 12), signed(word >> 12, 12), word & 0xFFF)
    check("weight word packing", fields == (-8192, 8191, -2048, 2047, 4095))
    symbol = lanes.pack_symbol(4095, 40000, -40000)
    check("symbol word saturates to 12 bits", symbol == (0xFFF << 24) | (0x7FF << 12) | 0x800)


def perturb(name):
    if name == "slicer":
        slicer.thresholds = lambda level, b: [(2 * i * level * 4096) >> 12 for i in (1, 2, 3)]
    elif name == "reciprocal":
        original = band.reciprocal

        def reciprocal(p, noise_var):
            rec = original(p, noise_var)
            rec.r += rec.r >> 10
            return rec
        band.reciprocal = reciprocal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--perturb", choices=["slicer", "reciprocal"],
                        help="break one formula on purpose, to see the checks fail")
    arguments = parser.parse_args()
    if arguments.perturb:
        perturb(arguments.perturb)

    check_sequence()
    check_correlator()
    check_interpolator()
    check_reciprocal()
    check_slicer()
    check_lanes()

    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
