#!/usr/bin/env python3
# =====================================================================
# gen_cases.py
# Writes the top testbench cases under tests/cases
# =====================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sph_model.fp import FP24, FP32, to24  # noqa: E402
from sph_model.partition import (Config, DensityTest, Prepared, accumulate,  # noqa: E402
                                 density_addends)
from sph_model.records import (KIND_CONFIG, PARTITIONS, PASS_DENSITY, PASS_FORCE,  # noqa: E402
                               pack_config, unpack_config, unpack_header)
from sph_model.scene import (DEFAULTS, Body, batch_beats, central, cloud, config_words,  # noqa: E402
                             fit_h)
from sph_model.spine import System, pack_side  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLD = 2
SIDE = 8.0
MISS_FACTORS = (0.8, 0.85, 1.15, 1.2)
CANCEL_TRIES = 500


# ---------------------------------------------------------------------
# Batches
# ---------------------------------------------------------------------

class Plan:
    """One batch before it is turned into beats."""

    def __init__(self, part, pass_kind, i_records, j_records, note=""):
        self.part = part
        self.pass_kind = pass_kind
        self.i_records = i_records
        self.j_records = j_records
        self.note = note
        self.missed = []

    def beats(self):
        return batch_beats(self.part, self.pass_kind, self.i_records, self.j_records)


def density_plan(rng, part, i_count, j_count, miss=0, side=SIDE):
    bodies = cloud(rng, j_count, side)
    inner = central(bodies, side, i_count)
    for body in inner:
        fit_h(body, bodies)
    i_records = [body.record() for body in inner]
    plan = Plan(part, PASS_DENSITY, i_records, [body.record() for body in bodies])

    # h deliberately off, so these miss on the first sweep
    plan.missed = sorted(rng.sample(range(i_count), miss))
    for index in plan.missed:
        factor = MISS_FACTORS[rng.randrange(len(MISS_FACTORS))]
        record = i_records[index]
        i_records[index] = record.copy(h=FP24.from_float(FP24.to_float(record.h) * factor))
    return plan


def first_counts(plan, config):
    prepared_j = [Prepared(record, config) for record in plan.j_records]
    counts = []
    for record in plan.i_records:
        prepared = Prepared(record, config)
        sums = accumulate(prepared, prepared_j, config, density_addends)
        counts.append(DensityTest(sums, record, prepared.ih, config, 0).n)
    return counts


def cancelling_plan(rng, part):
    """A density batch, and an ntarget exactly 32 FP32 ulps from one N of it.

    The test's N - ntarget then leaves a single bit at position 8 of the
    adder's mantissa sum, with every bit below it 0. N keeps the default
    exponent, so only ntarget's fraction moves.
    """
    config = Config()
    for word in config_words():
        config.write(*unpack_config(word))
    exponent = FP32.from_float(DEFAULTS["ntarget"]) >> 23
    for _ in range(CANCEL_TRIES):
        plan = density_plan(rng, part, 4, 40, side=3.0)
        for count in first_counts(plan, config):
            if count >> 23 != exponent or count & 0xFF not in (0x20, 0xE0):
                continue
            ntarget = count - 0x20 if count & 0xFF == 0x20 else count + 0x20
            return plan, FP24.to_float(to24(ntarget))
    raise SystemExit("no N within %d density batches ends in 0x20 or 0xe0" % CANCEL_TRIES)


def force_plan(rng, part, i_count, j_count, side=SIDE):
    bodies = cloud(rng, j_count, side)
    for body in bodies:
        fit_h(body, bodies)
    inner = central(bodies, side, i_count)
    return Plan(part, PASS_FORCE, [b.record() for b in inner], [b.record() for b in bodies])


def config_beats(part=0, **options):
    return [(pack_side(0, part, KIND_CONFIG), word) for word in config_words(**options)]


def estimated_cycles(batch):
    return FOLD * len(batch.j_records) * sum(1 + batch.repeats_of(k)
                                             for k in range(len(batch.i_records)))


def schedule(plans):
    """Batches in the order their partition can take them.

    Each partition holds two batches, so batch k is sent once batch k - 2
    of the same partition is estimated to have finished. The estimate
    ignores repeats.
    """
    finish = {}
    keyed = []
    for part in range(4):
        own = [plan for plan in plans if plan.part == part]
        time = 0
        for k, plan in enumerate(own):
            ready = finish[(part, k - 2)] if k >= 2 else 0
            time = max(time, ready) + FOLD * len(plan.j_records) * len(plan.i_records)
            finish[(part, k)] = time
            keyed.append((ready, k, part, plan))
    keyed.sort(key=lambda item: item[:3])
    return [item[3] for item in keyed]


# ---------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------

def case_basic():
    rng = random.Random("basic")
    sizes = ((8, 16, 5, 12), (6, 18, 4, 14), (8, 20, 7, 9), (3, 16, 5, 12))
    beats = config_beats()
    plans = []
    for part, (di, dj, fi, fj) in enumerate(sizes):
        plans.append(density_plan(rng, part, di, dj, side=2.0))
    for part, (di, dj, fi, fj) in enumerate(sizes):
        plans.append(force_plan(rng, part, fi, fj, side=2.0))
    for plan in plans:
        beats += plan.beats()
    return {"ingress": beats}


WORKLOAD = (
    ((27, 128), (21, 144), (30, 112), (19, 160), (17, 96)),
    ((23, 120), (29, 104), (18, 152), (25, 136), (22, 100)),
    ((31, 96), (20, 128), (26, 112), (23, 144), (17, 120)),
    ((15, 160), (28, 120), (22, 104), (30, 128), (19, 112)),
)


def case_workload():
    rng = random.Random("workload")
    plans = []
    for part, sizes in enumerate(WORKLOAD):
        for k, (i_count, j_count) in enumerate(sizes):
            if k < len(sizes) - 1:
                miss = (i_count + 5) // 10
                plans.append(density_plan(rng, part, i_count, j_count, miss=miss))
            else:
                plans.append(force_plan(rng, part, i_count, j_count))
    beats = config_beats()
    for plan in schedule(plans):
        beats += plan.beats()
    return {"ingress": beats, "plans": plans}


def case_barrier():
    rng = random.Random("barrier")
    beats = config_beats()
    before = [density_plan(rng, part, 9 + part, 24 + 4 * part, side=3.0) for part in range(4)]
    before += [force_plan(rng, part, 5, 20, side=3.0) for part in (1, 2)]
    after = [density_plan(rng, part, 10 - part, 28 - 2 * part, side=3.0) for part in range(4)]
    after += [force_plan(rng, part, 6, 18, side=3.0) for part in (0, 3)]
    for plan in before:
        beats += plan.beats()

    # new gamma and a kernel twice as large, with the partition field set
    beats += config_beats(part=3, gamma=1.4, kernel_scale=2)
    for plan in after:
        beats += plan.beats()
    return {"ingress": beats}


def case_barrier_open():
    rng = random.Random("barrier_open")
    beats = config_beats()
    closed = [density_plan(rng, part, 7, 20, side=3.0) for part in (1, 3)]
    open_density = density_plan(rng, 0, 9, 24, side=3.0)
    open_force = force_plan(rng, 2, 6, 22, side=3.0)
    after = [density_plan(rng, part, 8, 22, side=3.0) for part in range(4)]
    after.append(force_plan(rng, 2, 6, 22, side=3.0))

    for plan in closed:
        beats += plan.beats()
    density_beats = open_density.beats()
    force_beats = open_force.beats()
    beats += density_beats[:1 + 9 + 10]
    beats += force_beats[:1 + 6 + 4]

    # the open batches finish after the held record, before any new command
    beats += config_beats(gamma=1.3, kernel_scale=2)
    beats += density_beats[1 + 9 + 10:]
    beats += force_beats[1 + 6 + 4:]
    for plan in after:
        beats += plan.beats()
    return {"ingress": beats}


REPEAT_FACTORS = (1.0, 1.0 / 16, 1.0 / 32, 1.05, 1.15, 0.7, 1.0 / 8, 0.6, 1.4, 0.5, 1.0 / 64, 2.5)


def case_repeat_limit():
    rng = random.Random("repeat_limit")
    beats = config_beats()
    factors = {}
    for part in (0, 3):
        plan = density_plan(rng, part, len(REPEAT_FACTORS), 96)
        scaled = []
        for record, factor in zip(plan.i_records, REPEAT_FACTORS):
            scaled.append((factor, record.copy(h=FP24.from_float(FP24.to_float(record.h) * factor))))
        rng.shuffle(scaled)
        factors[part] = [factor for factor, _ in scaled]
        plan.i_records = [record for _, record in scaled]
        beats += plan.beats()
    return {"ingress": beats, "factors": factors}


def case_edge():
    rng = random.Random("edge")
    beats = config_beats()

    # isolated particles: one with its self pair only, one with no pair at all
    bodies = cloud(rng, 40, 4.0)
    inner = central(bodies, 4.0, 4)
    for body in inner:
        fit_h(body, bodies)
    lonely = Body(200.0, -300.0, 50.0, m=1.0, h=1.5, pt=0.4)
    absent = Body(-900.0, 900.0, -900.0, m=1.0, h=1.2, pt=0.4)
    i_records = [body.record() for body in inner]
    i_records[1] = i_records[1].copy(pt=0)
    i_records += [lonely.record(), absent.record()]
    j_records = [body.record() for body in bodies] + [lonely.record()]

    # pressure beyond FP32
    heavy = Body(-500.0, -700.0, 300.0, m=1e30, h=1.5, pt=1e38)
    i_records.append(heavy.record())
    j_records.append(heavy.record())
    beats += batch_beats(0, PASS_DENSITY, i_records, j_records)

    # support on one side only, both ways, and a pair outside both
    small = Body(1.0, 1.0, 1.0, vx=0.5, h=0.4, pt=0.3, c=0.8)
    large = Body(1.0, 1.0, 1.0, vx=-0.5, h=2.0, pt=0.2, c=1.1)
    partners = []
    for k in range(12):
        offset = 0.9 + 0.25 * k
        partners.append(Body(1.0 + offset, 1.0 + 0.1 * k, 1.0 - 0.05 * k,
                             vx=-0.4 + 0.1 * k, vy=0.3, h=2.0 if k % 2 else 0.4,
                             pt=0.1 + 0.02 * k, c=1.0))
    partners.append(Body(1.0, 1.0, 1.0, vx=0.5, h=0.4, pt=0.3, c=0.8))
    beats += batch_beats(1, PASS_FORCE, [small.record(), large.record()],
                         [p.record() for p in partners])

    # pairs across the wrap of the position word and u = 0
    near_edge = [Body(32767.25 - 0.3 * k, 0.5 * k, -32767.5 + 0.2 * k, h=1.0, pt=0.0 if k == 0 else 0.2)
                 for k in range(3)]
    wrapped = [Body(-32767.5 + 0.25 * k, 0.3 * k, 32767.0 - 0.1 * k, h=1.0) for k in range(6)]
    for body in near_edge:
        body.h = 1.4
    beats += batch_beats(2, PASS_DENSITY, [b.record() for b in near_edge],
                         [b.record() for b in near_edge + wrapped])

    # Three force batches on se, drawn apart so the batches after them keep
    # their draws. The last one finishes its issue while the one before it
    # still sweeps its one-particle last group, so the sequencer points at a
    # started batch that it must not start again.
    se_rng = random.Random("edge se")
    beats += force_plan(se_rng, 2, 2, 8, side=3.0).beats()
    beats += force_plan(se_rng, 2, 9, 64, side=4.0).beats()
    beats += force_plan(se_rng, 2, 4, 16, side=3.0).beats()

    # largest counts
    wide = cloud(rng, 256, 8.0)
    beats += batch_beats(3, PASS_DENSITY, [central(wide, 8.0, 1)[0].record()],
                         [b.record() for b in wide])
    many = cloud(rng, 32, 3.0)
    for body in many[:8]:
        fit_h(body, many[:8])
    beats += batch_beats(3, PASS_FORCE, [b.record() for b in many], [b.record() for b in many[:8]])

    # density miss of exactly 32 ulps
    plan, ntarget = cancelling_plan(rng, 1)
    beats += config_beats(ntarget=ntarget)
    beats += plan.beats()
    beats += zero_limit_beats(se_rng)
    return {"ingress": beats, "ntarget": ntarget}


def zero_limit_beats(rng):
    """Zero alpha, zero ntarget and a tolerance of -0, then two se batches.

    The particle with no pair has N = 0, which meets ntarget exactly, so a
    tolerance of -0 must read as zero. The cold pair closes with c = 0.5,
    and the heavy particle's two approaching neighbours give addends of
    MAXF in the sum of lane 3, whose total must saturate.
    """
    words = config_words(alpha=0.0, ntarget=0.0)
    address, values = unpack_config(words[8])
    values[5] = 0x800000
    words[8] = pack_config(address, values)
    beats = [(pack_side(0, 0, KIND_CONFIG), word) for word in words]

    bodies = cloud(rng, 12, 3.0)
    absent = Body(-900.0, 900.0, 900.0, m=1.0, h=1.2, pt=0.4)
    beats += batch_beats(2, PASS_DENSITY, [absent.record(), bodies[0].record()],
                         [body.record() for body in bodies])

    cold_i = Body(0.0, 0.0, 0.0, vx=0.5, h=1.0, pt=0.3, c=0.5)
    cold_j = Body(1.0, 0.2, 0.1, vx=-0.5, h=1.0, pt=0.3, c=0.5)
    heavy_i = Body(20.0, 20.0, 20.0, m=1e30, h=0.5, pt=1e38, c=0.5)
    heavy_x = Body(20.3, 20.0, 20.0, vx=-1.0, m=1e30, h=0.5, pt=1e38, c=0.5)
    heavy_y = Body(20.0, 20.3, 20.0, vy=-1.0, m=1e30, h=0.5, pt=1e38, c=0.5)
    beats += batch_beats(2, PASS_FORCE, [cold_i.record(), heavy_i.record()],
                         [b.record() for b in (cold_j, cold_i, heavy_x, heavy_y, heavy_i)])
    return beats


# Extra i records in each partition's second batch, which set the input
# buffer entry where the waiting third batch starts (0, 4, 2 and 6)
RESET_SHIFT = (0, 4, 2, 6)


def case_reset():
    rng = random.Random("reset")
    beats = config_beats(gamma=1.2)
    for k in range(2):
        for part in range(4):
            beats += density_plan(rng, part, 10 + k + k * RESET_SHIFT[part], 40, side=4.0).beats()

    # A third batch finds both banks busy and holds the ingress until the
    # partition's first batch ends, so traffic is still waiting when the
    # first results leave. With one i record the ingress skid then holds
    # a j record.
    for part, i_count in enumerate((1, 2, 1, 3)):
        beats += density_plan(rng, part, i_count, 16, side=3.0).beats()
    after = config_beats()
    for part in range(4):
        after += density_plan(rng, part, 6, 20, side=3.0).beats()
    for part in (1, 2):
        after += force_plan(rng, part, 4, 16, side=3.0).beats()
    return {"ingress": beats, "after": after}


CASES = (
    ("basic", case_basic, "Configuration, then one density and one force batch a partition"),
    ("workload", case_workload, "Sustained traffic for the pair rate"),
    ("barrier", case_barrier, "Configuration change between batches in mid-traffic"),
    ("barrier_open", case_barrier_open, "Configuration record while two batches are open"),
    ("repeat_limit", case_repeat_limit, "Smoothing-length iterations up to the repeat limit"),
    ("edge", case_edge, "Isolated particles, u = 0, one-sided supports, wrap, largest counts, "
                        "saturated pressure, cancelling density miss"),
    ("reset", case_reset, "Traffic cut by a reset, then fresh traffic"),
)


# ---------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------

def write_ingress(path, beats):
    with open(path, "w") as handle:
        for side, data in beats:
            handle.write("%066x\n" % (side << 256 | data))
        handle.write("f" * 66 + "\n")


def write_expected(path, lines):
    with open(path, "w") as handle:
        for part, result in lines:
            handle.write("%050x\n" % (part << 192 | result))
        handle.write("f" * 50 + "\n")


def simulate(beats):
    system = System()
    system.feed(beats)
    lines = system.expected()
    if any(batch is not None for batch in system.open):
        raise SystemExit("traffic ends inside an open batch")
    return system, lines


def summary(name, system, lines, beats):
    batches = [batch for own in system.batches for batch in own]
    pairs = sum(batch.pairs for batch in batches)
    cycles = max(sum(estimated_cycles(batch) for batch in own) for own in system.batches)
    flags = [unpack_header(result >> 176) for _, result in lines]
    return {
        "name": name,
        "beats": len(beats),
        "batches": len(batches),
        "results": len(lines),
        "pairs": pairs,
        "cycles": cycles,
        "repeats": sum(f["repeats"] for f in flags),
        "unconverged": sum(f["unconverged"] for f in flags),
        "zero_density": sum(f["zero_density"] for f in flags),
    }


def workload_rows(system, plans):
    rows = []
    for part in range(4):
        own_plans = [plan for plan in plans if plan.part == part]
        for k, batch in enumerate(system.batches[part]):
            plan = own_plans[k]
            first_miss = [index for index in range(len(batch.i_records))
                          if batch.repeats_of(index) > 0]
            if plan.pass_kind == PASS_DENSITY and first_miss != plan.missed:
                raise SystemExit("workload %s batch %d misses %s, planned %s"
                                 % (PARTITIONS[part], k, first_miss, plan.missed))
            rows.append((PARTITIONS[part], k, "force" if plan.pass_kind else "density",
                         len(batch.i_records), len(batch.j_records), len(first_miss),
                         sum(batch.repeats_of(i) for i in range(len(batch.i_records))),
                         batch.pairs, estimated_cycles(batch)))
    return rows


def table(header, rows):
    columns = list(zip(*([header] + [[str(v) for v in row] for row in rows])))
    widths = [max(len(v) for v in column) for column in columns]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def readme(summaries, work_rows, repeat_rows, edge_ntarget):
    density = [row for row in work_rows if row[2] == "density"]
    i_total = sum(row[3] for row in density)
    missed = sum(row[5] for row in density)
    longest = max(s["cycles"] for s in summaries if s["name"] == "workload")
    pairs = next(s["pairs"] for s in summaries if s["name"] == "workload")
    case_rows = [(s["name"], s["beats"], s["batches"], s["results"], s["pairs"], s["repeats"],
                  s["unconverged"], s["zero_density"], s["cycles"]) for s in summaries]
    text = TEMPLATE.format(
        cases=table(("case", "beats", "batches", "results", "pairs", "repeats", "unconv.",
                     "zero rho", "cycles"), case_rows),
        workload=table(("part", "batch", "pass", "i", "j", "missed", "repeats", "pairs",
                        "cycles"), work_rows),
        repeats=table(("part", "index", "h factor", "repeats", "unconverged"), repeat_rows),
        missed=missed, i_total=i_total, percent="%.1f" % (100.0 * missed / i_total),
        factors=", ".join(str(f) for f in MISS_FACTORS), longest=longest, pairs=pairs,
        edge_ntarget=repr(edge_ntarget),
    )
    return text


TEMPLATE = """\
=================
Testbench cases
=================

The files in this folder are generated by ``python3 model/gen_cases.py``
from the reference model and must not be edited by hand. Every random draw
is seeded, so a rerun gives the same bytes.

1. File format
==============

Each case folder holds the ingress traffic and the results the egress
must produce. Both are read with ``$readmemh`` and end with a sentinel
line of ``f`` digits.

====================  ======  ===================================================
file                  digits  line
====================  ======  ===================================================
ingress.hex           66      {{3'b000, side[4:0], data[255:0]}}, one ingress beat
after.hex             66      as ingress.hex, sent after the reset (reset case)
expected.hex          50      {{6'b0, part[1:0], result[191:0]}}, one egress result
after_expected.hex    50      as expected.hex, for after.hex (reset case)
====================  ======  ===================================================

The side field is {{last, part[1:0], kind[1:0]}}. The result is the 192-bit
egress result after the equation of state, with the batch-end bit (190)
written as 0, because the results of a batch may leave in any order and
batch end is carried by whichever leaves last. Expected lines are ordered
by partition, then batch, then index. The number of pairs of a batch is
its j count times the sum over its results of one plus the repeats done.

2. Cases
========

The cases are listed below. The cycle column is the estimate
2 x j x (i + repeats) summed over the batches of the busiest partition,
at two cycles a pair. The row "reset after" describes after.hex.

{cases}

basic
  The nine configuration records, then per partition one density batch
  and one force batch of 3 to 8 i and 9 to 20 j records.

workload
  Four density batches and one force batch on every partition, with
  unequal sizes and i counts that leave the last group of eight partly
  filled. Of the {i_total} density i records, {missed} ({percent} %) carry an
  h scaled by a factor from the set ({factors}), so that they
  miss the tolerance on the first sweep. Batches are sent in the order
  their partition can take them. The four partitions together do
  {pairs} pairs, and the busiest needs an estimated {longest} cycles for
  its own at one pair every two cycles.

barrier
  Six batches, a new configuration (gamma 1.4 and a W table twice as
  large with nscale halved, so N is unchanged and rho doubles), then six
  more batches. The partition field of the new records is 3, which the
  spine must ignore.

barrier_open
  A density batch on sw and a force batch on se are open when the new
  configuration (gamma 1.3 and the doubled W table) arrives. Their
  remaining records follow the configuration records and precede every
  new command. Both batches must finish under the old configuration.

repeat_limit
  Twelve i records on sw and ne whose h is scaled from a converged value,
  giving every repeat count from 0 to 4, and at 4 both a converged and
  an unconverged result.

edge
  On sw, a particle whose only pair is its self pair (D >= 0 on every
  sweep), one with no pair at all (N = 0, rho = 0 and the zero-density
  flag), one with u = 0, and an isolated particle of mass 1e30 and
  u = 1e38, whose pressure (gamma - 1) rho u exceeds FP32 and saturates.
  On nw, force pairs inside the support of h_i only, of h_j only, and
  outside both. On se, pairs across the wrap of the position word, then
  force batches of 2 x 8, 9 x 64 and 4 x 16, so that the last one ends its
  issue while the 9 x 64 batch still sweeps its last group of one. On ne,
  a batch of 1 i x 256 j and one of 32 i x 8 j. A new configuration then
  sets ntarget to {edge_ntarget}, exactly 32 FP32 ulps from the first-sweep N of
  one particle in a following nw density batch of 4 i and 40 j records.
  The density test's N - ntarget then cancels to a single bit in its
  adder. A last configuration sets alpha and ntarget to 0 and ntol to -0.
  An se density batch then holds a particle with no pair, whose N = 0
  meets the target within a tolerance of -0, and one that misses on every
  sweep. An se force batch follows with a closing pair at c = 0.5, whose
  alpha x c product has a zero operand, and a particle of mass 1e30 and
  u = 1e38 with two closing neighbours, whose lane-3 sum saturates.

reset
  Two density batches a partition and a third that waits for a free
  bank. The second batches carry 0, 4, 2 and 6 extra i records in sw, nw,
  se and ne, so each third batch starts at a different entry of its
  partition's input buffer and the records that wait behind it fill
  other entries. ingress.hex is cut by a reset in mid-traffic. Its
  expected.hex lists every result of the uncut traffic, so a result that
  leaves before the reset can be checked, but the list is not complete
  once the reset falls. after.hex starts with the full configuration,
  because a reset returns it to zero, and every result in
  after_expected.hex must leave.

3. Workload batches
===================

The workload batches are listed below in the order of each partition.
The missed column counts first-sweep misses, which are exactly the
records whose h was scaled.

{workload}

4. Repeat limit
===============

The repeat counts of the repeat_limit case are listed below by index.

{repeats}
"""


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def generate(out):
    summaries = []
    work_rows = []
    repeat_rows = []
    edge_ntarget = None
    for name, builder, _ in CASES:
        made = builder()
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        system, lines = simulate(made["ingress"])
        write_ingress(os.path.join(folder, "ingress.hex"), made["ingress"])
        write_expected(os.path.join(folder, "expected.hex"), lines)
        summaries.append(summary(name, system, lines, made["ingress"]))
        if "after" in made:
            after_system, after_lines = simulate(made["after"])
            write_ingress(os.path.join(folder, "after.hex"), made["after"])
            write_expected(os.path.join(folder, "after_expected.hex"), after_lines)
            summaries.append(summary(name + " after", after_system, after_lines, made["after"]))
        if name == "workload":
            work_rows = workload_rows(system, made["plans"])
        if name == "edge":
            edge_ntarget = made["ntarget"]
        if name == "repeat_limit":
            for part in (0, 3):
                batch = system.batches[part][0]
                for index in range(len(batch.i_records)):
                    flags = unpack_header(batch.results[index] >> 176)
                    repeat_rows.append((PARTITIONS[part], index,
                                        "%.4g" % made["factors"][part][index],
                                        flags["repeats"], flags["unconverged"]))
        print("%-13s %s" % (name, summaries[-1]))

    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write(readme(summaries, work_rows, repeat_rows, edge_ntarget))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    generate(parser.parse_args().out)


if __name__ == "__main__":
    main()
