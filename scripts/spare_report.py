#!/usr/bin/env python3
# =====================================================================
# spare_report.py
# Spare cell share and reach of one level
# =====================================================================

import argparse
import math
import re
import sys


def fail(reason):
    print(f"  cannot run: {reason}")
    print("CHECK FAIL spare reach")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{path} has no units or components section")
    scale = float(units.group(1))
    found = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, text[start:end], re.M):
        name, master, x, y, orient = match.groups()
        found.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    if not found:
        fail(f"{path} has no placed components")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--kinds", type=int, default=10, help="cells of a whole group")
    parser.add_argument("--reach", type=float, default=20.0, help="reach asked for, um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    groups = {}
    logic = []
    cells = 0
    for name, master, x, y, orient in components(args.def_file):
        if master not in sizes:
            fail(f"{master} of {name} is in no LEF given")
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        if height > 0.27 + 1e-6:
            continue
        cells += 1
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups.setdefault(match.group(1), []).append(centre)
        elif not master.startswith("TIE"):
            logic.append((name, centre))

    if not groups:
        fail(f"{args.def_file} has no spare_ cells")
    incomplete = [group for group, members in groups.items() if len(members) != args.kinds]
    if incomplete:
        fail(f"groups with other than {args.kinds} cells: {', '.join(sorted(incomplete)[:5])}")
    centres = [(sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
               for members in groups.values()]

    # Nearest group of every logic cell
    farthest = (0.0, "")
    for name, (x, y) in logic:
        best = min(math.hypot(cx - x, cy - y) for cx, cy in centres)
        if best > farthest[0]:
            farthest = (best, name)

    spares = len(groups) * args.kinds
    print(f"{args.level}")
    print(f"  spare groups      {len(groups):8d}")
    print(f"  spare cells       {spares:8d}  of {cells} standard cells, {100.0 * spares / cells:.2f}%")
    print(f"  logic cells       {len(logic):8d}")
    print(f"  farthest cell     {farthest[0]:8.1f} um  {farthest[1]}")
    verdict = "PASS" if farthest[0] <= args.reach * 1.1 else "FAIL"
    print(f"CHECK {verdict} spare reach {args.level} (about {args.reach:g} um)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
