#!/usr/bin/env python3
"""Write tests/cases/lane_vectors.hex from the lane reference model.

Each line holds 26 hex digits: a control byte ({3'b0, first, dtype, op}),
acc, val and the expected result, 32 bits each. The file ends with a line
whose control byte is ff, which the testbench takes as the end.
"""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import lane_model  # noqa: E402
from lane_model import OP_MAX, OP_MIN, OP_SUM, TYPE_BF16, TYPE_FP32, TYPE_INT32  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "lane_vectors.hex"
SEED = 20261223
RANDOM_COUNT = 4000

OPS = (OP_SUM, OP_MIN, OP_MAX)

FP32_WORDS = [
    0x00000000, 0x80000000,              # zeros
    0x00000001, 0x807FFFFF, 0x00400000,  # subnormals
    0x00800000, 0x80800000, 0x00800001,  # smallest normals
    0x01000000, 0x81000001,
    0x3F800000, 0xBF800000, 0x3F800001,  # one and neighbours
    0x3F7FFFFF, 0xBF7FFFFF, 0x3FFFFFFF,
    0x33800000, 0xB3800000, 0x33000000,  # half and quarter ulp of one
    0x3FC00000, 0xC0400000, 0x40490FDB,
    0x7F7FFFFF, 0xFF7FFFFF, 0x73000000,  # largest finite, half ulp of it
    0x7F000000, 0xFEFFFFFF,
    0x7F800000, 0xFF800000,              # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF,  # NaNs
]

BF16_WORDS = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x0081,
    0x3F80, 0xBF80, 0x3F81, 0x3F7F, 0xBF7F, 0x3FFF,
    0x3B80, 0xBB80, 0x3B00, 0x3FC0, 0x4049,
    0x7F7F, 0xFF7F, 0x7B00, 0x7F00,
    0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81,
]

INT32_WORDS = [
    0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000,
    0x80000001, 0x7FFFFFFE, 0x12345678, 0xEDCBA988,
]


def control(op, dtype, first):
    return (first << 4) | (dtype << 2) | op


def vector(op, dtype, first, acc, val):
    expected = lane_model.lane(op, dtype, first, acc, val)
    return control(op, dtype, first), acc, val, expected


def fp32_ties():
    """Halfway cases of addition and subtraction, rounding down and up."""
    cases = []
    for mantissa in (0x000000, 0x000001, 0x7FFFFE, 0x7FFFFF, 0x400000, 0x400001):
        for exponent in (1, 2, 127, 200, 254):
            base = (exponent << 23) | mantissa
            for shift in (24, 25, 26):
                if exponent - shift >= 1:
                    half = (exponent - shift) << 23
                    cases.append((base, half))
                    cases.append((base, half | 0x80000000))
                    cases.append((base, half | 0x000001))
                    cases.append((base | 0x80000000, half | 0x000001))
    return cases


def cancellations(fraction_bits, count):
    """Opposite signs with exponents at most one apart, near the bottom and top of the range."""
    generator = random.Random(SEED + fraction_bits)
    width = fraction_bits + 9
    cases = []
    for exponent in (1, 2, 3, fraction_bits + 1, fraction_bits + 2, 127, 253, 254):
        for _ in range(count):
            other = max(1, min(254, exponent + generator.choice((-1, 0, 1))))
            fraction = generator.getrandbits(fraction_bits)
            other_fraction = fraction ^ (generator.getrandbits(generator.randrange(1, fraction_bits + 1)))
            acc = (exponent << fraction_bits) | fraction
            val = (1 << (width - 1)) | (other << fraction_bits) | other_fraction
            cases.append((acc, val))
            cases.append((val ^ (1 << (width - 1)), acc ^ (1 << (width - 1))))
    return cases


def directed():
    vectors = []

    for acc in FP32_WORDS:
        for val in FP32_WORDS:
            for op in OPS:
                vectors.append(vector(op, TYPE_FP32, 0, acc, val))
        vectors.append(vector(OP_SUM, TYPE_FP32, 1, 0x3F800000, acc))

    for acc, val in fp32_ties():
        vectors.append(vector(OP_SUM, TYPE_FP32, 0, acc, val))
        vectors.append(vector(OP_SUM, TYPE_FP32, 0, val, acc))

    for acc, val in cancellations(23, 24):
        vectors.append(vector(OP_SUM, TYPE_FP32, 0, acc, val))

    for (upper_a, upper_b), (lower_a, lower_b) in zip(cancellations(7, 24), reversed(cancellations(7, 24))):
        vectors.append(vector(OP_SUM, TYPE_BF16, 0, (upper_a << 16) | lower_a, (upper_b << 16) | lower_b))

    # bf16 halves side by side, each pairing also crossed with another
    for upper_a in BF16_WORDS:
        for upper_b in BF16_WORDS:
            lower_a = BF16_WORDS[(BF16_WORDS.index(upper_a) + 5) % len(BF16_WORDS)]
            lower_b = BF16_WORDS[(BF16_WORDS.index(upper_b) + 11) % len(BF16_WORDS)]
            acc = (upper_a << 16) | lower_a
            val = (upper_b << 16) | lower_b
            for op in OPS:
                vectors.append(vector(op, TYPE_BF16, 0, acc, val))
                vectors.append(vector(op, TYPE_BF16, 0, (lower_a << 16) | upper_a, (lower_b << 16) | upper_b))
        vectors.append(vector(OP_SUM, TYPE_BF16, 1, 0x3F803F80, (upper_a << 16) | upper_a))

    for acc in INT32_WORDS:
        for val in INT32_WORDS:
            for op in OPS:
                vectors.append(vector(op, TYPE_INT32, 0, acc, val))
        vectors.append(vector(OP_MAX, TYPE_INT32, 1, 0x55555555, acc))

    # op 3 adds, dtype 3 runs as int32
    vectors.append(vector(3, TYPE_FP32, 0, 0x3F800000, 0x3F800000))
    vectors.append(vector(OP_MIN, 3, 0, 0x80000000, 0x00000001))
    vectors.append(vector(OP_SUM, 3, 0, 0xFFFFFFFF, 0x00000001))
    return vectors


def random_float(generator, fraction_bits, near=None):
    width = fraction_bits + 9
    sign = generator.getrandbits(1)
    kind = generator.randrange(16)
    if near is not None:
        exponent = max(0, min(255, near + generator.choice((-1, 0, 0, 1))))
    elif kind == 0:
        exponent = 0
    elif kind == 1:
        exponent = 255
    elif kind == 2:
        exponent = generator.choice((1, 2, 3, 253, 254))
    else:
        exponent = generator.randrange(256)
    fraction = generator.getrandbits(fraction_bits)
    if generator.randrange(8) == 0:
        fraction &= ~((1 << generator.randrange(fraction_bits)) - 1)
    return (sign << (width - 1)) | (exponent << fraction_bits) | fraction


def random_pair(generator, fraction_bits):
    mode = generator.randrange(4)
    if mode == 0:
        width = fraction_bits + 9
        return generator.getrandbits(width), generator.getrandbits(width)
    acc = random_float(generator, fraction_bits)
    exponent = (acc >> fraction_bits) & 0xFF
    if mode == 1:
        return acc, random_float(generator, fraction_bits, near=exponent)
    if mode == 2:
        offset = generator.randrange(-(fraction_bits + 4), fraction_bits + 5)
        return acc, random_float(generator, fraction_bits, near=max(0, min(255, exponent + offset)))
    return acc, random_float(generator, fraction_bits)


def random_vectors(count):
    generator = random.Random(SEED)
    vectors = []
    for _ in range(count):
        op = generator.choice(OPS + (OP_SUM,))
        first = 1 if generator.randrange(16) == 0 else 0
        dtype = generator.choice((TYPE_FP32, TYPE_FP32, TYPE_BF16, TYPE_INT32))
        if dtype == TYPE_FP32:
            acc, val = random_pair(generator, 23)
        elif dtype == TYPE_BF16:
            upper_a, upper_b = random_pair(generator, 7)
            lower_a, lower_b = random_pair(generator, 7)
            acc = (upper_a << 16) | lower_a
            val = (upper_b << 16) | lower_b
        else:
            acc = generator.getrandbits(32)
            val = generator.getrandbits(32)
            if generator.randrange(4) == 0:
                val = (0x80000000 - acc + generator.randrange(-2, 3)) & 0xFFFFFFFF
        vectors.append(vector(op, dtype, first, acc, val))
    return vectors


def main():
    vectors = directed() + random_vectors(RANDOM_COUNT)
    lines = ["// generated by tests/gen_lane_vectors.py from model/lane_model.py"]
    for ctl, acc, val, expected in vectors:
        lines.append(f"{ctl:02x}{acc:08x}{val:08x}{expected:08x}")
    lines.append("ff" + "0" * 24)
    OUTPUT.write_text("\n".join(lines) + "\n")
    print(f"{len(vectors)} vectors written to {OUTPUT.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
