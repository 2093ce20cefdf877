#!/usr/bin/env python3
# =====================================================================
# design.py
# Design file of an ECO copy, with paths into it
# =====================================================================

import argparse
import filecmp
import json
import os

LOCKED_CASES = os.path.join("tests", "cases")


def same_case(folder, name):
    """The copy's case holds the locked case's files, byte for byte."""
    locked = os.path.join(LOCKED_CASES, name)
    names = sorted(os.listdir(locked))
    if not os.path.isdir(folder) or sorted(os.listdir(folder)) != names:
        return False
    _, mismatch, errors = filecmp.cmpfiles(locked, folder, names, shallow=False)
    return not mismatch and not errors


def case_word(word, copy, complete=False):
    if not word.startswith("+case="):
        return word
    name = word[len("+case="):]
    folder = os.path.join(copy, "tests", "cases", name)
    if os.path.isdir(os.path.join(LOCKED_CASES, name)):
        if not complete or same_case(folder, name):
            return word

    # The testbench puts tests/cases/ ahead of the case name, so a case
    # that only the copy holds is named by its path from that folder, and
    # with complete, so is a case whose copy differs from the locked one.
    if not os.path.isfile(os.path.join(folder, "ingress.hex")):
        raise SystemExit("design.py: case %s is in neither %s nor %s" % (name, LOCKED_CASES, folder))
    return "+case=" + os.path.relpath(folder, LOCKED_CASES)


def rewrite(copy, design_file, complete):
    path = os.path.join(copy, design_file)
    with open(path) as handle:
        design = json.load(handle)

    design["files"] = [os.path.join(copy, name) for name in design["files"]]
    bench = design["bench"]
    bench["data"] = [os.path.join(copy, "tests", "cases")]
    bench["plusargs"] = [" ".join(case_word(word, copy, complete) for word in entry.split())
                         for entry in bench["plusargs"]]
    named = design["files"]

    # Every other file list, and the model, in the copy as well
    if complete:
        design["inc"] = [os.path.join(copy, name) for name in design["inc"]]
        bench["files"] = [os.path.join(copy, name) for name in bench["files"]]
        bench["inc"] = [os.path.join(copy, name) for name in bench["inc"]]
        design["model"] = os.path.join(copy, design["model"])
        named = design["files"] + bench["files"] + [design["model"]]

    missing = [name for name in named if not os.path.isfile(name)]
    if missing:
        raise SystemExit("design.py: missing %s %s" % ("file" if complete else "RTL", " ".join(missing)))
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def cut(source, cases, out):
    """A design file whose bench runs are those of the named cases alone."""
    with open(source) as handle:
        design = json.load(handle)
    runs = []
    found = set()
    for entry in design["bench"]["plusargs"]:
        word = entry.split()[0]
        name = word[len("+case="):].split("/")[-1] if word.startswith("+case=") else None
        if name in cases:
            runs.append(entry)
            found.add(name)
    if found != set(cases):
        raise SystemExit("design.py: %s has no run of %s" % (source, " ".join(sorted(set(cases) - found))))
    design["bench"]["plusargs"] = runs
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", nargs="?", help="the copy's folder, from the project's root")
    parser.add_argument("--design", action="append",
                        help="a design file, from the copy's folder (design.json when none)")
    parser.add_argument("--complete", action="store_true",
                        help="name the copy's bench files, include folders and model too, and "
                             "name by path a case whose copy differs from the locked one")
    parser.add_argument("--cut", metavar="DESIGN",
                        help="write to --out the design file DESIGN with the runs of --runs alone")
    parser.add_argument("--runs", nargs="+", default=[], metavar="CASE")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.cut:
        if not args.out or not args.runs:
            parser.error("--cut needs --runs and --out")
        cut(args.cut, args.runs, args.out)
        return
    if not args.copy:
        parser.error("the copy's folder is needed")
    copy = os.path.normpath(args.copy)
    for name in args.design or ["design.json"]:
        rewrite(copy, name, args.complete)


if __name__ == "__main__":
    main()
