#!/usr/bin/env python3
# =====================================================================
# make_vectors.py
# Partition stimulus and expected results from the model
# =====================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from sph_model.partition import Batch, Config  # noqa: E402
from sph_model.records import (KIND_COMMAND, KIND_CONFIG, KIND_I, KIND_J,  # noqa: E402
                               PASS_DENSITY, PASS_FORCE, Particle, unpack_command,
                               unpack_config)
from sph_model.scene import cloud  # noqa: E402
from sph_model.spine import unpack_side  # noqa: E402

def case_short():
    """Single records and single particles, where groups and sweeps are shortest."""
    rng = random.Random("short")

    def loose(pass_kind, i_count, j_count):
        # i records need not be among the j records here
        bodies = cloud(rng, i_count + j_count, 1.0)
        for body in bodies:
            body.h = 0.4
        return gen_cases.Plan(0, pass_kind, [b.record() for b in bodies[:i_count]],
                              [b.record() for b in bodies[i_count:]])

    plans = [
        gen_cases.density_plan(rng, 0, 1, 1, side=1.0),
        gen_cases.force_plan(rng, 0, 1, 1, side=1.0),
        loose(PASS_DENSITY, 32, 2),
        gen_cases.density_plan(rng, 0, 3, 5, miss=2, side=1.0),
        loose(PASS_FORCE, 9, 1),
        gen_cases.density_plan(rng, 0, 9, 12, miss=4, side=1.0),
        loose(PASS_FORCE, 32, 2),
        loose(PASS_DENSITY, 8, 1),
    ]
    beats = gen_cases.config_beats()
    for plan in plans:
        beats += plan.beats()
    return {"ingress": beats}


def case_random(seed):
    """Batches of random size and pass, a third of them with i records outside the j set."""
    rng = random.Random("random %d" % seed)
    beats = gen_cases.config_beats()
    for _ in range(12):
        pass_kind = rng.choice((PASS_DENSITY, PASS_DENSITY, PASS_FORCE))
        j_count = rng.randint(1, 40)
        i_count = rng.randint(1, 32)
        if rng.random() < 0.33 or i_count > j_count:
            bodies = cloud(rng, i_count + j_count, 2.0)
            for body in bodies:
                body.h = 0.3 + rng.random()
            plan = gen_cases.Plan(0, pass_kind, [b.record() for b in bodies[:i_count]],
                                  [b.record() for b in bodies[i_count:]])
        elif pass_kind == PASS_DENSITY:
            plan = gen_cases.density_plan(rng, 0, i_count, j_count,
                                          miss=rng.randint(0, i_count // 3), side=2.0)
        else:
            plan = gen_cases.force_plan(rng, 0, i_count, j_count, side=2.0)
        beats += plan.beats()
    return {"ingress": beats}


CASES = {name: function for name, function, _ in gen_cases.CASES}
CASES["short"] = case_short


def split(beats, part):
    """Records of one partition with the batches they form."""
    config = Config()
    stimulus = []
    batches = []
    held = []
    open_batch = False
    for side, data in beats:
        last, target, kind = unpack_side(side)

        # A configuration record waits until this partition's open batch ends
        if kind == KIND_CONFIG:
            held.append(data)
            if not open_batch:
                for word in held:
                    config.write(*unpack_config(word))
                    stimulus.append((kind, 0, word))
                held = []
            continue
        if target != part:
            continue
        stimulus.append((kind, last, data))
        if kind == KIND_COMMAND:
            open_batch = True
        if kind == KIND_J and last:
            open_batch = False
            for word in held:
                config.write(*unpack_config(word))
                stimulus.append((KIND_CONFIG, 0, word))
            held = []
        if kind == KIND_COMMAND:
            pass_kind, _, _ = unpack_command(data)
            batches.append(Batch(pass_kind, [], [], config.copy()))
        elif kind == KIND_I:
            batches[-1].i_records.append(Particle.unpack(data))
        elif kind == KIND_J:
            batches[-1].j_records.append(Particle.unpack(data))
    return stimulus, batches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES) + ["random"])
    parser.add_argument("--part", type=int, default=0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.case == "random":
        case = case_random(args.seed)
    else:
        case = CASES[args.case]()
    os.makedirs(args.out, exist_ok=True)

    # Traffic after a reset goes to files of its own
    for key, prefix in (("ingress", ""), ("after", "after_")):
        if key not in case:
            continue
        stimulus, batches = split(case[key], args.part)
        with open(os.path.join(args.out, prefix + "stimulus.hex"), "w") as handle:
            for kind, last, data in stimulus:
                handle.write("%x%064x\n" % (last << 2 | kind, data))
            handle.write("f" * 65 + "\n")

        pairs = 0
        with open(os.path.join(args.out, prefix + "expected.hex"), "w") as handle:
            for number, batch in enumerate(batches):
                results = batch.run()
                pairs += batch.pairs
                for index in sorted(results):
                    handle.write("%02x%048x\n" % (number, results[index]))
            handle.write("f" * 50 + "\n")

        print("case %s%s part %d: %d records, %d batches, %d pairs"
              % (args.case, " after reset" if prefix else "", args.part, len(stimulus),
                 len(batches), pairs))


if __name__ == "__main__":
    main()
