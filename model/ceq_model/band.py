"""Band builder: MMSE weight, channel state and slope term per carrier."""

from dataclasses import dataclass

from .fixed import field, saturate


@dataclass
class Reciprocal:
    d: int
    n: int
    dn: int
    r: int
    pn: int


@dataclass
class Band:
    wi: list
    wq: list
    si: list
    sq: list
    b: list


def leading_zeros(value, bits):
    return bits - value.bit_length()


def reciprocal(p, noise_var):
    d = p + noise_var
    n = leading_zeros(d, 48)
    dn = (d << n) >> 32
    r = (1 << 31) // dn
    pn = (p << n) >> 32
    return Reciprocal(d, n, dn, r, pn)


def shift(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def weight(hi, hq, noise_var, weight_shift):
    """Return (Wi, Wq, b) of one carrier."""
    p = hi * hi + hq * hq
    if p + noise_var == 0:
        return 0, 0, 0
    rec = reciprocal(p, noise_var)
    b = min(4095, (rec.pn * rec.r) >> 19)
    s = 63 - rec.n - weight_shift
    wi = saturate(shift(hi * rec.r, s), 14)
    wq = saturate(shift(-hq * rec.r, s), 14)
    return wi, wq, b


def slope(dhi, dhq, level, weight_shift):
    e = max(0, weight_shift - 13)
    return saturate((dhi * level) >> e, 12), saturate((dhq * level) >> e, 12)


def build(mean_response, half_response, settings):
    """Band of one body from the mean and half-difference responses ((I list, Q list) each)."""
    band = Band([], [], [], [], [])
    for hi, hq in zip(*mean_response):
        wi, wq, b = weight(hi, hq, settings.noise_var, settings.weight_shift)
        band.wi.append(wi)
        band.wq.append(wq)
        band.b.append(b)
    for dhi, dhq in zip(*half_response):
        si, sq = slope(dhi, dhq, settings.level, settings.weight_shift)
        band.si.append(si)
        band.sq.append(sq)
    return band


def pack_weight(wi, wq, si, sq, b):
    return (field(wi, 14) << 50) | (field(wq, 14) << 36) | (field(si, 12) << 24) | (field(sq, 12) << 12) | field(b, 12)


def weight_words(band):
    return [pack_weight(*values) for values in zip(band.wi, band.wq, band.si, band.sq, band.b)]
