# =====================================================================
# test_fp.py
# Floating-point operator tests
# =====================================================================

import random
from fractions import Fraction

import pytest

from sph_model.fp import (FP16, FP24, FP32, fix_from_float, fix_to_float, fix_to_fp24,
                          fp16_to_24, fp24_to_16, to24, to32)

FORMATS = [FP32, FP24, FP16]


def pattern(fmt, value):
    return fmt.from_float(value)


def random_pattern(rng, fmt, spread):
    e = rng.randint(max(1, fmt.BIAS - spread), min(fmt.EMAX, fmt.BIAS + spread))
    return rng.getrandbits(1) << (fmt.width - 1) | e << fmt.F | rng.getrandbits(fmt.F)


# ---------------------------------------------------------------------
# Zero, saturation and flush
# ---------------------------------------------------------------------

@pytest.mark.parametrize("fmt", FORMATS, ids=lambda f: f.name)
def test_zero_inputs(fmt):
    dirty_zero = fmt.sign_bit | 0x5  # zero exponent, sign and fraction set
    x = pattern(fmt, 1.5)
    assert fmt.mul(dirty_zero, x) == 0
    assert fmt.mul(x, dirty_zero) == 0
    assert fmt.mul(dirty_zero, fmt.MAXF) == 0
    assert fmt.mul(fmt.MAXF, dirty_zero) == 0
    assert fmt.add(x, dirty_zero) == x
    assert fmt.add(dirty_zero, dirty_zero) == 0
    assert fmt.add(dirty_zero, x) == x
    assert fmt.eq(dirty_zero, 0)
    assert not fmt.lt(dirty_zero, 0)


@pytest.mark.parametrize("fmt", FORMATS, ids=lambda f: f.name)
def test_saturation(fmt):
    big = fmt.MAXF
    assert fmt.mul(big, fmt.TWO) == fmt.MAXF
    assert fmt.mul(big | fmt.sign_bit, fmt.TWO) == fmt.MAXF | fmt.sign_bit
    assert fmt.add(big, big) == fmt.MAXF
    assert fmt.add(fmt.neg(big), fmt.neg(big)) == fmt.MAXF | fmt.sign_bit
    # an all-ones exponent input is an ordinary number
    top = fmt.exp_mask << fmt.F
    assert fmt.mul(top, fmt.HALF) == (fmt.EMAX << fmt.F)


@pytest.mark.parametrize("fmt", FORMATS, ids=lambda f: f.name)
def test_flush(fmt):
    tiny = 1 << fmt.F  # smallest normal
    assert fmt.mul(tiny, fmt.HALF) == 0
    assert fmt.mul(tiny | fmt.sign_bit, fmt.HALF) == 0
    # difference below the smallest normal
    assert fmt.sub(tiny | 1, tiny) == 0
    assert fmt.sub(tiny, tiny | 1) == 0


# ---------------------------------------------------------------------
# Cancellation, ties and truncation in add
# ---------------------------------------------------------------------

@pytest.mark.parametrize("fmt", FORMATS, ids=lambda f: f.name)
def test_cancellation(fmt):
    rng = random.Random(11)
    for _ in range(500):
        a = random_pattern(rng, fmt, 8)
        assert fmt.add(a, fmt.neg(a)) == 0
        assert fmt.add(fmt.neg(a), a) == 0
        assert fmt.sub(a, a) == 0
    # one unit in the last place survives exactly
    one = fmt.ONE
    assert fmt.sub(one | 1, one) == (fmt.BIAS - fmt.F) << fmt.F


@pytest.mark.parametrize("fmt", FORMATS, ids=lambda f: f.name)
def test_equal_magnitude_tie(fmt):
    rng = random.Random(12)
    for _ in range(200):
        a = random_pattern(rng, fmt, 8) & ~fmt.sign_bit
        assert fmt.add(a, a) == fmt.mul(a, fmt.TWO)
        negative = a | fmt.sign_bit
        assert fmt.add(negative, negative) == fmt.mul(negative, fmt.TWO)
        assert fmt.add(a, negative) == 0
        assert fmt.add(negative, a) == 0


def test_add_vectors():
    # guard bits hold 2^-17 below 1.0 but not 2^-20
    assert FP24.sub(FP24.ONE, pattern(FP24, 2.0 ** -17)) == 0x3F7FFF
    assert FP24.sub(FP24.ONE, pattern(FP24, 2.0 ** -20)) == FP24.ONE
    # truncation toward zero for both signs
    assert FP24.add(FP24.ONE, pattern(FP24, 2.0 ** -16)) == FP24.ONE
    assert FP24.add(FP24.neg(FP24.ONE), pattern(FP24, -(2.0 ** -16))) == FP24.neg(FP24.ONE)
    assert FP24.add(pattern(FP24, 1.5), pattern(FP24, 2.25)) == pattern(FP24, 3.75)


@pytest.mark.parametrize("fmt", FORMATS, ids=lambda f: f.name)
def test_mul_truncates_exact_product(fmt):
    rng = random.Random(13)
    for _ in range(2000):
        a = random_pattern(rng, fmt, 6)
        b = random_pattern(rng, fmt, 6)
        exact = fmt.to_fraction(a) * fmt.to_fraction(b)
        assert fmt.mul(a, b) == fmt.from_float(exact)


@pytest.mark.parametrize("fmt", FORMATS, ids=lambda f: f.name)
def test_add_near_exponents_truncates_exact_sum(fmt):
    rng = random.Random(14)
    for _ in range(2000):
        a = random_pattern(rng, fmt, 1)
        b = random_pattern(rng, fmt, 1)
        exact = fmt.to_fraction(a) + fmt.to_fraction(b)
        assert fmt.add(a, b) == fmt.from_float(exact)


# ---------------------------------------------------------------------
# Comparisons
# ---------------------------------------------------------------------

def test_comparisons():
    minus_one = pattern(FP24, -1.0)
    assert FP24.lt(minus_one, 0)
    assert FP24.lt(pattern(FP24, -2.0), minus_one)
    assert FP24.ge(0, FP24.sign_bit)
    assert FP24.le(FP24.sign_bit, 0)
    assert FP24.gt(FP24.ONE, pattern(FP24, 0.99))
    assert FP24.abs(minus_one) == FP24.ONE
    assert FP24.neg(0) == 0


# ---------------------------------------------------------------------
# Reciprocal, reciprocal square root and square root
# ---------------------------------------------------------------------

@pytest.mark.parametrize("fmt", [FP32, FP24], ids=lambda f: f.name)
def test_recip_error(fmt):
    rng = random.Random(21)
    bound = Fraction(1, 2 ** 13)
    for _ in range(4000):
        x = random_pattern(rng, fmt, 100)
        y = fmt.recip(x)
        assert (y >> (fmt.width - 1)) == (x >> (fmt.width - 1))
        error = abs(fmt.to_fraction(x) * fmt.to_fraction(y) - 1)
        assert error <= bound


@pytest.mark.parametrize("fmt", [FP32, FP24], ids=lambda f: f.name)
def test_rsqrt_error(fmt):
    rng = random.Random(22)
    bound = Fraction(1, 2 ** 13)
    for _ in range(4000):
        x = random_pattern(rng, fmt, 100) & ~fmt.sign_bit
        y = fmt.to_fraction(fmt.rsqrt(x))
        error = abs(fmt.to_fraction(x) * y * y - 1) / 2
        assert error <= bound


@pytest.mark.parametrize("fmt", FORMATS, ids=lambda f: f.name)
def test_recip_rsqrt_special(fmt):
    assert fmt.recip(0) == fmt.MAXF
    assert fmt.recip(fmt.sign_bit) == fmt.MAXF
    assert fmt.rsqrt(0) == fmt.MAXF
    assert fmt.sqrt(0) == 0
    # seed exponent at or below zero flushes
    assert fmt.recip((2 * fmt.BIAS - 1) << fmt.F) == 0


def test_recip_rsqrt_vectors():
    # a one-step Newton from a truncated seed lands just below exact powers of two
    assert FP32.recip(FP32.ONE) == 0x3F7FFF00
    assert FP32.rsqrt(FP32.ONE) == 0x3F7FFE80
    assert FP24.recip(FP24.ONE) == 0x3F7FFF
    assert FP24.rsqrt(FP24.ONE) == 0x3F7FFD
    assert FP24.sqrt(FP24.FOUR) == 0x3FFFFD
    assert FP24.recip(pattern(FP24, -2.0)) == 0xBEFFFF


def test_sqrt_values():
    for value in (0.25, 2.0, 9.0, 1e6, 3e-5):
        x = pattern(FP32, value)
        root = FP32.to_fraction(FP32.sqrt(x))
        assert abs(root * root / FP32.to_fraction(x) - 1) <= Fraction(1, 2 ** 12)


# ---------------------------------------------------------------------
# Fixed-point and width conversions
# ---------------------------------------------------------------------

def test_fix_to_fp24_vectors():
    assert fix_to_fp24(0) == 0
    assert fix_to_fp24(1) == pattern(FP24, 2.0 ** -16)
    assert fix_to_fp24(0x10000) == FP24.ONE
    assert fix_to_fp24(-0x18000) == pattern(FP24, -1.5)
    assert fix_to_fp24(-(1 << 31)) == pattern(FP24, -32768.0)
    assert fix_to_fp24(0x7FFFFFFF) == 0x46FFFF
    assert fix_to_fp24(0xFFFFFFFF) == pattern(FP24, -(2.0 ** -16))
    assert fix_from_float(-1.5) == 0xFFFE8000
    assert fix_to_float(0xFFFE8000) == -1.5


def test_fix_to_fp24_truncates():
    rng = random.Random(31)
    for _ in range(3000):
        word = rng.getrandbits(32)
        signed = word - (1 << 32) if word >> 31 else word
        assert fix_to_fp24(word) == FP24.from_float(Fraction(signed, 65536))


def test_width_changes():
    rng = random.Random(32)
    for _ in range(1000):
        x = random_pattern(rng, FP24, 100)
        assert to24(to32(x)) == x
        assert FP32.to_fraction(to32(x)) == FP24.to_fraction(x)
        wide = random_pattern(rng, FP32, 100)
        assert to24(wide) == FP24.from_float(FP32.to_fraction(wide))
    for _ in range(1000):
        c = random_pattern(rng, FP16, 14)
        assert fp24_to_16(fp16_to_24(c)) == c
    assert fp16_to_24(0x0123) == 0
    assert fp24_to_16(pattern(FP24, 1e6)) == FP16.MAXF
    assert fp24_to_16(pattern(FP24, -1e6)) == FP16.MAXF | FP16.sign_bit
    assert fp24_to_16(pattern(FP24, 1e-6)) == 0
