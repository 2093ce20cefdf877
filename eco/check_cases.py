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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generator", required=True)
    parser.add_argument("--locked", default=os.path.join("tests", "cases"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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
    for name in names:
        for filename in sorted(os.listdir(os.path.join(args.locked, name))):
            locked = os.path.join(args.locked, name, filename)
            made = os.path.join(args.out, name, filename)
            if not os.path.isfile(made):
                verdict = "missing"
            else:
                with open(locked, "rb") as first, open(made, "rb") as second:
                    verdict = "equal" if first.read() == second.read() else "differs"
            compared += 1
            differing += verdict != "equal"
            print("%-14s %-20s %s" % (name, filename, verdict))

    # README, where only the new cases' rows and paragraphs may be added
    added = sorted(name for name in os.listdir(args.out)
                   if os.path.isdir(os.path.join(args.out, name)) and name not in names)
    with open(os.path.join(args.locked, "README.rst")) as handle:
        locked_text = handle.read()
    with open(os.path.join(args.out, "README.rst")) as handle:
        made_text = handle.read()
    verdict = "equal" if without_cases(made_text, added) == locked_text else "differs"
    compared += 1
    differing += verdict != "equal"
    print("%-14s %-20s %s, new cases %s" % ("", "README.rst", verdict, " ".join(added) or "none"))

    print("%d files compared, %d differ" % (compared, differing))
    print("CASES EQUAL" if differing == 0 else "CASES DIFFER")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
