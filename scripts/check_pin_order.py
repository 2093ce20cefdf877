#!/usr/bin/env python3
# =============================================================================
# check_pin_order.py
# Holds a top DEF's pins to the pin table and order
# =============================================================================

import argparse
import pathlib
import re
import sys

from check_common import ROOT, CheckError, main_guard, need_file, verdict
from pin_table import COLUMNS, DefError, read_pins, west_to_east

NAME = "pin_order"
CENTRE_TOLERANCE_UM = 0.001
SIZE_TOLERANCE_UM = 0.0001
SHOWN = 20


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_table(path):
    rows = []
    header = None
    for number, line in enumerate(open(need_file(path, "pin table")), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(",")
        if header is None:
            if tuple(fields) != COLUMNS:
                raise CheckError(f"{path}:{number}: header is not {','.join(COLUMNS)}")
            header = fields
            continue
        try:
            order, name, direction, layer = int(fields[0]), fields[1], fields[2], fields[3]
            x, y, width, height = (float(value) for value in fields[4:])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unread row: {line}")
        if order != len(rows) + 1:
            raise CheckError(f"{path}:{number}: order {order} where {len(rows) + 1} was due")
        rows.append((name, direction, layer, x, y, width, height))
    if not rows:
        raise CheckError(f"{path}: no pin rows")
    return rows


def read_rule(path):
    settings = {}
    rows = []
    for number, line in enumerate(open(need_file(path, "pin order")), 1):
        setting = re.match(r"#\s+(die_width|layer|pins)\s+(\S+)", line)
        if setting:
            settings[setting.group(1)] = setting.group(2)
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            order, name, side, offset = int(fields[0]), fields[1], fields[2], float(fields[3])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unread row: {line.strip()}")
        if len(fields) != 4 or side not in ("S", "N") or order != len(rows) + 1:
            raise CheckError(f"{path}:{number}: not a row of order, pin, side S or N, offset: {line.strip()}")
        rows.append((name, side, offset))
    missing = [key for key in ("die_width", "layer", "pins") if key not in settings]
    if missing:
        raise CheckError(f"{path}: header lacks {', '.join(missing)}")
    if int(settings["pins"]) != len(rows):
        raise CheckError(f"{path}: header gives {settings['pins']} pins, rows give {len(rows)}")
    return settings, rows


# -----------------------------------------------------------------------------
# Comparisons
# -----------------------------------------------------------------------------

def membership(found, wanted, source):
    problems = [f"{name} is missing from the DEF" for name in wanted if name not in found]
    problems += [f"{name} is in the DEF, not in the {source}" for name in found if name not in wanted]
    return problems


def ordering(found, wanted, source):
    common = set(found) & set(wanted)
    found = [name for name in found if name in common]
    wanted = [name for name in wanted if name in common]
    return [f"position {index}: {have} in the DEF, {want} in the {source}"
            for index, (have, want) in enumerate(zip(found, wanted), 1) if have != want]


def against_table(pins, order, rows):
    problems = membership(order, [row[0] for row in rows], "table")
    problems += ordering(order, [row[0] for row in rows], "table")
    for name, direction, layer, x, y, width, height in rows:
        if name not in pins:
            continue
        have = pins[name]
        if have[0] != direction:
            problems.append(f"{name} is {have[0]} in the DEF, {direction} in the table")
        if have[1] != layer:
            problems.append(f"{name} is on {have[1]} in the DEF, {layer} in the table")
        if abs(have[2] - x) > CENTRE_TOLERANCE_UM or abs(have[3] - y) > CENTRE_TOLERANCE_UM:
            problems.append(f"{name} centre ({have[2]:.4f}, {have[3]:.4f}) in the DEF, "
                            f"({x:.4f}, {y:.4f}) in the table")
        if abs(have[4] - width) > SIZE_TOLERANCE_UM or abs(have[5] - height) > SIZE_TOLERANCE_UM:
            problems.append(f"{name} is {have[4]:.4f} x {have[5]:.4f} in the DEF, "
                            f"{width:.4f} x {height:.4f} in the table")
    return problems


def against_rule(pins, order, die, settings, rows):
    problems = membership(order, [row[0] for row in rows], "pin order")
    problems += ordering(order, [row[0] for row in rows], "pin order")
    die_width = die[2] - die[0]
    if abs(die_width - float(settings["die_width"])) > CENTRE_TOLERANCE_UM:
        problems.append(f"the die is {die_width:.3f} um wide, the pin order was written for {settings['die_width']}")
    for name, side, offset in rows:
        if name not in pins:
            continue
        _, layer, x, y, _, height = pins[name]
        if layer != settings["layer"]:
            problems.append(f"{name} is on {layer}, the pin order puts it on {settings['layer']}")
        if abs(x - die[0] - offset) > CENTRE_TOLERANCE_UM:
            problems.append(f"{name} is {x - die[0]:.4f} um from the west edge, the pin order gives {offset:.3f}")
        edge = die[1] if side == "S" else die[3]
        inner = y - height / 2 if side == "S" else y + height / 2
        if abs(inner - edge) > CENTRE_TOLERANCE_UM:
            problems.append(f"{name} does not touch the {'south' if side == 'S' else 'north'} edge")
    return problems


def shown(path):
    path = pathlib.Path(path).resolve()
    return str(path.relative_to(ROOT)) if ROOT in path.parents else str(path)


def summary(label, path, count, problems):
    lines = [f"{label} {shown(path)}: {count} pins, {len(problems)} differences"]
    lines += [f"  {problem}" for problem in problems[:SHOWN]]
    if len(problems) > SHOWN:
        lines.append(f"  and {len(problems) - SHOWN} more")
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF of sph_top")
    parser.add_argument("--table", default=str(ROOT / "constraints" / "sph_top_pin_table.csv"))
    parser.add_argument("--pins", default=str(ROOT / "constraints" / "sph_top.pins"))
    args = parser.parse_args()

    try:
        design, die, pins = read_pins(need_file(args.def_file, "DEF"))
    except (OSError, DefError) as error:
        raise CheckError(str(error))
    order = west_to_east(pins)
    rows = read_table(args.table)
    settings, rule = read_rule(args.pins)

    table_problems = against_table(pins, order, rows)
    rule_problems = against_rule(pins, order, die, settings, rule)
    lines = [f"DEF {args.def_file}: {design}, {len(pins)} signal pins"]
    lines += summary("table", args.table, len(rows), table_problems)
    lines += summary("rule", args.pins, len(rule), rule_problems)
    return verdict(NAME, not table_problems and not rule_problems, lines)


if __name__ == "__main__":
    main_guard(NAME, main)
