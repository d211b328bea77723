#!/usr/bin/env python3
"""Write the FP32 reduce unit's test vectors to fp_vectors.hex.

The reference is numpy float32 arithmetic (round to nearest even) with the
reduction rules of the interface specification applied on top: subnormal
operands and results are flushed to signed zeros, every NaN result is
0x7FC00000, and min orders -0 below +0 and ignores a single NaN.

The output starts with one comment line naming this script. The first data
word is the vector count, and each vector that follows is one line of four
words: op (0 add, 1 min), old, value and the expected result.
"""

import pathlib

import numpy as np

CANONICAL_NAN = 0x7FC00000
SEED = 2024
OUTPUT = pathlib.Path(__file__).with_name("fp_vectors.hex")


def to_float(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def to_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def flush(bits):
    if bits & 0x7F800000 == 0:
        return bits & 0x80000000
    return bits


def is_nan(bits):
    return bits & 0x7F800000 == 0x7F800000 and bits & 0x007FFFFF != 0


def reduce_add(old, value):
    old = flush(old)
    value = flush(value)
    if is_nan(old) or is_nan(value):
        return CANONICAL_NAN
    with np.errstate(all="ignore"):
        result = to_bits(to_float(old) + to_float(value))
    if is_nan(result):
        return CANONICAL_NAN
    return flush(result)


def reduce_min(old, value):
    old = flush(old)
    value = flush(value)
    if is_nan(old) and is_nan(value):
        return CANONICAL_NAN
    if is_nan(old):
        return value
    if is_nan(value):
        return old
    old_float = to_float(old)
    value_float = to_float(value)
    if old_float < value_float:
        return old
    if value_float < old_float:
        return value
    # Equal values differ only in the sign of a zero, and -0 is the smaller.
    return old | value


def make(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# Corner operands
CORNERS = [
    0x00000000, 0x80000000,                      # zeros
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,  # subnormals
    0x00400000, 0x80400000,
    0x00800000, 0x80800000, 0x00800001, 0x80FFFFFF,  # smallest normals
    0x01000000, 0x81000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF7FFFFF,  # around one
    0x3FC00000, 0x40000000, 0xC0000000,
    0x34000000, 0x33800000, 0xB3800000, 0x33000000,  # one ulp and below
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F7FFFFE,  # largest
    0x7F800000, 0xFF800000,                      # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,  # NaNs
]


def random_vectors(rng, count):
    words = rng.integers(0, 1 << 32, size=(count, 2), dtype=np.uint64)
    return [(int(old), int(value)) for old, value in words]


def close_exponents(rng, count, spread):
    pairs = []
    for _ in range(count):
        exponent = int(rng.integers(1 + spread, 255 - spread))
        other = exponent + int(rng.integers(-spread, spread + 1))
        pairs.append((
            make(int(rng.integers(2)), exponent, int(rng.integers(1 << 23))),
            make(int(rng.integers(2)), other, int(rng.integers(1 << 23))),
        ))
    return pairs


def exponent_range(rng, count, low, high):
    pairs = []
    for _ in range(count):
        pairs.append((
            make(int(rng.integers(2)), int(rng.integers(low, high + 1)), int(rng.integers(1 << 23))),
            make(int(rng.integers(2)), int(rng.integers(low, high + 1)), int(rng.integers(1 << 23))),
        ))
    return pairs


def rounding_ties(rng, count):
    # The small operand lands exactly half an ulp (or 1.5 ulp) below the big
    # one's last bit, with sticky bits set or clear.
    pairs = []
    for _ in range(count):
        exponent = int(rng.integers(30, 250))
        big = make(int(rng.integers(2)), exponent, int(rng.integers(1 << 23)))
        distance = int(rng.integers(23, 26))
        fraction = int(rng.choice([0, 0x400000, 0x000001, 0x7FFFFF]))
        small = make(int(rng.integers(2)), exponent - distance, fraction)
        pairs.append((big, small) if rng.integers(2) else (small, big))
    return pairs


def mantissa_carries(rng, count):
    pairs = []
    for _ in range(count):
        exponent = int(rng.integers(1, 254))
        sign = int(rng.integers(2))
        big = make(sign, exponent, 0x7FFFFF - int(rng.integers(4)))
        small = make(sign, max(exponent - int(rng.integers(0, 27)), 1), int(rng.integers(1 << 23)))
        pairs.append((big, small))
    return pairs


def cancellations(rng, count):
    pairs = []
    for _ in range(count):
        operand = make(int(rng.integers(2)), int(rng.integers(1, 255)), int(rng.integers(1 << 23)))
        near = operand ^ 0x80000000
        if rng.integers(2):
            near ^= int(rng.integers(1, 8))
        pairs.append((operand, near))
    return pairs


def main():
    rng = np.random.default_rng(SEED)
    pairs = [(old, value) for old in CORNERS for value in CORNERS]
    vectors = [(op, old, value) for op in (0, 1) for old, value in pairs]

    for op, scale in ((0, 2), (1, 1)):
        groups = [
            random_vectors(rng, 300 * scale),
            close_exponents(rng, 500 * scale, 1),
            close_exponents(rng, 300 * scale, 30),
            exponent_range(rng, 100 * scale, 248, 254),
            exponent_range(rng, 100 * scale, 1, 26),
            rounding_ties(rng, 150 * scale),
            mantissa_carries(rng, 100 * scale),
            cancellations(rng, 100 * scale),
        ]
        for group in groups:
            vectors.extend((op, old, value) for old, value in group)

    lines = [f"// Generated by tests/cases/gen_fp_vectors.py, do not edit", f"{len(vectors):08x}"]
    for op, old, value in vectors:
        expected = reduce_min(old, value) if op else reduce_add(old, value)
        lines.append(f"{op:08x} {old:08x} {value:08x} {expected:08x}")
    OUTPUT.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
