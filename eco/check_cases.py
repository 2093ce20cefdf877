#!/usr/bin/env python3
# =====================================================================
# check_cases.py
# Regenerated testbench cases against the locked ones
# =====================================================================

import argparse
import os
import shutil
import subprocess
import sys

# Ingress kind of a command beat, and the partitions in the order of their field
KIND_COMMAND = 3
PARTITIONS = ("sw", "nw", "se", "ne")


def without_cases(text, names):
    """README text less the table rows and paragraphs of the named cases."""
    kept = []
    in_paragraph = False
    for line in text.split("\n"):
        if line in names:
            in_paragraph = True
            continue
        if in_paragraph:
            in_paragraph = line != ""
            continue
        if line.split(" ")[0] in names:
            continue
        kept.append(line)
    return "\n".join(kept)


def is_title(lines, k):
    """Line k is a section title, underlined by as many = signs."""
    return (k + 1 < len(lines) and lines[k] != "" and len(lines[k + 1]) == len(lines[k])
            and set(lines[k + 1]) == {"="})


def without_sections(text, titles):
    """README text less the named sections, each with the blank line before it."""
    lines = text.split("\n")
    kept = []
    k = 0
    while k < len(lines):
        if lines[k] in titles and is_title(lines, k):
            if kept and kept[-1] == "":
                kept.pop()
            k += 2
            while k < len(lines) and not is_title(lines, k):
                k += 1
            if k == len(lines):
                kept.append("")
            continue
        kept.append(lines[k])
        k += 1
    return "\n".join(kept)


def result_keys(ingress, count):
    """Partition, batch and index of each expected line, from the batches' i counts."""
    counts = [[], [], [], []]
    with open(ingress) as handle:
        for line in handle:
            if line.startswith("ffff"):
                break
            value = int(line, 16)
            side = value >> 256
            if side & 3 == KIND_COMMAND:
                counts[side >> 2 & 3].append(value >> 8 & 0x3F)
    keys = [(PARTITIONS[part], batch, index) for part in range(4)
            for batch, i_count in enumerate(counts[part]) for index in range(i_count)]
    return keys if len(keys) == count else None


def fp(value, exponent_bits, fraction_bits):
    """Float of an FP24 or FP32 pattern with no denormals."""
    sign = value >> (exponent_bits + fraction_bits) & 1
    exponent = value >> fraction_bits & ((1 << exponent_bits) - 1)
    if exponent == 0:
        return 0.0
    bias = (1 << (exponent_bits - 1)) - 1
    magnitude = (1 + (value & ((1 << fraction_bits) - 1)) / (1 << fraction_bits)) * 2.0 ** (exponent - bias)
    return -magnitude if sign else magnitude


def changed_result(locked, made, ingress, allowed):
    """Verdict on an expected file that may differ in the one allowed result."""
    with open(locked) as handle:
        old = handle.read().split("\n")
    with open(made) as handle:
        new = handle.read().split("\n")
    if len(old) != len(new) or old[-2:] != new[-2:]:
        return "differs in its length or end line", None
    keys = result_keys(ingress, len(old) - 2)
    if keys is None:
        return "differs, and its results do not follow the batches of %s" % ingress, None
    moved = [k for k in range(len(keys)) if old[k] != new[k]]
    if [keys[k] for k in moved] != [allowed]:
        return "differs in %s" % ", ".join("%s batch %d index %d" % keys[k] for k in moved), None
    before, after = int(old[moved[0]], 16), int(new[moved[0]], 16)
    if before >> 176 != after >> 176:
        return "differs in the header of %s batch %d index %d" % allowed, None
    figures = []
    for value in (before, after):
        figures.append("h %g, N %.4g, rho %.6g" % (fp(value >> 128 & 0xFFFFFF, 8, 15),
                                                   fp(value >> 152 & 0xFFFFFF, 8, 15),
                                                   fp(value & 0xFFFFFFFF, 8, 23)))
    return ("differs in %s batch %d index %d alone, as allowed" % allowed,
            "%s batch %d index %d: %s before, %s after" % (allowed + tuple(figures)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generator", required=True)
    parser.add_argument("--locked", default=os.path.join("tests", "cases"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="CASE/FILE:PART/BATCH/INDEX, the one result that FILE may change")
    parser.add_argument("--section", action="append", default=[],
                        help="title of a section that the README may add")
    args = parser.parse_args()
    allowed = {}
    for entry in args.changed:
        path, key = entry.split(":")
        part, batch, index = key.split("/")
        allowed[tuple(path.split("/"))] = (part, int(batch), int(index))

    # Generation
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    done = subprocess.run([sys.executable, args.generator, "--out", args.out],
                          capture_output=True, text=True, timeout=600)
    if done.returncode != 0:
        print(done.stdout + done.stderr)
        print("CASES NOT CHECKED: the generator failed")
        return 1

    # Case files
    names = sorted(name for name in os.listdir(args.locked)
                   if os.path.isdir(os.path.join(args.locked, name)))
    if not names:
        print("CASES NOT CHECKED: no case in %s" % args.locked)
        return 1
    compared = 0
    differing = 0
    changed = 0
    notes = []
    for name in names:
        for filename in sorted(os.listdir(os.path.join(args.locked, name))):
            locked = os.path.join(args.locked, name, filename)
            made = os.path.join(args.out, name, filename)
            if not os.path.isfile(made):
                verdict = "missing"
            else:
                with open(locked, "rb") as first, open(made, "rb") as second:
                    verdict = "equal" if first.read() == second.read() else "differs"
            ok = verdict == "equal"
            if (name, filename) in allowed:
                # the one result that the change must move, and nothing else
                if verdict == "differs":
                    verdict, note = changed_result(locked, made,
                                                   os.path.join(args.out, name, "ingress.hex"),
                                                   allowed[(name, filename)])
                    ok = note is not None
                    if ok:
                        changed += 1
                        notes.append(note)
                elif verdict == "equal":
                    verdict = "equal, but %s batch %d index %d must change" % allowed[(name, filename)]
                    ok = False
            compared += 1
            differing += not ok
            print("%-14s %-20s %s" % (name, filename, verdict))

    # README, where only the new cases' rows and paragraphs may be added
    added = sorted(name for name in os.listdir(args.out)
                   if os.path.isdir(os.path.join(args.out, name)) and name not in names)
    with open(os.path.join(args.locked, "README.rst")) as handle:
        locked_text = handle.read()
    with open(os.path.join(args.out, "README.rst")) as handle:
        made_text = handle.read()
    made_text = without_cases(made_text, added)
    missing = [title for title in args.section if title not in made_text.split("\n")]
    if args.section:
        made_text = without_sections(made_text, args.section)
    verdict = "equal" if made_text == locked_text else "differs"
    if missing:
        verdict += ", but the section %s is missing" % "; ".join(missing)
    compared += 1
    differing += verdict != "equal"
    if not args.section:
        print("%-14s %-20s %s, new cases %s" % ("", "README.rst", verdict, " ".join(added) or "none"))
    else:
        print("%-14s %-20s %s, new cases %s, new section %s"
              % ("", "README.rst", verdict, " ".join(added) or "none", "; ".join(args.section)))

    if not allowed:
        print("%d files compared, %d differ" % (compared, differing))
        print("CASES EQUAL" if differing == 0 else "CASES DIFFER")
        return 1 if differing else 0

    for note in notes:
        print("changed: " + note)
    print("%d files compared, %d changed in the allowed result alone, %d differing otherwise"
          % (compared, changed, differing))
    verdict = differing == 0 and changed == len(allowed)
    print("CASES EQUAL BUT FOR THE ALLOWED RESULTS" if verdict else "CASES DIFFER")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
