#!/usr/bin/env python3
# =====================================================================
# compare_lef.py
# Abstract of a changed macro against its base
# =====================================================================

import argparse
import re
import sys


def macro_block(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(name), re.escape(name)),
                      text, re.M | re.S)
    if not match:
        raise SystemExit("compare_lef.py: no macro %s in %s" % (name, path))
    return match.group(1)


def read_macro(path, name):
    tokens = re.findall(r";|[^\s;]+", macro_block(path, name))
    outline = {}
    pins = {}
    obstructions = []
    pin = None
    in_obstructions = False
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "PIN":
            pin = following
            pins[pin] = {"attributes": [], "shapes": []}
            index += 2
            continue
        if token == "END":
            if pin is not None and following == pin:
                pin = None
                index += 2
            else:
                in_obstructions = in_obstructions and pin is not None
                index += 1
            continue
        if token in ("PORT", "OBS"):
            in_obstructions = in_obstructions or token == "OBS"
            index += 1
            continue

        # A statement up to its semicolon
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        if token == "LAYER":
            layer = words[1]
        elif token in ("RECT", "POLYGON"):
            shape = (layer, token) + tuple(round(float(value), 4) for value in words[1:] if value != "MASK")
            if pin is not None:
                pins[pin]["shapes"].append(shape)
            elif in_obstructions:
                obstructions.append(shape)
            else:
                raise SystemExit("compare_lef.py: %s has a shape outside a pin or OBS" % path)
        elif pin is not None:
            pins[pin]["attributes"].append(tuple(words))
        elif token in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
            outline[token] = words[1:]
    for entry in pins.values():
        entry["shapes"].sort()
        entry["attributes"].sort()
    obstructions.sort()
    return outline, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    base = read_macro(arguments.base, arguments.macro)
    changed = read_macro(arguments.changed, arguments.macro)
    misses = 0

    base_outline, base_pins, base_obstructions = base
    outline, pins, obstructions = changed
    if not base_outline.get("SIZE") or not base_pins:
        raise SystemExit("compare_lef.py: %s has no size or no pins" % arguments.base)

    same = outline == base_outline
    misses += not same
    print("%s outline       %s" % ("PASS" if same else "FAIL", " ".join(outline.get("SIZE", ["none"]))))

    differing = sorted(name for name in set(base_pins) | set(pins) if base_pins.get(name) != pins.get(name))
    misses += bool(differing)
    print("%s pins          %d in the base, %d differ%s" % ("FAIL" if differing else "PASS", len(base_pins),
          len(differing), (": " + " ".join(differing[:10])) if differing else ""))

    same = obstructions == base_obstructions
    misses += not same
    print("%s obstructions  %d shapes in the base, %d in the changed view" % ("PASS" if same else "FAIL",
          len(base_obstructions), len(obstructions)))

    print("%s %s abstract %s equal to %s" % ("PASS" if not misses else "FAIL", arguments.macro,
          "is" if not misses else "is not", arguments.base))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
