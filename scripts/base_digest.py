#!/usr/bin/env python3
# =====================================================================
# base_digest.py
# Digest of a base layout's placed components
# =====================================================================

import argparse
import hashlib
import re
import sys


def cannot_run(reason):
    print(f"  cannot run: {reason}")
    print("CHECK FAIL base digest")
    sys.exit(1)


# One line a component: name, master, place and orientation, sorted by name
def placed_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        cannot_run(f"{path} has no components section")
    header = re.search(r"COMPONENTS\s+(\d+)\s*;", text[start:end])
    lines = []
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if not words:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         " ".join(words))
        if not match:
            cannot_run(f"{path}: a component is not placed or not read: {' '.join(words)[:80]}")
        name, master, status, x, y, orient = match.groups()
        lines.append(f"{name} {master} {x} {y} {orient}")
    if not header or int(header.group(1)) != len(lines):
        cannot_run(f"{path}: {len(lines)} components read, the header gives "
                   f"{header.group(1) if header else 'none'}")
    return sorted(lines)


def digest(path):
    lines = placed_components(path)
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), len(lines), lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digest", required=True, help="committed digest file")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--write", action="store_true", help="write the digest in place of comparing")
    parser.add_argument("--listing", help="folder for each level's component listing")
    args = parser.parse_args()

    measured = {}
    for name, path in args.level:
        value, count, lines = digest(path)
        measured[name] = (value, count)
        if args.listing:
            with open(f"{args.listing}/{name}.components", "w") as handle:
                handle.write("\n".join(lines) + "\n")

    if args.write:
        with open(args.digest, "w") as handle:
            handle.write("# Placed components of the base layout of each level (name, master,\n")
            handle.write("# place, orientation), written by scripts/base_digest.py --write\n")
            for name, (value, count) in measured.items():
                handle.write(f"{name:10s} {count:7d} {value}\n")
        print(f"written {args.digest}")
        return 0

    committed = {}
    try:
        for line in open(args.digest):
            words = line.split()
            if len(words) == 3 and not line.startswith("#"):
                committed[words[0]] = (words[2], int(words[1]))
    except OSError as error:
        cannot_run(f"{args.digest}: {error.strerror}")

    passed = True
    for name, (value, count) in measured.items():
        if name not in committed:
            cannot_run(f"{args.digest} holds no digest of {name}")
        same = committed[name] == (value, count)
        passed &= same
        print(f"  {name:10s} {count:7d} components  {'equal' if same else 'DIFFERENT'}  {value[:16]}")
        if not same:
            print(f"  {name:10s} {committed[name][1]:7d} components  committed  {committed[name][0][:16]}")
    print(f"CHECK {'PASS' if passed else 'FAIL'} base digest")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
