# =====================================================================
# fp.py
# Bit-exact floating-point operators on integer patterns
# =====================================================================

from fractions import Fraction
from math import isqrt

GUARD = 3


class Format:
    """One floating-point format: sign, biased exponent, hidden-one fraction.

    Every operator takes and returns unsigned integer bit patterns. A zero
    exponent field reads as zero whatever the fraction, the all-ones exponent
    reads as an ordinary number and is never produced, results truncate
    toward zero, overflow saturates and underflow flushes to +0.
    """

    def __init__(self, name, exp_bits, frac_bits):
        self.name = name
        self.E = exp_bits
        self.F = frac_bits
        self.width = 1 + exp_bits + frac_bits
        self.mask = (1 << self.width) - 1
        self.frac_mask = (1 << frac_bits) - 1
        self.exp_mask = (1 << exp_bits) - 1
        self.sign_bit = 1 << (exp_bits + frac_bits)
        self.BIAS = (1 << (exp_bits - 1)) - 1
        self.EMAX = (1 << exp_bits) - 2
        self.MAXF = (self.EMAX << frac_bits) | self.frac_mask

        # constants
        self.ZERO = 0
        self.HALF = (self.BIAS - 1) << frac_bits
        self.ONE = self.BIAS << frac_bits
        self.TWO = (self.BIAS + 1) << frac_bits
        self.THREEHALF = (self.BIAS << frac_bits) | (1 << (frac_bits - 1))
        self.FOUR = (self.BIAS + 2) << frac_bits

    def __repr__(self):
        return "Format(%s)" % self.name

    # -----------------------------------------------------------------
    # Fields
    # -----------------------------------------------------------------

    def fields(self, a):
        a &= self.mask
        return a >> (self.E + self.F), (a >> self.F) & self.exp_mask, a & self.frac_mask

    def pack(self, s, e, f):
        if e <= 0:
            return 0
        if e > self.EMAX:
            return (s << (self.E + self.F)) | self.MAXF
        return (s << (self.E + self.F)) | (e << self.F) | (f & self.frac_mask)

    def is_zero(self, a):
        return ((a >> self.F) & self.exp_mask) == 0

    # -----------------------------------------------------------------
    # Sign operations
    # -----------------------------------------------------------------

    def neg(self, a):
        a &= self.mask
        if self.is_zero(a):
            return a
        return a ^ self.sign_bit

    def abs(self, a):
        return a & self.mask & ~self.sign_bit

    # -----------------------------------------------------------------
    # Multiply
    # -----------------------------------------------------------------

    def mul(self, a, b):
        F = self.F
        sa, ea, fa = self.fields(a)
        sb, eb, fb = self.fields(b)
        if ea == 0 or eb == 0:
            return 0
        s = sa ^ sb
        p = ((1 << F) | fa) * ((1 << F) | fb)
        if (p >> (2 * F + 1)) & 1:
            frac = (p >> (F + 1)) & self.frac_mask
            e = ea + eb - self.BIAS + 1
        else:
            frac = (p >> F) & self.frac_mask
            e = ea + eb - self.BIAS
        return self.pack(s, e, frac)

    # -----------------------------------------------------------------
    # Add and subtract
    # -----------------------------------------------------------------

    def add(self, a, b):
        F = self.F
        a &= self.mask
        b &= self.mask
        sa, ea, fa = self.fields(a)
        sb, eb, fb = self.fields(b)
        if eb == 0:
            return a if ea != 0 else 0
        if ea == 0:
            return b

        # larger magnitude first, a wins a tie
        if ((eb << F) | fb) > ((ea << F) | fa):
            s_big, e_big, f_big, e_small, f_small = sb, eb, fb, ea, fa
            s_small = sa
        else:
            s_big, e_big, f_big, e_small, f_small = sa, ea, fa, eb, fb
            s_small = sb
        d = e_big - e_small
        m_big = ((1 << F) | f_big) << GUARD
        m_small = (((1 << F) | f_small) << GUARD) >> d

        if s_big == s_small:
            m = m_big + m_small
        else:
            m = m_big - m_small
        if m == 0:
            return 0

        n = m.bit_length() - 1
        e = e_big + n - (F + GUARD)
        if n >= F:
            frac = (m >> (n - F)) & self.frac_mask
        else:
            frac = (m << (F - n)) & self.frac_mask
        return self.pack(s_big, e, frac)

    def sub(self, a, b):
        return self.add(a, self.neg(b))

    # -----------------------------------------------------------------
    # Comparisons on signed magnitudes
    # -----------------------------------------------------------------

    def key(self, a):
        s, e, f = self.fields(a)
        if e == 0:
            return 0
        magnitude = (e << self.F) | f
        return -magnitude if s else magnitude

    def lt(self, a, b):
        return self.key(a) < self.key(b)

    def le(self, a, b):
        return self.key(a) <= self.key(b)

    def gt(self, a, b):
        return self.key(a) > self.key(b)

    def ge(self, a, b):
        return self.key(a) >= self.key(b)

    def eq(self, a, b):
        return self.key(a) == self.key(b)

    def min(self, a, b):
        return b if self.lt(b, a) else a

    def max(self, a, b):
        return b if self.gt(b, a) else a

    # -----------------------------------------------------------------
    # Reciprocal, one seed and one Newton step
    # -----------------------------------------------------------------

    def recip_seed(self, a):
        F = self.F
        _, e, f = self.fields(a)
        k = f >> (F - 7)
        s = (1 << 17) // (256 + 2 * k + 1)
        ey = 2 * self.BIAS - 1 - e
        return ey, (s - 256) << (F - 8)

    def recip(self, a):
        sign, e, _ = self.fields(a)
        if e == 0:
            return self.MAXF
        ey, seed_frac = self.recip_seed(a)
        if ey <= 0:
            return 0
        if ey > self.EMAX:
            return (sign << (self.E + self.F)) | self.MAXF
        y0 = (ey << self.F) | seed_frac

        t = self.mul(self.abs(a), y0)
        t = self.sub(self.TWO, t)
        y = self.mul(y0, t)
        if y == 0:
            return 0
        return y | (sign << (self.E + self.F))

    # -----------------------------------------------------------------
    # Reciprocal square root and square root
    # -----------------------------------------------------------------

    def rsqrt_seed(self, a):
        F = self.F
        _, e, f = self.fields(a)
        t = e - self.BIAS
        odd = t & 1
        j = f >> (F - 6)
        m = (128 + 2 * j + 1) * (2 if odd else 1)
        s = isqrt((1 << 25) // m)
        ey = self.BIAS - 1 - (t >> 1)
        return ey, (s - 256) << (F - 8)

    def rsqrt(self, a):
        _, e, _ = self.fields(a)
        if e == 0:
            return self.MAXF
        x = self.abs(a)
        ey, seed_frac = self.rsqrt_seed(x)
        y0 = (ey << self.F) | seed_frac

        t = self.mul(x, y0)
        t = self.mul(t, y0)
        t = self.mul(t, self.HALF)
        t = self.sub(self.THREEHALF, t)
        return self.mul(y0, t)

    def sqrt(self, a):
        if self.is_zero(a):
            return 0
        return self.mul(a, self.rsqrt(a))

    # -----------------------------------------------------------------
    # Float helpers, for tests and case generation only
    # -----------------------------------------------------------------

    def from_float(self, value):
        """Nearest pattern toward zero, saturating and flushing as the operators do."""
        q = Fraction(value)
        if q == 0:
            return 0
        s = 1 if q < 0 else 0
        q = -q if s else q
        e = q.numerator.bit_length() - q.denominator.bit_length()
        if Fraction(2) ** e > q:
            e -= 1
        if Fraction(2) ** (e + 1) <= q:
            e += 1
        frac = int(q / (Fraction(2) ** e) * (1 << self.F)) & self.frac_mask
        return self.pack(s, e + self.BIAS, frac)

    def to_fraction(self, a):
        s, e, f = self.fields(a)
        if e == 0:
            return Fraction(0)
        value = Fraction((1 << self.F) | f, 1 << self.F) * Fraction(2) ** (e - self.BIAS)
        return -value if s else value

    def to_float(self, a):
        return float(self.to_fraction(a))


FP32 = Format("FP32", 8, 23)
FP24 = Format("FP24", 8, 15)
FP16 = Format("FP16", 5, 10)


# =====================================================================
# Conversions
# =====================================================================

def fix_to_fp24(v):
    """Signed Q16.16 word (any integer, taken modulo 2^32) to FP24."""
    v &= 0xFFFFFFFF
    if v == 0:
        return 0
    s = v >> 31
    mag = ((1 << 32) - v) if s else v
    p = mag.bit_length() - 1
    e = 127 + p - 16
    if p >= 15:
        frac = (mag >> (p - 15)) & 0x7FFF
    else:
        frac = (mag << (15 - p)) & 0x7FFF
    return (s << 23) | (e << 15) | frac


def to32(x):
    """FP24 to FP32, bit wiring: sign and exponent kept, fraction padded."""
    x &= 0xFFFFFF
    return ((x >> 15) << 23) | ((x & 0x7FFF) << 8)


def to24(x):
    """FP32 to FP24, bit wiring: fraction truncated."""
    x &= 0xFFFFFFFF
    return ((x >> 23) << 15) | ((x >> 8) & 0x7FFF)


def fp16_to_24(c):
    s, e, f = FP16.fields(c)
    if e == 0:
        return 0
    return (s << 23) | ((e - 15 + 127) << 15) | (f << 5)


def fp24_to_16(x):
    s, e, f = FP24.fields(x)
    e16 = e - 127 + 15
    if e == 0 or e16 <= 0:
        return 0
    if e16 > 30:
        return (s << 15) | FP16.MAXF
    return (s << 15) | (e16 << 10) | (f >> 5)


def fix_from_float(value):
    """Q16.16 word, rounded toward zero, for tests and case generation."""
    return int(Fraction(value) * 65536) & 0xFFFFFFFF


def fix_to_float(word):
    word &= 0xFFFFFFFF
    if word >> 31:
        word -= 1 << 32
    return word / 65536.0
