# =====================================================================
# test_model.py
# Partition, equation of state and parse tests
# =====================================================================

import random
from math import sqrt

import pytest

from sph_model.fp import FP24, FP32, to32
from sph_model.partition import Batch, DensityTest, Prepared
from sph_model.records import (KIND_CONFIG, KIND_J, PASS_DENSITY, PASS_FORCE, Particle,
                               pack_config, unpack_header)
from sph_model.scene import (Body, batch_beats, central, cloud, config_beats, distance,
                             fit_h, w_float)
from sph_model.spine import ProtocolError, System, egress_result, pack_side


def configured():
    system = System()
    system.feed(config_beats())
    return system.config


def fp32(result, word):
    return FP32.to_float((result >> (32 * word)) & 0xFFFFFFFF)


def fp24(result, low):
    return FP24.to_float((result >> low) & 0xFFFFFF)


def header(result):
    return unpack_header(result >> 176)


@pytest.fixture(scope="module")
def scene():
    rng = random.Random(101)
    bodies = cloud(rng, 64, 5.0)
    for body in bodies:
        fit_h(body, bodies)
    return bodies


# ---------------------------------------------------------------------
# Density pass
# ---------------------------------------------------------------------

def test_density_against_float(scene):
    inner = central(scene, 5.0, 10)
    batch = Batch(PASS_DENSITY, [b.record() for b in inner], [b.record() for b in scene],
                  configured())
    results = batch.run()
    assert sorted(results) == list(range(10))
    for index, body in enumerate(inner):
        result = results[index]
        h = FP24.to_float(body.record().h)
        rho = sum(FP24.to_float(o.record().m) * w_float(distance(body, o) / h)
                  for o in scene) / h ** 3
        assert abs(fp32(result, 0) / rho - 1) < 2e-3
        assert abs(fp24(result, 88) - 50.0) <= 2.0
        assert header(result) == {"kind": 0, "batch_end": 0, "index": index,
                                  "unconverged": 0, "repeats": 0, "zero_density": 0}


def test_self_pair_only_sum():
    config = configured()
    body = Body(3.0, 3.0, 3.0, m=1.25, h=1.0, pt=0.5)
    batch = Batch(PASS_DENSITY, [body.record()], [body.record()], config)
    result = batch.run()[0]

    # the self pair alone gives S0 = m c0 and S2 = 0, so h doubles
    first = DensityTest([to32(FP24.mul(body.record().m, config.w_coeffs[0][0])),
                         to32(config.w_coeffs[0][0]), 0, 0],
                        body.record(), FP24.recip(body.record().h), config, 0)
    assert first.h_next == FP24.mul(FP24.TWO, body.record().h)
    assert header(result)["repeats"] == 4
    assert header(result)["unconverged"] == 1
    assert fp24(result, 64) == 16.0


def test_repeat_sweeps_converge(scene):
    inner = central(scene, 5.0, 6)
    records = []
    for k, body in enumerate(inner):
        record = body.record()
        factor = (1.05, 1.15, 0.7, 0.5, 1.0, 1.4)[k]
        records.append(record.copy(h=FP24.from_float(FP24.to_float(record.h) * factor)))
    batch = Batch(PASS_DENSITY, records, [b.record() for b in scene], configured())
    results = batch.run()
    repeats = [header(results[k])["repeats"] for k in range(6)]
    assert repeats[4] == 0
    assert all(1 <= repeats[k] <= 3 for k in (0, 1, 2, 3, 5))
    for k in range(6):
        assert header(results[k])["unconverged"] == 0
        assert abs(fp24(results[k], 88) - 50.0) <= 2.0
    assert batch.pairs == 64 * sum(1 + r for r in repeats)
    assert batch.groups()[0] == [[0, 1, 2, 3, 4, 5]]


# ---------------------------------------------------------------------
# Smoothing-length update bounds
# ---------------------------------------------------------------------

def test_h_update_bounds():
    config = configured()
    rng = random.Random(102)
    record = Particle(h=FP24.ONE)
    for _ in range(3000):
        h = FP24.from_float(rng.uniform(0.1, 10.0))
        s1 = FP32.from_float(rng.uniform(0.0, 4.0))
        s2 = FP32.from_float(rng.uniform(-3.0, 0.5))
        test = DensityTest([FP32.ONE, s1, s2, 0], record.copy(h=h), FP24.recip(h), config, 0)
        if test.converged:
            assert test.h_next is None
            continue
        value = FP24.to_fraction(test.h_next)
        h_value = FP24.to_fraction(h)
        assert h_value / 2 <= value <= 2 * h_value
        if FP32.ge(s2, 0) or FP32.is_zero(s1):
            assert test.h_next == FP24.mul(FP24.TWO, h)


def test_h_doubles_without_neighbours():
    config = configured()
    h = FP24.from_float(1.75)
    record = Particle(h=h)
    for sums in ([0, 0, 0, 0], [FP32.ONE, FP32.ONE, 0, 0],
                 [FP32.ONE, FP32.ONE, FP32.from_float(0.25), 0]):
        test = DensityTest(sums, record, FP24.recip(h), config, 0)
        assert test.h_next == FP24.mul(FP24.TWO, h)


def test_no_update_at_repeat_limit():
    config = configured()
    h = FP24.from_float(1.75)
    test = DensityTest([0, 0, 0, 0], Particle(h=h), FP24.recip(h), config, 4)
    assert test.h_next is None
    assert not test.converged


def test_isolated_particle_outside_j_set(scene):
    # no j within reach: N = 0 on every sweep, rho = 0 at the end
    far = Body(900.0, 900.0, 900.0, h=1.5, pt=0.3)
    batch = Batch(PASS_DENSITY, [far.record()], [b.record() for b in scene[:8]], configured())
    result = batch.run()[0]
    assert header(result)["repeats"] == 4
    assert header(result)["unconverged"] == 1
    assert fp32(result, 0) == 0.0
    assert fp24(result, 88) == 0.0
    assert fp24(result, 64) == 24.0
    egress = egress_result(result, configured().gamma)
    assert header(egress)["zero_density"] == 1


# ---------------------------------------------------------------------
# Force pass
# ---------------------------------------------------------------------

def test_momentum_conservation(scene):
    bodies = scene[:32]
    records = [b.record() for b in bodies]
    batch = Batch(PASS_FORCE, records, records, configured())
    results = batch.run()
    for axis in range(3):
        total = 0.0
        magnitude = 0.0
        for index, record in enumerate(records):
            term = FP24.to_float(record.m) * fp32(results[index], axis)
            total += term
            magnitude += abs(term)
        assert magnitude > 0
        assert abs(total) < 1e-4 * magnitude


def float_force(config, a, b):
    pa, pb = Prepared(a, config), Prepared(b, config)
    value = FP24.to_float
    r = [(getattr(a, k) - getattr(b, k)) % (1 << 32) for k in "xyz"]
    r = [(v - (1 << 32) if v >> 31 else v) / 65536 for v in r]
    dv = [value(getattr(a, k)) - value(getattr(b, k)) for k in ("vx", "vy", "vz")]
    r2 = sum(v * v for v in r)
    vdotr = sum(dv[k] * r[k] for k in range(3))
    ha, hb = value(a.h), value(b.h)

    def f(q):
        if q < 1:
            return (-1.5 + 1.125 * q) / 3.141592653589793
        if q < 2:
            return -0.375 * (2 - q) ** 2 / q / 3.141592653589793
        return 0.0

    gs = f(sqrt(r2) / ha) / ha ** 5 + f(sqrt(r2) / hb) / hb ** 5
    visc = 0.0
    if vdotr < 0:
        hij = (ha + hb) / 2
        mu = hij * vdotr / (r2 + value(config.eta2) * hij * hij)
        cij = (value(pa.c24) + value(pb.c24)) / 2
        irhoij = (value(pa.irho) + value(pb.irho)) / 2
        visc = (value(config.beta) * mu * mu - value(config.alpha) * cij * mu) * irhoij
    fs = value(b.m) * (value(a.pt) + value(b.pt) + visc) * gs
    energy = value(b.m) * (value(a.pt) + visc / 2) * vdotr * gs
    return [-fs * r[0], -fs * r[1], -fs * r[2], energy]


def test_force_against_float(scene):
    config = configured()
    bodies = central(scene, 5.0, 8)
    i_records = [b.record() for b in bodies]
    j_records = [b.record() for b in scene]
    results = Batch(PASS_FORCE, i_records, j_records, config).run()
    for index, a in enumerate(i_records):
        terms = [float_force(config, a, b) for b in j_records]
        for word in range(4):
            reference = sum(t[word] for t in terms)
            scale = sum(abs(t[word]) for t in terms)
            assert abs(fp32(results[index], word) - reference) < 0.01 * scale


def test_pair_outside_both_supports_is_zero():
    config = configured()
    a = Body(1.0, 1.0, 1.0, vx=1.0, h=0.5, pt=0.2).record()
    b = Body(3.5, 1.0, 1.0, vx=-1.0, h=0.6, pt=0.2).record()
    results = Batch(PASS_FORCE, [a], [b], config).run()
    assert results[0] & ((1 << 128) - 1) == 0


def test_pair_inside_one_support():
    config = configured()
    a = Body(1.0, 1.0, 1.0, vx=1.0, h=0.5, pt=0.2).record()
    b = Body(2.5, 1.0, 1.0, vx=-1.0, h=1.0, pt=0.2).record()
    ab = Batch(PASS_FORCE, [a], [b], config).run()[0]
    ba = Batch(PASS_FORCE, [b], [a], config).run()[0]
    assert fp32(ab, 0) != 0.0
    assert fp32(ab, 0) == -fp32(ba, 0)


# ---------------------------------------------------------------------
# Equation of state
# ---------------------------------------------------------------------

def density_word(rho, u, h=1.0, n=50.0, index=0):
    return (FP32.from_float(rho) | to32(FP24.from_float(u)) << 32
            | FP24.from_float(h) << 64 | FP24.from_float(n) << 88 | index << 185)


def test_eos_values():
    gamma = FP24.from_float(5.0 / 3.0)
    g = FP24.to_float(gamma)
    out = egress_result(density_word(2.0, 3.0), gamma)
    assert abs(fp32(out, 1) / ((g - 1) * 2.0 * 3.0) - 1) < 1e-4
    assert abs(fp32(out, 2) / sqrt(g * (g - 1) * 3.0) - 1) < 1e-4
    assert abs(fp32(out, 3) / ((g - 1) * 3.0 / 2.0) - 1) < 1e-4
    assert fp24(out, 128) == 1.0
    assert fp24(out, 152) == 50.0
    assert header(out)["zero_density"] == 0


def test_eos_u_zero():
    out = egress_result(density_word(2.0, 0.0), FP24.from_float(1.4))
    assert (out >> 32) & ((1 << 96) - 1) == 0
    assert fp32(out, 0) == 2.0
    assert header(out)["zero_density"] == 0


def test_eos_rho_zero():
    out = egress_result(density_word(0.0, 3.0, index=5), FP24.from_float(1.4))
    assert out & ((1 << 128) - 1) == 0
    assert header(out)["zero_density"] == 1
    assert header(out)["index"] == 5


def test_force_passes_eos():
    word = 0x1234 | 0x5678 << 96 | (1 << 191) | (1 << 190)
    assert egress_result(word, FP24.from_float(1.4)) == word & ~(1 << 190)


# ---------------------------------------------------------------------
# Parse and configuration barrier
# ---------------------------------------------------------------------

def test_configuration_inside_open_batch(scene):
    i_records = [b.record() for b in scene[:3]]
    j_records = [b.record() for b in scene[:10]]
    beats = batch_beats(1, PASS_DENSITY, i_records, j_records)
    new_gamma = pack_config(8, [FP24.from_float(1.2)] + [0] * 6)
    system = System()
    system.feed(config_beats())
    system.feed(beats[:6])
    system.beat(pack_side(0, 3, KIND_CONFIG), new_gamma)
    system.feed(beats[6:])
    system.feed(batch_beats(1, PASS_DENSITY, i_records, j_records))
    first, second = system.batches[1]
    assert first.config.gamma == FP24.from_float(5.0 / 3.0)
    assert second.config.gamma == FP24.from_float(1.2)
    assert second.config.ntarget == 0


def test_protocol_errors(scene):
    record = scene[0].record().pack()
    beats = batch_beats(0, PASS_DENSITY, [scene[0].record()], [scene[1].record()] * 2)
    with pytest.raises(ProtocolError):
        System().feed(beats[:2] + [(pack_side(1, 0, KIND_J), record)])
    with pytest.raises(ProtocolError):
        System().feed(beats[:1] + [(pack_side(0, 0, KIND_J), record)])
    with pytest.raises(ProtocolError):
        System().feed([(pack_side(0, 2, KIND_J), record)])
    with pytest.raises(ProtocolError):
        System().feed(beats[:1] + beats[:1])
