#!/usr/bin/env python3
# =====================================================================
# eos_vectors.py
# Equation-of-state vectors from the reference model
# =====================================================================
"""Write rows of 'phase rho u P c_s P/rho^2 flag' in hex for the spine
testbench. Phase 0 runs with the reset gamma (0), phases 1 and 2 with the
gammas of the testbench's two configuration records. Every (rho, u) pair is
unique across the file, so the testbench can look a result up by its inputs.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from sph_model.fp import FP24, FP32  # noqa: E402
from sph_model.spine import egress_result  # noqa: E402

ROWS = 64
GAMMAS = (0, FP24.from_float(5.0 / 3.0), FP24.from_float(1.4))


def random_fp32(rng, low, high, negative=False):
    exponent = rng.randint(low, high)
    sign = 1 if negative and rng.random() < 0.5 else 0
    return sign << 31 | exponent << 23 | rng.getrandbits(23)


def inputs(rng, phase):
    rows = []
    # Zero density, zero energy and non-canonical zeros
    rows.append((0x00000000 | phase, random_fp32(rng, 100, 150)))
    rows.append((0x00400000 | phase, random_fp32(rng, 100, 150)))
    rows.append((random_fp32(rng, 100, 150), 0x00000000 | phase))
    rows.append((random_fp32(rng, 100, 150), 0x80200000 | phase))
    rows.append((0x00000010 | phase, 0x00000010 | phase))
    # Saturation and flush
    rows.append((random_fp32(rng, 250, 254), random_fp32(rng, 250, 254)))
    rows.append((random_fp32(rng, 1, 8), random_fp32(rng, 1, 8)))
    rows.append((random_fp32(rng, 1, 4), random_fp32(rng, 250, 254)))
    rows.append((random_fp32(rng, 240, 254), random_fp32(rng, 1, 10)))
    # Signs
    rows.append((random_fp32(rng, 120, 135) | 1 << 31, random_fp32(rng, 120, 135)))
    rows.append((random_fp32(rng, 120, 135), random_fp32(rng, 120, 135) | 1 << 31))
    # Ordinary values
    while len(rows) < ROWS:
        rows.append((random_fp32(rng, 110, 145), random_fp32(rng, 110, 145)))
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eos_vectors.py OUTPUT")
    rng = random.Random(20261222)
    seen = set()
    lines = []
    for phase, gamma in enumerate(GAMMAS):
        for rho, u in inputs(rng, phase):
            if (rho, u) in seen:
                sys.exit("duplicate vector %08x %08x" % (rho, u))
            seen.add((rho, u))
            result = egress_result(rho | u << 32, gamma)
            pressure = (result >> 32) & 0xFFFFFFFF
            sound = (result >> 64) & 0xFFFFFFFF
            ratio = (result >> 96) & 0xFFFFFFFF
            flag = (result >> 180) & 1
            lines.append("%d %08x %08x %08x %08x %08x %d" % (phase, rho, u, pressure, sound, ratio, flag))
    Path(sys.argv[1]).write_text("\n".join(lines) + "\n")
    for phase, gamma in enumerate(GAMMAS):
        print("phase %d gamma %06x" % (phase, gamma))


if __name__ == "__main__":
    main()
