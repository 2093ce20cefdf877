# =====================================================================
# kernel.py
# Cubic spline kernel tables and neighbour scale
# =====================================================================

"""Kernel tables for the kernel unit.

The kernel is the 3D M4 cubic spline with support q < 2,

    w(q) = (1/pi) (1 - 3/2 q^2 + 3/4 q^3)     0 <= q < 1
    w(q) = (1/pi) (2 - q)^3 / 4               1 <= q < 2

so that W(r, h) = w(r/h) / h^3. The hardware evaluates two cubics in q^2
on eight segments [s/2, (s+1)/2) of q^2: W = w(q) and F = dw/d(q^2), the
latter being (dw/dq) / (2q),

    F(q) = (1/pi) (-3/2 + 9/8 q)              0 <= q < 1
    F(q) = -(3/8)(1/pi) (2 - q)^2 / q         1 <= q < 2

Each segment is a weighted least-squares fit on the sample points
q = k/1024 that fall in the segment, weighted by q so that the samples
are uniform in q^2. The fit is solved in exact rational arithmetic, with
pi replaced by a fixed 40-digit rational, so the tables do not depend on
the host's floating point. Coefficients are rounded to the nearest FP24.

Neighbour number. The density pass sums S1 = sum_j w(q_ij). The number
density around particle i is n = S1 / h^3, and the smoothed neighbour
number is the count inside the sphere of radius 2h,

    N = (4/3) pi (2h)^3 n = (32/3) pi S1,

so nscale = 32 pi / 3 (about 33.51) and N does not depend on h directly.
"""

from fractions import Fraction

from .fp import FP24

PI = Fraction(3141592653589793238462643383279502884197, 10 ** 39)
SEGMENTS = 8
SAMPLES_PER_UNIT = 1024
NSCALE = Fraction(32, 3) * PI


# ---------------------------------------------------------------------
# Exact kernel
# ---------------------------------------------------------------------

def w_exact(q):
    if q < 1:
        return (1 - Fraction(3, 2) * q * q + Fraction(3, 4) * q * q * q) / PI
    if q < 2:
        return (2 - q) ** 3 / 4 / PI
    return Fraction(0)


def f_exact(q):
    if q < 1:
        return (Fraction(-3, 2) + Fraction(9, 8) * q) / PI
    if q < 2:
        return -Fraction(3, 8) * (2 - q) ** 2 / q / PI
    return Fraction(0)


# ---------------------------------------------------------------------
# Least-squares fit
# ---------------------------------------------------------------------

def _solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for col in range(size):
        pivot = next(r for r in range(col, size) if rows[r][col] != 0)
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col and rows[r][col] != 0:
                ratio = rows[r][col] / rows[col][col]
                rows[r] = [a - ratio * b for a, b in zip(rows[r], rows[col])]
    return [rows[r][size] / rows[r][r] for r in range(size)]


def fit_segment(function, segment):
    low = Fraction(segment, 2)
    high = Fraction(segment + 1, 2)
    normal = [[Fraction(0)] * 4 for _ in range(4)]
    right = [Fraction(0)] * 4
    for k in range(2 * SAMPLES_PER_UNIT):
        q = Fraction(k, SAMPLES_PER_UNIT)
        x = q * q
        if not (low <= x < high):
            continue
        weight = q if q > 0 else Fraction(1, 2 * SAMPLES_PER_UNIT)
        powers = [Fraction(1), x, x * x, x * x * x]
        y = function(q)
        for r in range(4):
            right[r] += weight * powers[r] * y
            for c in range(4):
                normal[r][c] += weight * powers[r] * powers[c]
    return _solve(normal, right)


# ---------------------------------------------------------------------
# FP24 tables
# ---------------------------------------------------------------------

def fp24_nearest(value):
    """Nearest FP24 pattern to a rational value, ties away from zero."""
    value = Fraction(value)
    low = FP24.from_float(value)
    if low == FP24.MAXF or low == FP24.MAXF | FP24.sign_bit:
        return low
    _, exponent, _ = FP24.fields(low)
    if exponent == 0:
        step = Fraction(2) ** (1 - FP24.BIAS)
        high = FP24.from_float(step if value > 0 else -step)
    else:
        high = low + 1
    error_low = abs(value - Fraction(FP24.to_float(low)))
    error_high = abs(value - Fraction(FP24.to_float(high)))
    return high if error_high <= error_low else low


_tables = None


def tables():
    """Per segment: ([W c0..c3], [F c0..c3]) as FP24 patterns."""
    global _tables
    if _tables is None:
        result = []
        for segment in range(SEGMENTS):
            w_coeffs = [fp24_nearest(c) for c in fit_segment(w_exact, segment)]
            f_coeffs = [fp24_nearest(c) for c in fit_segment(f_exact, segment)]
            result.append((w_coeffs, f_coeffs))
        _tables = result
    return _tables


def nscale_fp24():
    return fp24_nearest(NSCALE)


# ---------------------------------------------------------------------
# Hardware evaluation
# ---------------------------------------------------------------------

def segment_of(q2):
    """Segment index of an FP24 q^2 below 4."""
    _, e, f = FP24.fields(q2)
    t = e - FP24.BIAS
    if e == 0 or t <= -2:
        return 0
    if t == -1:
        return 1
    if t == 0:
        return 2 + (f >> 14)
    return 4 + (f >> 13)


def horner(coeffs, x):
    c0, c1, c2, c3 = coeffs
    value = FP24.add(FP24.mul(c3, x), c2)
    value = FP24.add(FP24.mul(value, x), c1)
    return FP24.add(FP24.mul(value, x), c0)
