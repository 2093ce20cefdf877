# =====================================================================
# scene.py
# Particle sets and ingress traffic for tests
# =====================================================================

"""Particle sets and beat lists for the tests and the case generator.

Random draws are integers from a seeded random.Random, and the float
arithmetic here uses only +, -, *, / and sqrt, which IEEE 754 rounds
exactly, so a scene is the same on every host.
"""

from math import sqrt

from .fp import FP16, FP24, fix_from_float
from .kernel import nscale_fp24, tables
from .records import (KIND_COMMAND, KIND_CONFIG, KIND_I, KIND_J, Particle, pack_command,
                      pack_config)
from .spine import pack_side

PI = 3.141592653589793
UNIT = 65536


# ---------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------

DEFAULTS = {
    "gamma": 5.0 / 3.0,
    "alpha": 1.0,
    "beta": 2.0,
    "eta2": 0.01,
    "ntarget": 50.0,
    "ntol": 2.0,
}


def config_words(kernel_scale=1, **overrides):
    """Nine configuration records: eight kernel segments, then the parameters.

    kernel_scale multiplies the W table by a power of two and divides nscale
    by it, which leaves N unchanged and scales the density.
    """
    values = dict(DEFAULTS)
    values.update(overrides)
    words = []
    scale_exponent = kernel_scale.bit_length() - 1
    for segment, (w_coeffs, f_coeffs) in enumerate(tables()):
        scaled = [c + (scale_exponent << 15) if FP24.fields(c)[1] else c for c in w_coeffs]
        words.append(pack_config(segment, scaled + f_coeffs))
    nscale = nscale_fp24() - (scale_exponent << 15)
    parameters = [FP24.from_float(values[name])
                  for name in ("gamma", "alpha", "beta", "eta2", "ntarget", "ntol")]
    words.append(pack_config(8, parameters + [values.get("nscale", nscale)]))
    return words


def config_beats(**options):
    return [(pack_side(0, 0, KIND_CONFIG), word) for word in config_words(**options)]


# ---------------------------------------------------------------------
# Float kernel for choosing h
# ---------------------------------------------------------------------

def w_float(q):
    if q < 1.0:
        return (1.0 - 1.5 * q * q + 0.75 * q * q * q) / PI
    if q < 2.0:
        t = 2.0 - q
        return t * t * t / 4.0 / PI
    return 0.0


def neighbour_number(distances, h):
    total = 0.0
    for r in distances:
        total += w_float(r / h)
    return 32.0 / 3.0 * PI * total


def solve_h(distances, target, low=0.05, high=64.0):
    """Smoothing length at which the float neighbour number meets the target."""
    if neighbour_number(distances, high) < target:
        return high
    for _ in range(60):
        middle = 0.5 * (low + high)
        if neighbour_number(distances, middle) < target:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


# ---------------------------------------------------------------------
# Particle sets
# ---------------------------------------------------------------------

class Body:
    """A particle in float units before packing."""

    __slots__ = ("x", "y", "z", "vx", "vy", "vz", "m", "h", "pt", "c")

    def __init__(self, x, y, z, vx=0.0, vy=0.0, vz=0.0, m=1.0, h=1.0, pt=0.0, c=1.0):
        self.x, self.y, self.z = x, y, z
        self.vx, self.vy, self.vz = vx, vy, vz
        self.m, self.h, self.pt, self.c = m, h, pt, c

    def record(self):
        return Particle(
            x=fix_from_float(self.x), y=fix_from_float(self.y), z=fix_from_float(self.z),
            vx=FP24.from_float(self.vx), vy=FP24.from_float(self.vy),
            vz=FP24.from_float(self.vz), m=FP24.from_float(self.m),
            h=FP24.from_float(self.h), pt=FP24.from_float(self.pt),
            c=FP16.from_float(self.c))

    def position(self):
        # positions as they are packed, so h is solved for the real record
        return tuple(fix_from_float(v) / UNIT for v in (self.x, self.y, self.z))


def uniform(rng, count, low, high):
    """Integer draw mapped onto [low, high) with 2^-16 resolution."""
    return [low + (high - low) * rng.randrange(UNIT) / UNIT for _ in range(count)]


def cloud(rng, count, side, origin=(0.0, 0.0, 0.0), speed=1.0, mass=(0.8, 1.2)):
    bodies = []
    for _ in range(count):
        x, y, z = uniform(rng, 3, 0.0, side)
        vx, vy, vz = uniform(rng, 3, -speed, speed)
        (m,) = uniform(rng, 1, mass[0], mass[1])
        (pt,) = uniform(rng, 1, 0.05, 0.5)
        (c,) = uniform(rng, 1, 0.5, 1.5)
        bodies.append(Body(origin[0] + x, origin[1] + y, origin[2] + z,
                           vx, vy, vz, m=m, pt=pt, c=c))
    return bodies


def distance(a, b):
    pa = a.position()
    pb = b.position()
    dx = pa[0] - pb[0]
    dy = pa[1] - pb[1]
    dz = pa[2] - pb[2]
    return sqrt(dx * dx + dy * dy + dz * dz)


def fit_h(body, neighbours, target=50.0):
    body.h = solve_h([distance(body, other) for other in neighbours], target)
    return body.h


def central(bodies, side, count, origin=(0.0, 0.0, 0.0)):
    """The count bodies nearest the centre of the cube, kept in list order."""
    centre = [origin[k] + side / 2 for k in range(3)]

    def offset(body):
        p = body.position()
        return sum((p[k] - centre[k]) * (p[k] - centre[k]) for k in range(3))

    chosen = set(sorted(range(len(bodies)), key=lambda k: (offset(bodies[k]), k))[:count])
    return [bodies[k] for k in range(len(bodies)) if k in chosen]


# ---------------------------------------------------------------------
# Beats
# ---------------------------------------------------------------------

def batch_beats(part, pass_kind, i_records, j_records):
    beats = [(pack_side(0, part, KIND_COMMAND),
              pack_command(pass_kind, len(i_records), len(j_records)))]
    beats += [(pack_side(0, part, KIND_I), record.pack()) for record in i_records]
    for k, record in enumerate(j_records):
        beats.append((pack_side(1 if k == len(j_records) - 1 else 0, part, KIND_J),
                      record.pack()))
    return beats
