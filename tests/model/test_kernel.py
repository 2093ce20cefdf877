# =====================================================================
# test_kernel.py
# Kernel table, segment and neighbour scale tests
# =====================================================================

import random
from fractions import Fraction
from math import sqrt

import pytest

from sph_model.fp import FP24
from sph_model.kernel import NSCALE, f_exact, horner, nscale_fp24, segment_of, tables, w_exact


def pattern(value):
    return FP24.from_float(value)


# ---------------------------------------------------------------------
# Segment selection
# ---------------------------------------------------------------------

@pytest.mark.parametrize("value, segment", [
    (0.0, 0), (2.0 ** -30, 0), (0.49999, 0), (0.5, 1), (0.99999, 1), (1.0, 2),
    (1.49999, 2), (1.5, 3), (1.99999, 3), (2.0, 4), (2.5, 5), (3.0, 6), (3.49999, 6),
    (3.5, 7), (3.99999, 7),
])
def test_segment_boundaries(value, segment):
    assert segment_of(pattern(value)) == segment


def test_segment_random():
    rng = random.Random(41)
    for _ in range(5000):
        q2 = (rng.randint(1, 128) << 15) | rng.getrandbits(15)
        if not FP24.lt(q2, FP24.FOUR):
            continue
        assert segment_of(q2) == int(FP24.to_fraction(q2) * 2)


# ---------------------------------------------------------------------
# Fit accuracy
# ---------------------------------------------------------------------

def evaluate(q):
    q2 = pattern(q * q)
    segment = segment_of(q2)
    exact_q = Fraction(sqrt(FP24.to_float(q2)))
    w_coeffs, f_coeffs = tables()[segment]
    w_error = abs(FP24.to_fraction(horner(w_coeffs, q2)) - w_exact(exact_q))
    gradient_error = abs(FP24.to_fraction(horner(f_coeffs, q2)) - f_exact(exact_q)) * exact_q
    return segment, w_error, gradient_error


def test_fit_accuracy():
    # segment 0 is worst because w has a q^3 term, which is (q^2)^1.5
    for k in range(1, 2000):
        segment, w_error, gradient_error = evaluate(k / 1000)
        if segment == 0:
            assert w_error < 1e-3
            assert gradient_error < 4e-3
        else:
            assert w_error < 5e-5
            assert gradient_error < 1e-4


def test_fit_continuity():
    for segment in range(1, 8):
        edge = pattern(segment / 2)
        below = edge - 1
        w_bound, f_bound = (1e-3, 5e-3) if segment == 1 else (5e-5, 1e-4)
        for table, bound in ((0, w_bound), (1, f_bound)):
            step = (FP24.to_fraction(horner(tables()[segment][table], edge))
                    - FP24.to_fraction(horner(tables()[segment - 1][table], below)))
            assert abs(step) < bound


# ---------------------------------------------------------------------
# Neighbour scale
# ---------------------------------------------------------------------

def test_nscale_value():
    value = FP24.to_fraction(nscale_fp24())
    assert abs(value - NSCALE) <= Fraction(1, 2 ** 16) * NSCALE
    assert abs(float(NSCALE) - 33.5103) < 1e-4


def test_lattice_neighbour_number():
    # On a unit lattice N must match the lattice points inside 2h
    for h in (1.3, 1.7, 2.1):
        total = Fraction(0)
        inside = 0
        span = int(2 * h) + 1
        ih2 = FP24.recip(FP24.mul(pattern(h), pattern(h)))
        for x in range(-span, span + 1):
            for y in range(-span, span + 1):
                for z in range(-span, span + 1):
                    r2 = x * x + y * y + z * z
                    q2 = FP24.mul(pattern(r2), ih2)
                    if r2 < 4 * h * h:
                        inside += 1
                    if FP24.lt(q2, FP24.FOUR):
                        total += FP24.to_fraction(horner(tables()[segment_of(q2)][0], q2))
        smoothed = float(FP24.to_fraction(nscale_fp24()) * total)
        sphere = 32 / 3 * 3.141592653589793 * h ** 3
        assert abs(smoothed - sphere) < 0.02 * sphere
        assert abs(inside - sphere) < 0.15 * sphere
