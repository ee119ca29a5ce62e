"""The PN255 of the PN420 frame header, GB 20600-2006, frame header (PN420)."""

LENGTH = 255


def sequence():
    """s[n] = s[n-1] ^ s[n-5] ^ s[n-6] ^ s[n-8], from G(x) = 1 + x + x^5 + x^6 + x^8 with x one chip of delay."""
    bits = [0, 0, 0, 0, 0, 0, 0, 1]
    while len(bits) < LENGTH:
        n = len(bits)
        bits.append(bits[n - 1] ^ bits[n - 5] ^ bits[n - 6] ^ bits[n - 8])
    return bits


def chips():
    return [1 - 2 * bit for bit in sequence()]
