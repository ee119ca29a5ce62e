#!/usr/bin/env python3
"""Generate the testbench vectors of every case from fixed seeds."""

import argparse
import math
import os
from dataclasses import dataclass

import numpy as np

from ceq_model import block, channel, constellation, correlator, dft_engine, lanes
from ceq_model.settings import RESET, Settings, choose_scaling, noise_variance, tap_threshold

# 130 km/h at 800 MHz
HIGHWAY_DOPPLER = 96.0
HIGH_DOPPLER = 320.0

# Mean |W| of a carrier at the mean channel power
WEIGHT_TARGET = 1200.0

# Correlator gain from chip amplitude to tap value, 255 / 4
TAP_GAIN = 63.75

HEAD_PEAK = 430.0
CASE_FLAG_BOUNDARY = 1
CASE_FLAG_ALTERNATIVE = 2


@dataclass
class Case:
    name: str
    seed: int
    constellations: list
    paths: object
    snr_db: float
    amplitude: float = 0.0
    threshold_margins: list = None
    noise_factors: list = None
    gain_factors: list = None
    level_targets: list = None
    flags: int = 0
    weight_target: float = WEIGHT_TARGET
    keep_every_tap: bool = False


@dataclass
class Vectors:
    case_words: list
    heads: list
    bodies: list
    taps: list
    responses: list
    settings: list
    symbols: list
    settings_alt: list = None
    symbols_alt: list = None


def jakes_paths(rng, profile, doppler):
    return [channel.Path(delay, channel.jakes(10.0 ** (power_db / 10.0), doppler, rng))
            for delay, power_db in profile]


def workload_paths(rng):
    # Line-of-sight path at 70% of the maximum Doppler, then scattered echoes
    profile = [(7, -6.0), (19, -8.0), (36, -11.0), (58, -14.0), (77, -17.0)]
    direct = channel.Path(0, channel.rotating(1.0, 0.7 * HIGHWAY_DOPPLER))
    return [direct] + jakes_paths(rng, profile, HIGHWAY_DOPPLER)


def faded_paths(rng):
    # A second path one sample late, 2 dB down, puts one deep fade near carrier 2,600
    null_carrier = 2600
    phase = math.pi + 2.0 * math.pi * null_carrier / dft_engine.SIZE
    return [
        channel.Path(0, channel.rotating(1.0, 4.0)),
        channel.Path(1, channel.rotating(0.8 * np.exp(1j * phase), 4.0)),
        channel.Path(23, channel.jakes(10.0 ** -1.5, HIGHWAY_DOPPLER, rng)),
    ]


def signflip_paths(rng):
    flip_start = channel.head_centre(1)
    flip_end = channel.head_centre(2)
    return [
        channel.Path(4, channel.piecewise_linear([flip_start, flip_end], [-1.0, 1.0])),
        channel.Path(21, channel.rotating(0.4 * np.exp(0.7j), 20.0)),
    ]


def longecho_paths(rng):
    # A reflector behind the receiver, its echo shifted by almost the full Doppler
    return [
        channel.Path(0, channel.rotating(1.0, 0.3 * HIGHWAY_DOPPLER)),
        channel.Path(79, channel.rotating(0.6 * np.exp(2.1j), -HIGH_DOPPLER)),
        channel.Path(33, channel.jakes(10.0 ** -1.5, HIGHWAY_DOPPLER, rng)),
    ]


def boundary_paths(rng):
    profile = [(3, -2.0), (12, -5.0), (31, -8.0), (55, -12.0)]
    direct = channel.Path(0, channel.rotating(1.0, HIGH_DOPPLER))
    return [direct] + jakes_paths(rng, profile, HIGH_DOPPLER)


def cases():
    return [
        Case("workload", 101, ["64QAM"] * 4, workload_paths, 27.0),
        Case("constellations", 202, ["4QAM", "4QAM-NR", "16QAM", "32QAM", "64QAM"], workload_paths, 27.0),
        Case("lowsnr", 303, ["16QAM"] * 3, faded_paths, 15.0),
        Case("signflip", 404, ["4QAM"] * 3, signflip_paths, 30.0, amplitude=314.0, weight_target=3000.0),
        Case("settings", 505, ["16QAM", "64QAM", "4QAM", "32QAM"], workload_paths, 26.0,
             threshold_margins=[6.0, 10.0, 14.0, 20.0], noise_factors=[0.5, 1.0, 2.0, 4.0],
             gain_factors=[1.0, 0.7, 1.3, 0.9], level_targets=[200, 256, 320, 400]),
        Case("longecho", 606, ["16QAM"] * 3, longecho_paths, 30.0),
        Case("boundary", 729, ["16QAM"] * 3, boundary_paths, 19.0, flags=CASE_FLAG_BOUNDARY),
        Case("axireset", 808, ["16QAM"] * 3, workload_paths, 27.0, gain_factors=[1.17] * 3,
             flags=CASE_FLAG_ALTERNATIVE, keep_every_tap=True),
    ]


def per_body(values, index, default):
    return default if values is None else values[index]


def head_amplitude(paths, frames):
    t = np.arange(channel.head_start(0), channel.head_start(frames) + correlator.HEAD_LENGTH)
    peak = np.max(sum(np.abs(path.gain(t)) for path in paths))
    return HEAD_PEAK / peak


def channel_power(paths, frames):
    t = np.arange(channel.body_start(0), channel.head_start(frames))
    return float(np.mean(sum(np.abs(path.gain(t)) ** 2 for path in paths)))


def symbol_errors(decisions_i, decisions_q, levels):
    sent = np.asarray(levels)
    decided = np.stack([np.asarray(decisions_i), np.asarray(decisions_q)], axis=1)
    return int(np.sum(np.any(decided != sent, axis=1)))


def generate(case, report, n_lanes):
    rng = np.random.default_rng(case.seed)
    frames = len(case.constellations)
    paths = case.paths(rng)
    amplitude = case.amplitude or head_amplitude(paths, frames)
    noise_power = amplitude ** 2 * channel_power(paths, frames) / 10.0 ** (case.snr_db / 10.0)

    levels = [constellation.random_points(name, dft_engine.SIZE, rng) for name in case.constellations]
    energies = [constellation.energy(name) for name in case.constellations]
    transmitted = [channel.body_samples(lv, energy, amplitude) for lv, energy in zip(levels, energies)]
    received = channel.simulate(paths, transmitted, amplitude, noise_power, rng)
    if received.clipped_in_window:
        raise RuntimeError(f"{case.name}: {received.clipped_in_window} window samples clip at 10 bits")
    head_taps = [correlator.correlate(*head) for head in received.heads]

    if case.keep_every_tap:
        smallest = min(i * i + q * q for taps in head_taps for i, q in zip(*taps))
        if smallest == 0:
            raise RuntimeError(f"{case.name}: a zero tap, so no threshold above 0 keeps every tap")

    vectors = Vectors([frames, frames + 1, n_lanes, case.flags, 0, 0, 0, 0], [], [], [], [], [], [])
    if case.flags & CASE_FLAG_ALTERNATIVE:
        vectors.settings_alt = []
        vectors.symbols_alt = []

    for sof_head in received.heads:
        for s, (i, q) in enumerate(zip(*sof_head)):
            vectors.heads.append(((1 if s == 0 else 0) << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF))

    statistics = []
    for f in range(frames):
        name = case.constellations[f]
        if case.keep_every_tap:
            threshold = smallest
        else:
            threshold = tap_threshold(noise_power, per_body(case.threshold_margins, f, 10.0))

        # Tap block and responses
        mean, half = block.tap_block(head_taps[f], head_taps[f + 1], threshold)
        mean_response = dft_engine.response(*mean)
        half_response = dft_engine.response(*half)
        response_power = float(np.mean(np.asarray(mean_response[0], dtype=np.float64) ** 2
                                       + np.asarray(mean_response[1], dtype=np.float64) ** 2))

        # Settings for the scaling of this body
        level_gain = 256.0 * 65536.0 / (case.weight_target * math.sqrt(response_power))
        level_gain *= per_body(case.gain_factors, f, 1.0)
        weight_shift, level = choose_scaling(level_gain, per_body(case.level_targets, f, 256))
        noise_var = round(noise_variance(case.snr_db, response_power) * per_body(case.noise_factors, f, 1.0))
        settings = Settings(constellation.modulation_code(name), threshold, noise_var, weight_shift, level)

        # Body through the DFT engine
        scale = level_gain * TAP_GAIN * math.sqrt(energies[f] / dft_engine.SIZE)
        body_i, body_q, body_peak = dft_engine.body(received.bodies[f], scale)

        result = block.equalize_body(body_i, body_q, mean_response, half_response, settings, n_lanes)
        plain = lanes.equalize_without_cancellation(body_i, body_q, result.band, settings)
        errors_plain = symbol_errors([a for a, _ in plain], [a for _, a in plain], levels[f])
        errors = [symbol_errors(p.ai, p.aq, levels[f]) for p in result.passes]

        vectors.bodies += [((i & 0xFFFFFF) << 24) | (q & 0xFFFFFF) for i, q in zip(body_i, body_q)]
        vectors.taps += block.tap_words(mean, half)
        for response in (mean_response, half_response):
            vectors.responses += [((i & 0xFFFFFF) << 24) | (q & 0xFFFFFF) for i, q in zip(*response)]
        vectors.settings += settings.words()
        vectors.symbols += result.symbols

        if vectors.settings_alt is not None:
            alt_mean, alt_half = block.tap_block(head_taps[f], head_taps[f + 1], RESET.threshold)
            if (alt_mean, alt_half) != (mean, half):
                raise RuntimeError(f"{case.name}: reset threshold changes the tap block of body {f}")
            alternative = block.equalize_body(body_i, body_q, mean_response, half_response, RESET, n_lanes)
            vectors.settings_alt += RESET.words()
            vectors.symbols_alt += alternative.symbols

        band = result.band
        statistics.append({
            "body": f, "constellation": name, "settings": settings,
            "plain": errors_plain, "passes": errors,
            "y_peak": max(max(map(abs, body_i)), max(map(abs, body_q))),
            "h_peak": max(max(map(abs, mean_response[0])), max(map(abs, mean_response[1]))),
            "dh_peak": max(max(map(abs, half_response[0])), max(map(abs, half_response[1]))),
            "w_peak": max(max(map(abs, band.wi)), max(map(abs, band.wq))),
            "w_saturated": sum(1 for wi, wq in zip(band.wi, band.wq) if wi in (-8192, 8191) or wq in (-8192, 8191)),
            "s_peak": max(max(map(abs, band.si)), max(map(abs, band.sq))),
            "s_saturated": sum(1 for si, sq in zip(band.si, band.sq) if si in (-2048, 2047) or sq in (-2048, 2047)),
            "e_peak": max(max(map(abs, result.passes[-1].ei)), max(map(abs, result.passes[-1].eq))),
            "tap_peak": max(max(map(abs, t)) for taps in head_taps for t in taps),
            "result": result, "body_i": body_i, "body_q": body_q,
            "levels": levels[f], "mean_response": mean_response, "half_response": half_response,
        })

    if case.flags & CASE_FLAG_BOUNDARY:
        check_boundary(case, statistics, n_lanes)
    report(case, amplitude, received, statistics)
    return vectors, statistics


def check_boundary(case, statistics, n_lanes):
    """Fail unless boundary decisions change between passes and the other lane count gives other symbols."""
    other_lanes = 3 - n_lanes
    for s in statistics:
        passes = s["result"].passes
        s["boundary_changes"] = sum(
            1 for k in range(1888, 1892) for p in range(1, len(passes))
            if (passes[p].ai[k], passes[p].aq[k]) != (passes[p - 1].ai[k], passes[p - 1].aq[k]))
        other = lanes.run_passes(s["body_i"], s["body_q"], s["result"].band, s["settings"], n_lanes=other_lanes)
        words = lanes.symbol_words(other[-1], s["result"].band)
        s["lane_differences"] = sum(1 for a, b in zip(words, s["result"].symbols) if a != b)
    if not all(s["boundary_changes"] for s in statistics):
        raise RuntimeError(f"{case.name}: a body without decision changes at carriers 1,888 to 1,891")
    if not any(s["lane_differences"] for s in statistics):
        raise RuntimeError(f"{case.name}: N_LANES 1 and 2 give the same symbols")


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_case(folder, vectors):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "case.hex"), vectors.case_words, 8)
    write_hex(os.path.join(folder, "heads.hex"), vectors.heads, 6)
    write_hex(os.path.join(folder, "bodies.hex"), vectors.bodies, 12)
    write_hex(os.path.join(folder, "taps.hex"), vectors.taps, 9)
    write_hex(os.path.join(folder, "responses.hex"), vectors.responses, 12)
    write_hex(os.path.join(folder, "settings.hex"), vectors.settings, 8)
    write_hex(os.path.join(folder, "symbols.hex"), vectors.symbols, 9)
    if vectors.settings_alt is not None:
        write_hex(os.path.join(folder, "settings_alt.hex"), vectors.settings_alt, 8)
        write_hex(os.path.join(folder, "symbols_alt.hex"), vectors.symbols_alt, 9)


def print_report(case, amplitude, received, statistics):
    carriers = dft_engine.SIZE
    total_plain = sum(s["plain"] for s in statistics)
    total_final = sum(s["passes"][-1] for s in statistics)
    count = carriers * len(statistics)
    print(f"{case.name}: chip amplitude {amplitude:.1f}, window peak {received.peak:.0f}, "
          f"{received.clipped} head samples clipped outside the window")
    for s in statistics:
        rates = " ".join(f"{e / carriers:.4f}" for e in s["passes"])
        settings = s["settings"]
        print(f"  body {s['body']} {s['constellation']:8s} G {settings.weight_shift} L {settings.level} "
              f"T {settings.threshold} sigma2 {settings.noise_var}  "
              f"SER no cancellation {s['plain'] / carriers:.4f}  passes {rates}")
        print(f"    peaks |tap| {s['tap_peak']} |Y| {s['y_peak']} |H| {s['h_peak']} |Dh| {s['dh_peak']} "
              f"|W| {s['w_peak']} ({s['w_saturated']} saturated) |S| {s['s_peak']} ({s['s_saturated']} saturated) "
              f"|E| {s['e_peak']}")
        if "boundary_changes" in s:
            print(f"    decision changes at carriers 1,888 to 1,891 {s['boundary_changes']}, "
                  f"symbols differing with the other lane count {s['lane_differences']}")
    change = (total_final - total_plain) / count
    print(f"  SER {total_plain / count:.4f} without cancellation, {total_final / count:.4f} after pass 4, "
          f"change {change:+.4f}")


README = """\
Test vectors of the ceq testbench.

Every file of the case folders below is generated by

    python3 model/gen_vectors.py --out tests/cases

from fixed seeds and must not be edited. Change the generator or the model and regenerate instead.

Each case folder holds plain hex files, one word per line, read with $readmemh. F is the number of
bodies of the case.

  case.hex          8 words: F, F+1 heads, N_LANES assumed, case flags, then four zero words.
                    Flag bit 0: the carriers 1,888 to 1,891 carry a large slope term.
                    Flag bit 1: settings_alt.hex and symbols_alt.hex are present.
  heads.hex         (F+1)*420 words {sof, I[9:0], Q[9:0]}, sof on sample 0 of each head.
  bodies.hex        F*3780 words {Yi[23:0], Yq[23:0]}, the DFT engine output of body f at line
                    f*3780+k.
  taps.hex          F*510 words {kind, I[15:0], Q[15:0]}, the tap block of body f, 255 mean taps and
                    then 255 half-difference taps.
  responses.hex     F*7560 words {I[23:0], Q[23:0]}, the DFT engine output for tap block f, 3780 mean
                    response words and then 3780 half-difference response words.
  settings.hex      F*5 words, for body f: MODULATION, THRESHOLD, NOISE_VAR, WEIGHT_SHIFT, LEVEL.
  symbols.hex       F*3780 words {csi[11:0], I[11:0], Q[11:0]}, the expected output of body f at line
                    f*3780+k.
  settings_alt.hex  As settings.hex with the register reset values, where flag bit 1 is set.
  symbols_alt.hex   As symbols.hex for the bodies equalized with settings_alt.hex.

In the axireset case the threshold of settings.hex is the smallest tap power of the case's heads, so
the tap blocks and responses are the same under both settings files.

Cases:

  workload        64QAM, six-path vehicular channel at 96 Hz Doppler, 27 dB SNR, F = 4.
  constellations  4QAM, 4QAM-NR, 16QAM, 32QAM and 64QAM bodies, F = 5.
  lowsnr          16QAM at 15 dB SNR with a deep fade near carrier 2,600, F = 3.
  signflip        a tap going from about -20,000 to +20,000 between heads 1 and 2, F = 3.
  settings        MODULATION, THRESHOLD, NOISE_VAR and LEVEL differ in every body, F = 4.
  longecho        an echo at delay 79 with 320 Hz Doppler, F = 3.
  boundary        320 Hz Doppler, decisions at carriers 1,888 to 1,891 change between passes, F = 3.
  axireset        16QAM with settings other than the reset values, and the reset-value files, F = 3.

The folder lanes2 holds the workload and boundary cases for N_LANES = 2, generated by

    make vectors_lanes2

which runs python3 model/gen_vectors.py --out tests/cases/lanes2 --lanes 2 --only workload boundary.
Word 2 of case.hex is 2. The other files equal the one-lane ones, except symbols.hex of boundary, which
differs at 6 carriers of body 1.

The folder band holds the band builder's own check (make band_check): its testbench, and vectors
generated by make band_vectors (python3 model/gen_band_cases.py --out tests/cases/band), described in
band/README.txt. The folders mutants, recip, floorplan, outline, kit_update, eco_checks, layout_picture,
path_excerpts, unit_operators and power hold the small bad inputs and mutants of the project's own checks, written
by hand.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder, normally tests/cases")
    parser.add_argument("--only", nargs="*", help="generate only these cases")
    parser.add_argument("--lanes", type=int, default=1, choices=(1, 2),
                        help="N_LANES of the block, 1 as built")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for case in cases():
        if arguments.only and case.name not in arguments.only:
            continue
        vectors, _ = generate(case, print_report, arguments.lanes)
        write_case(os.path.join(arguments.out, case.name), vectors)
    # The one-lane folder holds the description of both
    if arguments.lanes == 1:
        with open(os.path.join(arguments.out, "README.txt"), "w") as handle:
            handle.write(README)


if __name__ == "__main__":
    main()
