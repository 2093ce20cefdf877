#!/usr/bin/env python3
# =============================================================================
# make_def.py
# Writes a small top DEF from a pin table
# =============================================================================

import argparse
import csv
import sys

UNITS = 1000


def read_rows(path):
    lines = [line for line in open(path) if line.strip() and not line.startswith("#")]
    return list(csv.DictReader(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--output", required=True)
    parser.add_argument("--die", nargs=2, type=float, default=(450.0, 375.0), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--swap", nargs=2, metavar=("PIN", "PIN"), help="exchange two pins' places")
    parser.add_argument("--move", nargs=2, metavar=("PIN", "UM"), help="move a pin east")
    parser.add_argument("--layer", nargs=2, metavar=("PIN", "LAYER"), help="put a pin on another layer")
    parser.add_argument("--drop", metavar="PIN", help="leave a pin out")
    parser.add_argument("--unplaced", metavar="PIN", help="write a pin without a placement")
    args = parser.parse_args()

    rows = {row["name"]: row for row in read_rows(args.table)}
    wanted = [name for name in (args.swap or []) + [args.move[0] if args.move else None, args.layer[0]
              if args.layer else None, args.drop, args.unplaced] if name]
    missing = [name for name in wanted if name not in rows]
    if missing:
        print(f"make_def: {', '.join(missing)} not in {args.table}", file=sys.stderr)
        return 1

    # Planted faults
    if args.swap:
        first, second = (rows[name] for name in args.swap)
        for key in ("x_um", "y_um"):
            first[key], second[key] = second[key], first[key]
    if args.move:
        rows[args.move[0]]["x_um"] = str(float(rows[args.move[0]]["x_um"]) + float(args.move[1]))
    if args.layer:
        rows[args.layer[0]]["layer"] = args.layer[1]
    if args.drop:
        del rows[args.drop]

    # Pins in the router's form, supply pins first
    pins = ["    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
            "      + PORT\n"
            "        + LAYER M9 ( -800 -187119 ) ( 800 187119 )\n"
            "        + FIXED ( 448000 187650 ) N ;"]
    for name in sorted(rows):
        row = rows[name]
        half_width = round(float(row["width_um"]) * UNITS / 2)
        half_height = round(float(row["height_um"]) * UNITS / 2)
        x = round(float(row["x_um"]) * UNITS)
        y = round(float(row["y_um"]) * UNITS)
        text = (f"    - {name} + NET {name} + DIRECTION {row['direction']} + USE SIGNAL\n"
                f"      + PORT\n"
                f"        + LAYER {row['layer']} ( {-half_width} {-half_height} ) ( {half_width} {half_height} )")
        if name != args.unplaced:
            text += f"\n        + FIXED ( {x} {y} ) N"
        pins.append(text + " ;")

    width, height = (round(value * UNITS) for value in args.die)
    with open(args.output, "w") as stream:
        stream.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN sph_top ;\n")
        stream.write(f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( {width} {height} ) ;\n")
        stream.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\nEND DESIGN\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
