"""Bias-corrected decision slicer."""

LARGEST_LEVEL = {0: 1, 1: 1, 2: 3, 3: 5, 4: 7}


def largest_level(modulation):
    return LARGEST_LEVEL.get(modulation, 1)


def thresholds(level, b):
    return [(2 * i * level * b) >> 12 for i in (1, 2, 3)]


def slice_component(value, limits, largest):
    magnitude = abs(value)
    count = sum(1 for limit in limits if magnitude >= limit)
    count = min(count, (largest - 1) // 2)
    decision = 2 * count + 1
    return decision if value >= 0 else -decision


def decide(ei, eq, limits, modulation):
    largest = largest_level(modulation)
    ai = slice_component(ei, limits, largest)
    aq = slice_component(eq, limits, largest)

    # 32QAM has no corner points
    if modulation == 3 and abs(ai) == 5 and abs(aq) == 5:
        if abs(ei) >= abs(eq):
            aq = 3 if aq > 0 else -3
        else:
            ai = 3 if ai > 0 else -3
    return ai, aq
