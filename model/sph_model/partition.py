# =====================================================================
# partition.py
# Partition batch model, density and force passes
# =====================================================================

from .fp import FP24, FP32, fix_to_fp24, fp16_to_24, to24, to32
from .kernel import horner, segment_of
from .records import PASS_DENSITY, PASS_FORCE, pack_header

CONTEXTS = 8
REPEATS_MAX = 4


class Config:
    """Configuration registers, all reset to zero."""

    def __init__(self):
        self.w_coeffs = [[0, 0, 0, 0] for _ in range(8)]
        self.f_coeffs = [[0, 0, 0, 0] for _ in range(8)]
        self.gamma = 0
        self.alpha = 0
        self.beta = 0
        self.eta2 = 0
        self.ntarget = 0
        self.ntol = 0
        self.nscale = 0

    def copy(self):
        other = Config()
        other.w_coeffs = [list(c) for c in self.w_coeffs]
        other.f_coeffs = [list(c) for c in self.f_coeffs]
        for name in ("gamma", "alpha", "beta", "eta2", "ntarget", "ntol", "nscale"):
            setattr(other, name, getattr(self, name))
        return other

    def write(self, address, values):
        if address < 8:
            self.w_coeffs[address] = list(values[0:4])
            self.f_coeffs[address] = list(values[4:8])
        elif address == 8:
            (self.gamma, self.alpha, self.beta, self.eta2,
             self.ntarget, self.ntol, self.nscale) = values[0:7]


# ---------------------------------------------------------------------
# Per-record values
# ---------------------------------------------------------------------

class Prepared:
    __slots__ = ("record", "ih", "ih2", "ih5", "c24", "irho")

    def __init__(self, record, config):
        self.record = record
        self.ih = FP24.recip(record.h)
        self.ih2 = FP24.mul(self.ih, self.ih)
        self.ih5 = FP24.mul(FP24.mul(self.ih2, self.ih2), self.ih)
        self.c24 = fp16_to_24(record.c)
        if FP24.is_zero(self.c24):
            self.irho = 0
        else:
            numerator = FP24.mul(config.gamma, record.pt)
            self.irho = FP24.mul(numerator, FP24.recip(FP24.mul(self.c24, self.c24)))


# ---------------------------------------------------------------------
# Pair front
# ---------------------------------------------------------------------

def pair_front(pi, pj):
    a = pi.record
    b = pj.record
    dx = fix_to_fp24(a.x - b.x)
    dy = fix_to_fp24(a.y - b.y)
    dz = fix_to_fp24(a.z - b.z)
    dvx = FP24.sub(a.vx, b.vx)
    dvy = FP24.sub(a.vy, b.vy)
    dvz = FP24.sub(a.vz, b.vz)
    r2 = FP24.add(FP24.add(FP24.mul(dx, dx), FP24.mul(dy, dy)), FP24.mul(dz, dz))
    vdotr = FP24.add(FP24.add(FP24.mul(dvx, dx), FP24.mul(dvy, dy)), FP24.mul(dvz, dz))
    return dx, dy, dz, r2, vdotr


# ---------------------------------------------------------------------
# Density pair
# ---------------------------------------------------------------------

def density_addends(pi, pj, config):
    _, _, _, r2, _ = pair_front(pi, pj)
    q2i = FP24.mul(r2, pi.ih2)
    if not FP24.lt(q2i, FP24.FOUR):
        return 0, 0, 0, 0
    segment = segment_of(q2i)
    w = horner(config.w_coeffs[segment], q2i)
    f = horner(config.f_coeffs[segment], q2i)
    return to32(FP24.mul(pj.record.m, w)), to32(w), to32(FP24.mul(q2i, f)), 0


# ---------------------------------------------------------------------
# Force pair
# ---------------------------------------------------------------------

def force_addends(pi, pj, config):
    dx, dy, dz, r2, vdotr = pair_front(pi, pj)
    a = pi.record
    b = pj.record

    q2i = FP24.mul(r2, pi.ih2)
    q2j = FP24.mul(r2, pj.ih2)
    fi = 0
    if FP24.lt(q2i, FP24.FOUR):
        fi = horner(config.f_coeffs[segment_of(q2i)], q2i)
    fj = 0
    if FP24.lt(q2j, FP24.FOUR):
        fj = horner(config.f_coeffs[segment_of(q2j)], q2j)
    gs = FP24.add(FP24.mul(fi, pi.ih5), FP24.mul(fj, pj.ih5))
    pij = FP24.add(a.pt, b.pt)

    # artificial viscosity, approaching pairs only
    visc = 0
    if FP24.lt(vdotr, 0):
        hij = FP24.mul(FP24.HALF, FP24.add(a.h, b.h))
        den = FP24.add(r2, FP24.mul(config.eta2, FP24.mul(hij, hij)))
        mu = FP24.mul(FP24.mul(hij, vdotr), FP24.recip(den))
        cij = FP24.mul(FP24.HALF, FP24.add(pi.c24, pj.c24))
        irhoij = FP24.mul(FP24.HALF, FP24.add(pi.irho, pj.irho))
        t1 = FP24.mul(FP24.mul(config.alpha, cij), mu)
        t2 = FP24.mul(FP24.mul(config.beta, mu), mu)
        visc = FP24.mul(FP24.sub(t2, t1), irhoij)

    fs = FP24.mul(FP24.mul(b.m, FP24.add(pij, visc)), gs)
    a0 = to32(FP24.neg(FP24.mul(fs, dx)))
    a1 = to32(FP24.neg(FP24.mul(fs, dy)))
    a2 = to32(FP24.neg(FP24.mul(fs, dz)))
    energy = FP24.mul(b.m, FP24.add(a.pt, FP24.mul(FP24.HALF, visc)))
    a3 = to32(FP24.mul(FP24.mul(energy, vdotr), gs))
    return a0, a1, a2, a3


def accumulate(pi, prepared_j, config, addends):
    sums = [0, 0, 0, 0]
    for pj in prepared_j:
        terms = addends(pi, pj, config)
        for n in range(4):
            sums[n] = FP32.add(sums[n], terms[n])
    return sums


# ---------------------------------------------------------------------
# Density test and smoothing-length update
# ---------------------------------------------------------------------

class DensityTest:
    __slots__ = ("rho", "n", "converged", "h_next")

    def __init__(self, sums, record, ih, config, repeats):
        ih32 = to32(ih)
        ih3 = FP32.mul(FP32.mul(ih32, ih32), ih32)
        self.rho = FP32.mul(sums[0], ih3)
        self.n = FP32.mul(to32(config.nscale), sums[1])
        ntarget = to32(config.ntarget)
        miss = FP32.sub(self.n, ntarget)
        self.converged = FP32.le(FP32.abs(miss), to32(config.ntol))
        self.h_next = None
        if self.converged or repeats == REPEATS_MAX:
            return

        h = record.h
        twice = FP24.mul(FP24.TWO, h)
        half = FP24.mul(FP24.HALF, h)
        slope = FP32.mul(FP32.mul(FP32.TWO, to32(config.nscale)), sums[2])
        if FP32.is_zero(self.n) or FP32.ge(slope, 0):
            self.h_next = twice
            return
        step = FP32.mul(FP32.mul(miss, to32(h)), FP32.recip(slope))
        newton = to24(FP32.add(to32(h), step))
        self.h_next = FP24.min(FP24.max(newton, half), twice)


def density_result(test, record, index, repeats):
    header = pack_header(PASS_DENSITY, index, unconverged=0 if test.converged else 1,
                         repeats=repeats)
    return (test.rho | to32(record.pt) << 32 | record.h << 64 | to24(test.n) << 88
            | header << 176)


def force_result(sums, index):
    header = pack_header(PASS_FORCE, index)
    return sums[0] | sums[1] << 32 | sums[2] << 64 | sums[3] << 96 | header << 176


# ---------------------------------------------------------------------
# Batch
# ---------------------------------------------------------------------

class Batch:
    """One batch as the partition receives it, with the configuration it runs under."""

    def __init__(self, pass_kind, i_records, j_records, config):
        self.pass_kind = pass_kind
        self.i_records = i_records
        self.j_records = j_records
        self.config = config
        self.results = None
        self.sweeps = None

    @property
    def pairs(self):
        return len(self.j_records) * sum(1 + self.repeats_of(index)
                                        for index in range(len(self.i_records)))

    def repeats_of(self, index):
        return (self.results[index] >> 181) & 0x7

    def run(self):
        """Results keyed by index, header batch-end bit 0."""
        config = self.config
        prepared_j = [Prepared(record, config) for record in self.j_records]
        results = {}
        if self.pass_kind == PASS_FORCE:
            for index, record in enumerate(self.i_records):
                sums = accumulate(Prepared(record, config), prepared_j, config, force_addends)
                results[index] = force_result(sums, index)
            self.results = results
            self.sweeps = [list(range(len(self.i_records)))]
            return results

        # first sweep over all, then rounds of the repeat queue
        records = list(self.i_records)
        repeats = [0] * len(records)
        queue = list(range(len(records)))
        self.sweeps = []
        while queue:
            self.sweeps.append(queue)
            next_queue = []
            for index in queue:
                prepared = Prepared(records[index], config)
                sums = accumulate(prepared, prepared_j, config, density_addends)
                test = DensityTest(sums, records[index], prepared.ih, config, repeats[index])
                if test.h_next is None:
                    results[index] = density_result(test, records[index], index, repeats[index])
                else:
                    records[index] = records[index].copy(h=test.h_next)
                    repeats[index] += 1
                    next_queue.append(index)
            queue = next_queue
        self.results = results
        return results

    def groups(self):
        """Issue groups of every sweep round, up to eight indices each."""
        return [[round_[k:k + CONTEXTS] for k in range(0, len(round_), CONTEXTS)]
                for round_ in self.sweeps]

