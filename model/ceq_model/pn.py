"""The 255-chip m-sequence of the PN420 head."""

LENGTH = 255


def sequence():
    bits = [0, 0, 0, 0, 0, 0, 0, 1]
    while len(bits) < LENGTH:
        i = len(bits) - 8
        bits.append(bits[i + 4] ^ bits[i + 3] ^ bits[i + 2] ^ bits[i])
    return bits


def chips():
    return [1 - 2 * bit for bit in sequence()]
