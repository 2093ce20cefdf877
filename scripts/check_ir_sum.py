#!/usr/bin/env python3
# =====================================================================
# check_ir_sum.py
# Static IR drop of partition and top added per rail
# =====================================================================

import argparse
import json
import math
import re

from check_common import ROOT, CheckError, main_guard, need_file, verdict

NAME = "ir_sum"
ITEM = re.compile(r"^drop/(.+)$")
VALUE = re.compile(r"^\s*([-+]?[0-9.]+(?:[eE][-+]?\d+)?)\s*%")

# Functional period in ns of each speed grade, and the suffix of its
# configurations' names
GRADES = {800: (1.25, ""), 900: (1.111, "_900")}


def read_report(path, level, period):
    path = need_file(ROOT / path, f"the {level} sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON ({error})")
    if report.get("top") != level:
        raise CheckError(f"{path} is a report of {report.get('top')!r}, not of {level}")
    if report.get("early"):
        raise CheckError(f"{path} comes from an early run, which has no drop figure")
    timed = report.get("figures", {}).get("period_ns")
    if not isinstance(timed, (int, float)):
        raise CheckError(f"{path} has no figure period_ns, so its speed grade is unknown")
    if abs(timed - period) > 1e-6:
        raise CheckError(f"{path} was run at a period of {timed:g} ns, not {period:g} ns")
    return path, report


def rail_drops(path, report):
    """The drop in percent of each supply net, from the ir check's items."""
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path} has no ir check; run it with the layout group")
    drops = {}
    for item in check.get("items", []):
        match = ITEM.match(item.get("name", ""))
        if not match:
            continue
        value = VALUE.match(item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise CheckError(f"{path}: no drop for {match[1]} ({item.get('text', '')[:80]})")
        drops[match[1]] = float(value[1])

    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure):
        raise CheckError(f"{path} has no figure ir_drop_pct (the ir check status is {check.get('status')!r})")
    if not drops:
        raise CheckError(f"{path} gives ir_drop_pct but no drop for any supply net")
    if abs(max(drops.values()) - figure) > 1e-3 * max(1.0, abs(figure)):
        raise CheckError(f"{path}: ir_drop_pct {figure:g} is not the worst net's drop {max(drops.values()):g}")
    return drops


def parse_arguments():
    parser = argparse.ArgumentParser(description="Partition plus top static IR drop on each rail")
    parser.add_argument("--grade", type=int, choices=sorted(GRADES), required=True, help="speed grade in MHz")
    parser.add_argument("--part", help="the partition's report.json (build/signoff/sph_part[_900]/)")
    parser.add_argument("--top", help="the top's report.json (build/signoff/sph_top[_900]/)")
    parser.add_argument("--part-level", default="sph_part")
    parser.add_argument("--top-level", default="sph_top")
    parser.add_argument("--limit", type=float, default=3.0, help="sum limit per rail in percent")
    return parser.parse_args()


def main(arguments):
    period, suffix = GRADES[arguments.grade]
    part = arguments.part or f"build/signoff/sph_part{suffix}/report.json"
    top = arguments.top or f"build/signoff/sph_top{suffix}/report.json"
    part_path, part_report = read_report(part, arguments.part_level, period)
    top_path, top_report = read_report(top, arguments.top_level, period)
    part_drops = rail_drops(part_path, part_report)
    top_drops = rail_drops(top_path, top_report)

    lines, passed = [], True
    rails = sorted(set(part_drops) | set(top_drops))
    lines.append(f"{'rail':<8} {'partition':>10} {'top':>8} {'sum':>8}  limit")
    for rail in rails:
        if rail not in part_drops or rail not in top_drops:
            passed = False
            lines.append(f"{rail:<8} only in the {'partition' if rail in part_drops else 'top'} report  FAIL")
            continue
        total = part_drops[rail] + top_drops[rail]
        good = total <= arguments.limit
        passed &= good
        lines.append(f"{rail:<8} {part_drops[rail]:9.3f}% {top_drops[rail]:7.3f}% {total:7.3f}%  "
                     f"at most {arguments.limit:g}%" + ("" if good else "  FAIL"))
    for path, report in ((part_path, part_report), (top_path, top_report)):
        lines.append(f"{report.get('name')} ({report.get('verdict')}), {path}")
    return verdict(f"{NAME} {arguments.grade} MHz", passed, lines)


if __name__ == "__main__":
    arguments = parse_arguments()
    main_guard(f"{NAME} {arguments.grade} MHz", lambda: main(arguments))
