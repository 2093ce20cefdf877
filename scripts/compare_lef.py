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


# Statements of a block, each a tuple of words without the semicolon
def statements(block):
    return [tuple(part.split()) for part in block.split(";") if part.split()]


def read_macro(path, name):
    outline = {}
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None
    for words in statements(macro_block(path, name)):
        head = words[0]
        if head == "PIN":
            pin = words[1]
            pins[pin] = {"attributes": [], "shapes": []}
            words = words[2:]
            if not words:
                continue
            head = words[0]
        if head == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
            words = words[2:]
            if not words:
                continue
            head = words[0]
        if head == "OBS":
            section = "obs"
            words = words[1:]
            if not words:
                continue
            head = words[0]
        if head == "PORT":
            words = words[1:]
            if not words:
                continue
            head = words[0]
        if head == "END":
            words = words[1:]
            if not words:
                section = None if pin is None else section
                continue
            head = words[0]
        if head == "LAYER":
            layer = words[1]
            continue
        if head in ("RECT", "POLYGON"):
            shape = (layer, head) + tuple(round(float(value), 4) for value in words[1:] if value != "MASK")
            if pin is not None:
                pins[pin]["shapes"].append(shape)
            elif section == "obs":
                obstructions.append(shape)
            else:
                raise SystemExit("compare_lef.py: %s shape outside a pin or OBS: %s" % (path, " ".join(words)))
            continue
        if pin is not None:
            pins[pin]["attributes"].append(words)
        elif head in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
            outline[head] = words[1:]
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
