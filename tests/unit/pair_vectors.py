# =====================================================================
# pair_vectors.py
# Vectors for the record and pair pipelines
# =====================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from sph_model.fp import FP16, FP24, FP32, fix_from_float  # noqa: E402
from sph_model.kernel import tables  # noqa: E402
from sph_model.partition import Config, Prepared, density_addends, force_addends  # noqa: E402
from sph_model.records import PASS_FORCE, Particle  # noqa: E402

PREP_LATENCY = 6
ACCUM_LATENCY = 2
PAIRS = 3000

# Set from the package under test
FOLD = None
CHAIN_LATENCY = None


def set_fold(fold):
    """Latencies of the pair units for one fold."""
    global FOLD, CHAIN_LATENCY
    if fold not in (2, 3, 4):
        raise ValueError("fold %d outside 2..4" % fold)
    FOLD = fold
    CHAIN_LATENCY = PREP_LATENCY + 6 + 9 + 19


# =====================================================================
# Stream of cycles
# =====================================================================

class Stream:
    """Stimulus per cycle and the response expected in each cycle."""

    def __init__(self, idle):
        self.idle = idle
        self.stimulus = []
        self.expected = {}

    def drive(self, word):
        self.stimulus.append(word)
        return len(self.stimulus) - 1

    def drop_after(self, cycle):
        """Forget every expectation later than cycle, as a reset does."""
        for later in [c for c in self.expected if c > cycle]:
            del self.expected[later]

    def expect(self, cycle, value, mask):
        old_value, old_mask = self.expected.get(cycle, (0, 0))
        if old_mask & mask:
            raise ValueError("two expectations on one field in cycle %d" % cycle)
        self.expected[cycle] = (old_value | (value & mask), old_mask | mask)

    def vectors(self, always_mask):
        last = max(list(self.expected) + [len(self.stimulus) - 1]) + 1
        while len(self.stimulus) < last:
            self.stimulus.append(self.idle)
        result = []
        for cycle, word in enumerate(self.stimulus):
            value, mask = self.expected.get(cycle, (0, 0))
            result.append((word, value, mask | always_mask))
        return result


def words(values, width):
    result = 0
    for index, value in enumerate(values):
        result |= (value & ((1 << width) - 1)) << (index * width)
    return result


# =====================================================================
# Particles
# =====================================================================

def fp24_of(rng, low, high, negative=False):
    value = FP24.from_float(rng.uniform(low, high))
    if negative and rng.random() < 0.5:
        value ^= FP24.sign_bit
    return value


def fp16_of(rng, low, high):
    # FP16 from a float, truncating like the other formats
    value = rng.uniform(low, high)
    exponent = 0
    while value >= 2.0:
        value /= 2.0
        exponent += 1
    while value < 1.0:
        value *= 2.0
        exponent -= 1
    return ((exponent + 15) << 10) | int((value - 1.0) * 1024)


def physical_particle(rng, centre, spread):
    fields = {}
    for axis, name in enumerate(("x", "y", "z")):
        fields[name] = (centre[axis] + fix_from_float(rng.uniform(-spread, spread))) & 0xFFFFFFFF
    for name in ("vx", "vy", "vz"):
        fields[name] = fp24_of(rng, 0.0, 10.0, negative=True)
    fields["m"] = fp24_of(rng, 0.5, 2.0)
    fields["h"] = fp24_of(rng, 0.3, 2.0)
    fields["pt"] = fp24_of(rng, 0.01, 10.0)
    fields["c"] = 0 if rng.random() < 0.05 else fp16_of(rng, 0.1, 8.0)
    return Particle(**fields)


def random_particle(rng):
    return Particle.unpack(rng.getrandbits(256))


def edge_h(rng, particle):
    """Smoothing lengths at the ends of the exponent range."""
    exponent = rng.choice([0, 1, 2, 126, 127, 128, 252, 253, 254, 255])
    return particle.copy(h=(exponent << 15) | rng.getrandbits(15))


# =====================================================================
# Record preparation
# =====================================================================

def test_rec_prep(rng):
    stream = Stream(idle=0)
    config = Config()
    config.gamma = fp24_of(rng, 1.0, 2.0)
    centre = [rng.getrandbits(32) for _ in range(3)]
    for _ in range(PAIRS):
        # gamma is static while records flow, and is read up to stage 3
        if rng.random() < 0.05:
            for _ in range(PREP_LATENCY):
                stream.drive(config.gamma << 265)
            config.gamma = fp24_of(rng, 1.0, 2.0) if rng.random() < 0.8 else rng.getrandbits(24)
        if rng.random() < 0.3:
            stream.drive(config.gamma << 265)
            continue
        # Records at least FOLD cycles apart
        for _ in range(FOLD - 1):
            stream.drive(config.gamma << 265)
        choice = rng.random()
        if choice < 0.5:
            particle = physical_particle(rng, centre, 4.0)
        elif choice < 0.7:
            particle = edge_h(rng, physical_particle(rng, centre, 4.0))
        else:
            particle = random_particle(rng)
        tag = rng.getrandbits(8)
        record = particle.pack()
        cycle = stream.drive(1 | (tag << 1) | (record << 9) | (config.gamma << 265))

        prepared = Prepared(particle, config)
        response = (1 | (tag << 1) | (record << 9)
                    | words([prepared.ih, prepared.ih2, prepared.ih5, prepared.c24, prepared.irho], 24) << 265)
        stream.expect(cycle + PREP_LATENCY, response, (1 << 385) - 1)
    return 0, stream.vectors(always_mask=1)


# =====================================================================
# Pair chain: preparation, front, kernel, combiner, accumulator
# =====================================================================

def physical_config():
    config = Config()
    for segment, (w_coeffs, f_coeffs) in enumerate(tables()):
        config.w_coeffs[segment] = list(w_coeffs)
        config.f_coeffs[segment] = list(f_coeffs)
    config.gamma = FP24.from_float(5.0 / 3.0)
    config.alpha = FP24.from_float(1.0)
    config.beta = FP24.from_float(2.0)
    config.eta2 = FP24.from_float(0.01)
    return config


def random_config(rng):
    config = Config()
    for segment in range(8):
        config.w_coeffs[segment] = [rng.getrandbits(24) for _ in range(4)]
        config.f_coeffs[segment] = [rng.getrandbits(24) for _ in range(4)]
    config.gamma = rng.getrandbits(24)
    config.alpha = rng.getrandbits(24)
    config.beta = rng.getrandbits(24)
    config.eta2 = rng.getrandbits(24)
    return config


def config_word(config):
    w_table = words([c for segment in config.w_coeffs for c in segment], 24)
    f_table = words([c for segment in config.f_coeffs for c in segment], 24)
    return ((config.gamma << 520) | (config.alpha << 544) | (config.beta << 568)
            | (config.eta2 << 592) | (w_table << 616) | (f_table << 1384))


ADD_MASK = (1 << 135) - 1
SUMS_SHIFT = 135
SUMS_MASK = ((1 << 133) - 1) << SUMS_SHIFT
VALID_BITS = (1 << 128) | (1 << 135)
RESET_BIT = 1 << 2200


def chain_vectors(rng, config, particle_source):
    base = config_word(config)
    stream = Stream(idle=base)
    sums = [[0, 0, 0, 0] for _ in range(8)]
    pairs = 0

    while pairs < PAIRS:
        # One group: k contexts against n j records, in issue order
        contexts = rng.randint(1, 8)
        count = rng.choice([1, 1, 2, 3, rng.randint(4, 12)])
        pass_kind = rng.getrandbits(1)
        i_particles, j_particles = particle_source(rng, contexts, count)
        i_prepared = [Prepared(p, config) for p in i_particles]
        j_prepared = [Prepared(p, config) for p in j_particles]
        addends = force_addends if pass_kind else density_addends

        # Now and then a reset cuts the group short
        reset_at = rng.randint(0, contexts * count - 1) if rng.random() < 0.05 else None
        issued = 0

        for j_index, pj in enumerate(j_prepared):
            if reset_at is not None and issued > reset_at:
                break
            for ctx, pi in enumerate(i_prepared):
                if reset_at is not None and issued > reset_at:
                    break
                first = int(j_index == 0)
                last = int(j_index == count - 1)
                token = pass_kind | (ctx << 1) | (first << 4) | (last << 5)
                word = base | 1 | (token << 1) | (pi.record.pack() << 8) | (pj.record.pack() << 264)
                cycle = stream.drive(word)

                terms = addends(pi, pj, config)
                stream.expect(cycle + CHAIN_LATENCY, words(terms, 32) | (1 << 128) | (token << 129), ADD_MASK)
                if first:
                    sums[ctx] = [0, 0, 0, 0]
                sums[ctx] = [FP32.add(sums[ctx][n], terms[n]) for n in range(4)]
                if last:
                    value = 1 | (pass_kind << 1) | (ctx << 2) | (words(sums[ctx], 32) << 5)
                    stream.expect(cycle + CHAIN_LATENCY + ACCUM_LATENCY, value << SUMS_SHIFT, SUMS_MASK)
                pairs += 1
                issued += 1

                # Pairs exactly FOLD cycles apart, sometimes more
                for _ in range(FOLD - 1 if rng.random() < 0.8 else FOLD - 1 + rng.randint(1, 3)):
                    stream.drive(base)

        if reset_at is not None:
            # Pairs in flight are dropped and every sum clears
            start = stream.drive(base | RESET_BIT)
            for _ in range(rng.randint(0, 2)):
                stream.drive(base | RESET_BIT)
            stream.drop_after(start)
            sums = [[0, 0, 0, 0] for _ in range(8)]
            stream.drive(base)
    return 0, stream.vectors(always_mask=VALID_BITS)


def physical_pairs(rng, contexts, count):
    centre = [rng.getrandbits(32) for _ in range(3)]
    spread = rng.choice([0.5, 1.0, 2.0, 4.0])
    i_particles = [physical_particle(rng, centre, spread) for _ in range(contexts)]
    j_particles = [physical_particle(rng, centre, spread) for _ in range(count)]
    if rng.random() < 0.2:
        # Self pair: the i particle is also a j record
        j_particles[0] = i_particles[0]
    if rng.random() < 0.1:
        j_particles[-1] = edge_h(rng, j_particles[-1])
    return i_particles, j_particles


def mixed_pairs(rng, contexts, count):
    def one():
        return random_particle(rng) if rng.random() < 0.5 else physical_particle(rng, [0, 0, 0], 3.0)
    return [one() for _ in range(contexts)], [one() for _ in range(count)]


def test_pair_chain(rng):
    return chain_vectors(rng, physical_config(), physical_pairs)


def test_pair_chain_random(rng):
    return chain_vectors(rng, random_config(rng), mixed_pairs)


# =====================================================================
# Accumulator alone
# =====================================================================

def fp32_addend(rng, current):
    choice = rng.random()
    if choice < 0.1 and current != 0:
        return current ^ FP32.sign_bit
    if choice < 0.2:
        s, e, f = FP32.fields(current)
        e = max(1, min(255, e + rng.randint(-30, 30)))
        return (rng.getrandbits(1) << 31) | (e << 23) | rng.getrandbits(23)
    if choice < 0.3:
        exponent = rng.choice([0, 1, 2, 127, 253, 254, 255])
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if choice < 0.6:
        return rng.getrandbits(32)
    return FP32.from_float(rng.uniform(-100.0, 100.0))


def test_accum(rng):
    stream = Stream(idle=0)
    sums = [[0, 0, 0, 0] for _ in range(8)]
    open_contexts = [False] * 8
    previous = None
    for _ in range(PAIRS * 2):
        if rng.random() < 0.25:
            stream.drive(0)
            previous = None
            continue
        # Any context but the one that took the previous cycle's addend
        ctx = rng.choice([c for c in range(8) if c != previous])
        first = int(not open_contexts[ctx] or rng.random() < 0.05)
        if first:
            sums[ctx] = [0, 0, 0, 0]
        terms = [fp32_addend(rng, sums[ctx][n]) for n in range(4)]
        sums[ctx] = [FP32.add(sums[ctx][n], terms[n]) for n in range(4)]
        last = int(rng.random() < 0.25)
        open_contexts[ctx] = not last
        pass_kind = rng.getrandbits(1)
        word = 1 | (pass_kind << 1) | (ctx << 2) | (first << 5) | (last << 6) | (words(terms, 32) << 8)
        cycle = stream.drive(word)
        if last:
            value = 1 | (pass_kind << 1) | (ctx << 2) | (words(sums[ctx], 32) << 5)
            stream.expect(cycle + ACCUM_LATENCY, value, (1 << 133) - 1)
        previous = ctx
    return 0, stream.vectors(always_mask=1)


# =====================================================================
# Spacing violations, which the units' assertions must catch
# =====================================================================

def test_pair_back_to_back(rng):
    config = physical_config()
    base = config_word(config)
    stream = Stream(idle=base)
    i_particles, j_particles = physical_pairs(rng, 2, 1)
    for _ in range(4):
        stream.drive(base)
    # Second pair one cycle short of the fold
    for ctx, particle in enumerate(i_particles):
        token = PASS_FORCE | (ctx << 1) | (1 << 4) | (1 << 5)
        stream.drive(base | 1 | (token << 1) | (particle.pack() << 8) | (j_particles[0].pack() << 264))
        if ctx == 0:
            for _ in range(FOLD - 2):
                stream.drive(base)
    for _ in range(CHAIN_LATENCY + ACCUM_LATENCY + 4):
        stream.drive(base)
    return 0, stream.vectors(always_mask=0)


def test_rec_prep_close(rng):
    stream = Stream(idle=0)
    config = Config()
    for _ in range(4):
        stream.drive(0)
    # Second record one cycle short of the fold
    for index in range(2):
        particle = physical_particle(rng, [0, 0, 0], 2.0)
        stream.drive(1 | (particle.pack() << 9) | (config.gamma << 265))
        if index == 0:
            for _ in range(FOLD - 2):
                stream.drive(0)
    for _ in range(PREP_LATENCY + 4):
        stream.drive(0)
    return 0, stream.vectors(always_mask=1)


def test_accum_same_context(rng):
    stream = Stream(idle=0)
    for _ in range(4):
        stream.drive(0)
    ctx = rng.randint(0, 7)
    stream.drive(1 | (ctx << 2) | (1 << 5) | (FP32.ONE << 8))
    stream.drive(1 | (ctx << 2) | (1 << 6) | (FP32.ONE << 8))
    for _ in range(8):
        stream.drive(0)
    return 0, stream.vectors(always_mask=1)


TESTS = {
    "rec_prep": test_rec_prep,
    "pair_chain": test_pair_chain,
    "pair_chain_random": test_pair_chain_random,
    "accum": test_accum,
    "pair_back_to_back": test_pair_back_to_back,
    "rec_prep_close": test_rec_prep_close,
    "accum_same_context": test_accum_same_context,
}
