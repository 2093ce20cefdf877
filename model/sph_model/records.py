# =====================================================================
# records.py
# Record, command, configuration and result layouts
# =====================================================================

KIND_J = 0
KIND_I = 1
KIND_CONFIG = 2
KIND_COMMAND = 3

PASS_DENSITY = 0
PASS_FORCE = 1

PARTITIONS = ("sw", "nw", "se", "ne")


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ---------------------------------------------------------------------
# Particle record
# ---------------------------------------------------------------------

PARTICLE_FIELDS = (
    ("x", 0, 32),
    ("y", 32, 32),
    ("z", 64, 32),
    ("vx", 96, 24),
    ("vy", 120, 24),
    ("vz", 144, 24),
    ("m", 168, 24),
    ("h", 192, 24),
    ("pt", 216, 24),
    ("c", 240, 16),
)


class Particle:
    """Fields of a particle record as raw bit patterns."""

    __slots__ = tuple(name for name, _, _ in PARTICLE_FIELDS)

    def __init__(self, **values):
        for name, _, _ in PARTICLE_FIELDS:
            setattr(self, name, values.get(name, 0))

    @classmethod
    def unpack(cls, word):
        return cls(**{name: field(word, low, width) for name, low, width in PARTICLE_FIELDS})

    def pack(self):
        word = 0
        for name, low, width in PARTICLE_FIELDS:
            word |= (getattr(self, name) & ((1 << width) - 1)) << low
        return word

    def copy(self, **changes):
        values = {name: getattr(self, name) for name, _, _ in PARTICLE_FIELDS}
        values.update(changes)
        return Particle(**values)


# ---------------------------------------------------------------------
# Command and configuration records
# ---------------------------------------------------------------------

def pack_command(pass_kind, i_count, j_count):
    return (pass_kind & 1) | ((i_count & 0x3F) << 8) | ((j_count & 0x1FF) << 16)


def unpack_command(word):
    return field(word, 0, 1), field(word, 8, 6), field(word, 16, 9)


def pack_config(address, values):
    word = (address & 0xFF) << 248
    for k, value in enumerate(values):
        word |= (value & 0xFFFFFF) << (24 * k)
    return word


def unpack_config(word):
    return field(word, 248, 8), [field(word, 24 * k, 24) for k in range(9)]


# ---------------------------------------------------------------------
# Result header
# ---------------------------------------------------------------------

def pack_header(pass_kind, index, unconverged=0, repeats=0, zero_density=0, batch_end=0):
    return ((pass_kind & 1) << 15 | (batch_end & 1) << 14 | (index & 0x1F) << 9
            | (unconverged & 1) << 8 | (repeats & 0x7) << 5 | (zero_density & 1) << 4)


def unpack_header(header):
    return {
        "kind": field(header, 15, 1),
        "batch_end": field(header, 14, 1),
        "index": field(header, 9, 5),
        "unconverged": field(header, 8, 1),
        "repeats": field(header, 5, 3),
        "zero_density": field(header, 4, 1),
    }
