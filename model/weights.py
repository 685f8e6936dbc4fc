# Test weight generators

from chunk_codec import WEIGHTS, join_weight

# Integer arithmetic only, so every Python version and libm gives the same
# weights for a seed.
GAUSS_TERMS = 12
GAUSS_BITS = 20


def bf16_from_fraction(numerator, shift):
    """BF16 of numerator * 2**-shift, rounded to nearest even."""
    if numerator == 0:
        return 0
    sign = 0x80 if numerator < 0 else 0
    magnitude = abs(numerator)
    width = magnitude.bit_length()

    # keep eight significant bits
    if width > 8:
        drop = width - 8
        kept = magnitude >> drop
        remainder = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept == 0x100:
            kept >>= 1
            width += 1
    else:
        kept = magnitude << (8 - width)

    exponent = 127 + width - 1 - shift
    if not 1 <= exponent <= 254:
        raise ValueError("value outside the normal BF16 range")
    return join_weight(sign | (kept & 0x7F), exponent)


def gaussian_weights(rng, count=WEIGHTS, scale_shift=6):
    """Trained-weight-like values, about N(0, 2**-scale_shift)."""
    weights = []
    centre = GAUSS_TERMS << (GAUSS_BITS - 1)
    for _ in range(count):
        total = sum(rng.getrandbits(GAUSS_BITS) for _ in range(GAUSS_TERMS)) - centre
        weights.append(bf16_from_fraction(total, GAUSS_BITS + scale_shift))
    return weights


def weights_from_exponents(rng, exponents):
    """Weights with the given exponents and random signs and mantissas."""
    return [join_weight(rng.getrandbits(8), exponent) for exponent in exponents]


def pick_exponents(rng, choices, count=WEIGHTS):
    return [choices[rng.randrange(len(choices))] for _ in range(count)]


def exponent_histogram(weight_lists):
    histogram = [0] * 256
    for weights in weight_lists:
        for weight in weights:
            histogram[(weight >> 7) & 0xFF] += 1
    return histogram
