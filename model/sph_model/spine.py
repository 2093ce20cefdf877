# =====================================================================
# spine.py
# Spine parse, equation of state and egress model
# =====================================================================

from .fp import FP32, to32
from .partition import Batch, Config
from .records import (KIND_COMMAND, KIND_CONFIG, KIND_I, Particle,
                      field, unpack_command, unpack_config)

HEADER_LOW = 176
BATCH_END_BIT = 190
ZERO_DENSITY_BIT = 180


class ProtocolError(Exception):
    pass


def pack_side(last, part, kind):
    return (last & 1) << 4 | (part & 3) << 2 | (kind & 3)


def unpack_side(side):
    return field(side, 4, 1), field(side, 2, 2), field(side, 0, 2)


# ---------------------------------------------------------------------
# Equation of state
# ---------------------------------------------------------------------

def eos_constants(gamma):
    gamma32 = to32(gamma)
    gm1 = FP32.sub(gamma32, FP32.ONE)
    ggm1 = FP32.mul(gamma32, gm1)
    return gm1, ggm1


def egress_result(result, gamma):
    """Partition result to egress result, batch-end bit written as 0."""
    result &= ~(1 << BATCH_END_BIT)
    if (result >> 191) & 1:
        return result

    gm1, ggm1 = eos_constants(gamma)
    rho = field(result, 0, 32)
    u = field(result, 32, 32)
    h = field(result, 64, 24)
    n = field(result, 88, 24)
    header = field(result, HEADER_LOW, 16)
    pressure = 0
    sound = 0
    pressure_term = 0
    if FP32.is_zero(rho):
        header |= 1 << (ZERO_DENSITY_BIT - HEADER_LOW)
    elif not FP32.is_zero(u):
        pressure = FP32.mul(FP32.mul(gm1, rho), u)
        x = FP32.mul(ggm1, u)
        if not FP32.is_zero(x):
            sound = FP32.mul(x, FP32.rsqrt(x))
        pressure_term = FP32.mul(FP32.mul(gm1, u), FP32.recip(rho))
    return (rho | pressure << 32 | sound << 64 | pressure_term << 96 | h << 128 | n << 152
            | header << HEADER_LOW)


# ---------------------------------------------------------------------
# Ingress parse and configuration barrier
# ---------------------------------------------------------------------

class OpenBatch:
    def __init__(self, pass_kind, i_count, j_count, config):
        self.pass_kind = pass_kind
        self.i_count = i_count
        self.j_count = j_count
        self.config = config
        self.i_words = []
        self.j_words = []


class System:
    """Ingress beats in, expected egress results out.

    A batch runs under the configuration in force when its command is
    parsed. The spine holds a configuration record until every earlier
    batch has drained and lets open batches finish meanwhile, so a batch
    that is open across a configuration record keeps the old values.
    """

    def __init__(self):
        self.config = Config()
        self.open = [None] * 4
        self.batches = [[] for _ in range(4)]

    def beat(self, side, data):
        last, part, kind = unpack_side(side)
        if kind == KIND_CONFIG:
            address, values = unpack_config(data)
            self.config.write(address, values)
            return

        current = self.open[part]
        if kind == KIND_COMMAND:
            if current is not None:
                raise ProtocolError("command for partition %d inside an open batch" % part)
            pass_kind, i_count, j_count = unpack_command(data)
            if not (1 <= i_count <= 32 and 1 <= j_count <= 256):
                raise ProtocolError("command counts out of range")
            self.open[part] = OpenBatch(pass_kind, i_count, j_count, self.config.copy())
            return

        if current is None:
            raise ProtocolError("particle record for partition %d outside a batch" % part)
        if kind == KIND_I:
            if len(current.i_words) == current.i_count or current.j_words:
                raise ProtocolError("unexpected i record for partition %d" % part)
            current.i_words.append(data)
            return

        if len(current.i_words) != current.i_count:
            raise ProtocolError("j record before the last i record")
        current.j_words.append(data)
        at_end = len(current.j_words) == current.j_count
        if bool(last) != at_end:
            raise ProtocolError("last flag does not match the j count")
        if at_end:
            self.batches[part].append(Batch(
                current.pass_kind,
                [Particle.unpack(word) for word in current.i_words],
                [Particle.unpack(word) for word in current.j_words],
                current.config))
            self.open[part] = None

    def feed(self, beats):
        for side, data in beats:
            self.beat(side, data)

    def run(self):
        for batches in self.batches:
            for batch in batches:
                if batch.results is None:
                    batch.run()

    def expected(self):
        """(partition, egress result) ordered by partition, batch and index."""
        self.run()
        lines = []
        for part, batches in enumerate(self.batches):
            for batch in batches:
                for index in sorted(batch.results):
                    lines.append((part, egress_result(batch.results[index], batch.config.gamma)))
        return lines

    def pair_counts(self):
        self.run()
        return [[batch.pairs for batch in batches] for batches in self.batches]
