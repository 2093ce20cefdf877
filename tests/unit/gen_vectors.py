#!/usr/bin/env python3
# =====================================================================
# gen_vectors.py
# Unit test vectors from the reference model
# =====================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from sph_model.fp import FP16, FP24, FP32, fix_to_fp24  # noqa: E402

FORMATS = {"24": FP24, "32": FP32}
COUNT = 20000


# =====================================================================
# Operand generators
# =====================================================================

def pack(fmt, s, e, f):
    return (s << (fmt.E + fmt.F)) | ((e & fmt.exp_mask) << fmt.F) | (f & fmt.frac_mask)


def edge_values(fmt):
    top = fmt.exp_mask
    exponents = [0, 1, 2, fmt.BIAS - 1, fmt.BIAS, fmt.BIAS + 1, top - 2, top - 1, top]
    fractions = [0, 1, fmt.frac_mask, fmt.frac_mask - 1, 1 << (fmt.F - 1)]
    return [pack(fmt, s, e, f) for s in (0, 1) for e in exponents for f in fractions]


def random_value(fmt, rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice(edge_values(fmt))
    if choice < 0.5:
        return rng.getrandbits(fmt.width)
    e = rng.randint(fmt.BIAS - 20, fmt.BIAS + 20)
    return pack(fmt, rng.getrandbits(1), e, rng.getrandbits(fmt.F))


def near_value(fmt, a, rng):
    """An operand close to a, for cancellation and alignment cases."""
    s, e, f = fmt.fields(a)
    choice = rng.random()
    if choice < 0.2:
        return a
    if choice < 0.4:
        return a ^ fmt.sign_bit
    shift = rng.choice([0, 1, 2, fmt.F + 2, fmt.F + 3, fmt.F + 4, fmt.F + 5, rng.randint(0, 40)])
    e2 = max(0, min(fmt.exp_mask, e - shift if rng.random() < 0.5 else e + shift))
    f2 = f ^ (rng.getrandbits(3) if rng.random() < 0.5 else rng.getrandbits(fmt.F))
    return pack(fmt, rng.getrandbits(1), e2, f2)


def pairs(fmt, rng):
    edges = edge_values(fmt)
    for a in edges:
        for b in edges:
            yield a, b
    for _ in range(COUNT):
        a = random_value(fmt, rng)
        if rng.random() < 0.5:
            b = near_value(fmt, a, rng)
        else:
            b = random_value(fmt, rng)
        yield a, b


def singles(fmt, rng):
    for a in edge_values(fmt):
        yield a
    for e in range(fmt.exp_mask + 1):
        for f in (0, fmt.frac_mask, rng.getrandbits(fmt.F)):
            yield pack(fmt, rng.getrandbits(1), e, f)
    for k in range(1 << 7):
        yield pack(fmt, 0, fmt.BIAS, k << (fmt.F - 7))
        yield pack(fmt, 0, fmt.BIAS + 1, (k << (fmt.F - 7)) | fmt.frac_mask >> 7)
    for _ in range(COUNT):
        yield random_value(fmt, rng)


# =====================================================================
# Tests of the primitives
# =====================================================================

def full_mask(width):
    return (1 << width) - 1


OP_SHIFT = 2552
WIDE_BIT = 1 << 2551
OPS = {"mul": 0, "add": 1, "cmp": 2, "recip": 3, "rsqrt": 4, "fix": 5}


def select(op, fmt, vectors):
    """Tag each stimulus with the wrapper's operation and format select."""
    tag = (OPS[op] << OP_SHIFT) | (WIDE_BIT if fmt is FP32 else 0)
    return [(stimulus | tag, expected, mask) for stimulus, expected, mask in vectors]


def test_mul(fmt, rng):
    w = fmt.width
    return 0, select("mul", fmt, [(a | (b << w), fmt.mul(a, b), full_mask(w)) for a, b in pairs(fmt, rng)])


def test_add(fmt, rng):
    w = fmt.width
    vectors = []
    for a, b in pairs(fmt, rng):
        sub = rng.getrandbits(1)
        y = fmt.sub(a, b) if sub else fmt.add(a, b)
        vectors.append((a | (b << w) | (sub << (2 * w)), y, full_mask(w)))
    return 0, select("add", fmt, vectors)


def test_cmp(fmt, rng):
    w = fmt.width
    vectors = []
    for a, b in pairs(fmt, rng):
        y = int(fmt.lt(a, b)) | (int(fmt.eq(a, b)) << 1) | (fmt.mul(a, fmt.HALF) << 2)
        vectors.append((a | (b << w), y, full_mask(w + 2)))
    return 0, select("cmp", fmt, vectors)


def test_recip(fmt, rng):
    return 3, select("recip", fmt, [(x, fmt.recip(x), full_mask(fmt.width)) for x in singles(fmt, rng)])


def test_rsqrt(fmt, rng):
    return 4, select("rsqrt", fmt, [(x, fmt.rsqrt(x), full_mask(fmt.width)) for x in singles(fmt, rng)])


def test_fix(rng):
    words = [0, 1, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x00010000, 0xFFFF0000, 0x8000, 0x7FFF]
    words += [1 << k for k in range(32)] + [(1 << 32) - (1 << k) for k in range(32)]
    words += [rng.getrandbits(32) >> rng.randint(0, 31) for _ in range(COUNT)]
    words += [(-(rng.getrandbits(32) >> rng.randint(0, 31))) & 0xFFFFFFFF for _ in range(COUNT)]
    return 0, select("fix", FP24, [(v, fix_to_fp24(v), full_mask(24)) for v in words])


# =====================================================================
# Output
# =====================================================================

def write(path, latency, vectors):
    with open(path, "w") as handle:
        handle.write("latency %d\n" % latency)
        for stimulus, expected, mask in vectors:
            handle.write("%x %x %x\n" % (stimulus, expected, mask))


def corrupt(vectors):
    """Flip one checked bit of one expected word, to show that a wrong vector fails."""
    for index in range(len(vectors) // 2, len(vectors)):
        stimulus, expected, mask = vectors[index]
        if mask:
            vectors[index] = (stimulus, expected ^ (mask & -mask), mask)
            break
    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("tests", nargs="*")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit in each file")
    parser.add_argument("--fold", type=int, required=True, help="datapath fold of the package under test")
    args = parser.parse_args()

    import pair_vectors
    pair_vectors.set_fold(args.fold)

    tests = {}
    for name, fmt in FORMATS.items():
        tests["fp_mul" + name] = (lambda fmt=fmt, rng=None: test_mul(fmt, rng))
        tests["fp_add" + name] = (lambda fmt=fmt, rng=None: test_add(fmt, rng))
        tests["fp_cmp" + name] = (lambda fmt=fmt, rng=None: test_cmp(fmt, rng))
        tests["fp_recip" + name] = (lambda fmt=fmt, rng=None: test_recip(fmt, rng))
        tests["fp_rsqrt" + name] = (lambda fmt=fmt, rng=None: test_rsqrt(fmt, rng))
    tests["fix_to_fp"] = (lambda rng=None: test_fix(rng))
    for name, function in pair_vectors.TESTS.items():
        tests[name] = (lambda function=function, rng=None: function(rng))

    os.makedirs(args.out, exist_ok=True)
    for name in args.tests or sorted(tests):
        rng = random.Random("%s-%d" % (name, args.seed))
        latency, vectors = tests[name](rng=rng)
        if args.corrupt:
            vectors = corrupt(vectors)
        write(os.path.join(args.out, name + ".vec"), latency, vectors)


if __name__ == "__main__":
    main()
