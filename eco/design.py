#!/usr/bin/env python3
# =====================================================================
# design.py
# Design file of an ECO copy, with paths into it
# =====================================================================

import argparse
import json
import os

LOCKED_CASES = os.path.join("tests", "cases")


def case_word(word, copy):
    if not word.startswith("+case="):
        return word
    name = word[len("+case="):]
    if os.path.isdir(os.path.join(LOCKED_CASES, name)):
        return word

    # The testbench puts tests/cases/ ahead of the case name, so a case
    # that only the copy holds is named by its path from that folder.
    folder = os.path.join(copy, "tests", "cases", name)
    if not os.path.isfile(os.path.join(folder, "ingress.hex")):
        raise SystemExit("design.py: case %s is in neither %s nor %s" % (name, LOCKED_CASES, folder))
    return "+case=" + os.path.relpath(folder, LOCKED_CASES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="the copy's folder, from the project's root")
    copy = os.path.normpath(parser.parse_args().copy)
    path = os.path.join(copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    design["files"] = [os.path.join(copy, name) for name in design["files"]]
    bench = design["bench"]
    bench["data"] = [os.path.join(copy, "tests", "cases")]
    bench["plusargs"] = [" ".join(case_word(word, copy) for word in entry.split())
                         for entry in bench["plusargs"]]

    missing = [name for name in design["files"] if not os.path.isfile(name)]
    if missing:
        raise SystemExit("design.py: missing RTL %s" % " ".join(missing))
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
