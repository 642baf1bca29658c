"""Bit-exact reference of one 32-bit add lane.

Floating-point results are found from the exact value of the operands as
integers, then rounded once, so the model shares no structure with the
alignment and normalization of the hardware.
"""

OP_SUM = 0
OP_MIN = 1
OP_MAX = 2

TYPE_FP32 = 0
TYPE_BF16 = 1
TYPE_INT32 = 2

MASK32 = 0xFFFFFFFF


class Format:
    def __init__(self, fraction_bits):
        self.fraction_bits = fraction_bits
        self.width = fraction_bits + 9
        self.sign_bit = 1 << (self.width - 1)
        self.fraction_mask = (1 << fraction_bits) - 1
        self.quiet_nan = (0xFF << fraction_bits) | (1 << (fraction_bits - 1))
        self.infinity = 0xFF << fraction_bits

    def fields(self, word):
        sign = (word >> (self.width - 1)) & 1
        exponent = (word >> self.fraction_bits) & 0xFF
        fraction = word & self.fraction_mask
        return sign, exponent, fraction

    def is_nan(self, word):
        _, exponent, fraction = self.fields(word)
        return exponent == 0xFF and fraction != 0

    def is_infinity(self, word):
        _, exponent, fraction = self.fields(word)
        return exponent == 0xFF and fraction == 0

    def canonical(self, word):
        sign, exponent, fraction = self.fields(word)
        if exponent == 0xFF and fraction != 0:
            return self.quiet_nan
        if exponent == 0:
            return sign << (self.width - 1)
        return word

    def units(self, word):
        """Signed value of a finite word in units of the smallest subnormal step."""
        sign, exponent, fraction = self.fields(word)
        if exponent == 0:
            return 0
        magnitude = ((1 << self.fraction_bits) | fraction) << (exponent - 1)
        return -magnitude if sign else magnitude

    def order_key(self, word):
        """Total order of canonical non-NaN words, with -0 below +0."""
        word = self.canonical(word)
        sign, exponent, fraction = self.fields(word)
        magnitude = (exponent << self.fraction_bits) | fraction
        return (-magnitude - 1) if sign else magnitude

    def encode(self, sign, units):
        """Round a nonzero magnitude to nearest even and pack it."""
        precision = self.fraction_bits + 1
        length = units.bit_length()
        if length > precision:
            drop = length - precision
            mantissa = units >> drop
            remainder = units & ((1 << drop) - 1)
            half = 1 << (drop - 1)
            if remainder > half or (remainder == half and mantissa & 1):
                mantissa += 1
            if mantissa >> precision:
                mantissa >>= 1
                drop += 1
        else:
            drop = length - precision
            mantissa = units << -drop
        exponent = drop + 1
        if exponent <= 0:
            return sign << (self.width - 1)
        if exponent >= 0xFF:
            return (sign << (self.width - 1)) | self.infinity
        return (sign << (self.width - 1)) | (exponent << self.fraction_bits) | (mantissa & self.fraction_mask)

    def add(self, acc, val):
        if self.is_nan(acc) or self.is_nan(val):
            return self.quiet_nan
        sign_a = acc >> (self.width - 1)
        sign_b = val >> (self.width - 1)
        if self.is_infinity(acc) and self.is_infinity(val):
            return acc if sign_a == sign_b else self.quiet_nan
        if self.is_infinity(acc):
            return acc
        if self.is_infinity(val):
            return val
        exact = self.units(acc) + self.units(val)
        if exact == 0:
            both_negative = sign_a and sign_b
            return self.sign_bit if both_negative else 0
        return self.encode(1 if exact < 0 else 0, abs(exact))

    def select(self, op, acc, val):
        if self.is_nan(acc) or self.is_nan(val):
            return self.quiet_nan
        a = self.canonical(acc)
        b = self.canonical(val)
        a_less = self.order_key(a) < self.order_key(b)
        if op == OP_MIN:
            return a if a_less else b
        return b if a_less else a

    def compute(self, op, first, acc, val):
        if first:
            return self.canonical(val)
        if op in (OP_MIN, OP_MAX):
            return self.select(op, acc, val)
        return self.add(acc, val)


FP32 = Format(23)
BF16 = Format(7)


def signed32(word):
    return word - (1 << 32) if word & 0x80000000 else word


def integer_lane(op, first, acc, val):
    if first:
        return val
    if op == OP_MIN:
        return acc if signed32(acc) < signed32(val) else val
    if op == OP_MAX:
        return val if signed32(acc) < signed32(val) else acc
    return (acc + val) & MASK32


def lane(op, dtype, first, acc, val):
    """Result of one lane; op 3 adds and dtype 3 runs as INT32."""
    op &= 3
    dtype &= 3
    acc &= MASK32
    val &= MASK32
    if op == 3:
        op = OP_SUM
    if dtype == TYPE_FP32:
        return FP32.compute(op, first, acc, val)
    if dtype == TYPE_BF16:
        upper = BF16.compute(op, first, acc >> 16, val >> 16)
        lower = BF16.compute(op, first, acc & 0xFFFF, val & 0xFFFF)
        return (upper << 16) | lower
    return integer_lane(op, first, acc, val)
