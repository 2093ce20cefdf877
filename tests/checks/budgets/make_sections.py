#!/usr/bin/env python3
# =====================================================================
# make_sections.py
# Port budget sections of the stand-in partition
# =====================================================================

import argparse
import pathlib

PLACEMENTS = ("u_part_sw", "u_part_nw", "u_part_se", "u_part_ne")

# Group, direction, pins, slack at SS and FF, time outside at SS and FF
GROUPS = [
    ("rec_kind",  "input",  2, 210.0, 20.0, 180.0, 70.0),
    ("res_data",  "output", 4, 250.0, 60.0, 650.0, None),
    ("res_valid", "output", 1, 250.0, 60.0, 720.0, None),
    ("scan_en",   "input",  1, None,  None, None,  None),
]


def value(number):
    return "none" if number is None else f"{number:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--period", type=float, required=True, help="period in ps written into every section")
    parser.add_argument("--slack", action="append", default=[], metavar="GROUP=PS",
                        help="setup slack at SS of a group in every session")
    args = parser.parse_args()
    slacks = {group: float(ps) for group, ps in (item.split("=") for item in args.slack)}

    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for level in ("part", "flat"):
        for corner in ("ss", "ff"):
            lines = [f"# port budgets, {level}, {corner.upper()}, func mode", f"PERIOD {args.period:.1f}"]
            placements = PLACEMENTS if level == "flat" else ("-",)
            if level == "flat":
                lines += [f"MEAN {placement} {500.0 if corner == 'ss' else 270.0:.1f}" for placement in placements]
            for placement in placements:
                for group, direction, pins, slack_ss, slack_ff, outside_ss, outside_ff in GROUPS:
                    slack = slacks.get(group, slack_ss) if corner == "ss" else slack_ff
                    outside = (outside_ss if corner == "ss" else outside_ff) if level == "flat" else "-"
                    outside = outside if outside == "-" else value(outside)
                    lines.append(f"GROUP {placement} {group} {direction} {pins} {value(slack)} {outside} a b")
            lines.append(f"END {level} {corner}")
            (folder / f"{level}_{corner}.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
